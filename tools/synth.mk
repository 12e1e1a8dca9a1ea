# Restricted kit, synthesis (gatesyn), cell compliance and equivalence (eqcheck)

BUILD ?= build
THREADS ?= 4
REFILL_TAGS ?= 32
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PYTHON3 ?= python3

# restricted kit
KIT_DIR := $(BUILD)/kit
KIT_ALLOWED := $(KIT_DIR)/allowed_cells.txt
KIT_FLAVOURS := RVT LVT SLVT
KIT_FAMILIES := SEQ INVBUF SIMPLE AO OA
kit_libs = $(foreach flavour,$(KIT_FLAVOURS),$(foreach family,$(KIT_FAMILIES),$(KIT_DIR)/lib/asap7sc7p5t_$(family)_$(flavour)_$(1).lib))
KIT_LIBS_SS := $(call kit_libs,SS)
KIT_LIBS_TT := $(call kit_libs,TT)
KIT_LIBS_FF := $(call kit_libs,FF)
KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach suffix,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(suffix)_1x_220121a.lef)

MACROS := fakeram_256x64 fakeregfile_128x64 fakeram7_64x256
MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis
SYNTH_TOP ?= zfsq
SYNTH_FILES ?= $(RTL_FILES)
SYNTH_SDC ?= constraints/func.sdc
SYNTH_SDC_DIR ?= /opt/signoff
SYNTH_PARAMETERS ?= REFILL_TAGS=$(REFILL_TAGS)
SYNTH_FIGURES ?=
# RVT must come first
SYNTH_FLAVOURS ?= RVT LVT SLVT
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v

# equivalence: the netlist under test, the synthesized one by default
NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NAME ?= $(basename $(notdir $(NETLIST)))
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_CLOCKS ?= core_clk reg_clk
EQUIV_BUDGET ?= 3600
# EQUIV_SCAN=1 for a netlist with stitched chains
EQUIV_SCAN ?= 0
EQUIV_CONSTANTS := $(if $(filter 1,$(EQUIV_SCAN)),scan_en=0)
EQUIV_REMOVED := $(if $(filter 1,$(EQUIV_SCAN)),scan_out)

.PHONY: kit synth equiv cells-check

kit: $(KIT_ALLOWED)

$(KIT_ALLOWED): scripts/restrict_cells.py
	$(PYTHON3) scripts/restrict_cells.py --platform $(PLATFORM_DIR) --out $(KIT_DIR) --jobs $(THREADS)

synth: $(SYNTH_DIR)/cells.txt

# settings that change the netlist without touching a file
FORCE:
$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(SYNTH_DIR)
	@echo "$(SYNTH_TOP) $(SYNTH_PARAMETERS) $(SYNTH_FLAVOURS) $(SYNTH_FIGURES)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_NETLIST): $(KIT_ALLOWED) $(SYNTH_FILES) $(SYNTH_SDC) $(wildcard constraints/*.sdc) \
  $(SYNTH_DIR)/settings.txt tools/synth.tcl tools/synth.mk
	@test -f $(SYNTH_SDC) || { echo "error: constraints $(SYNTH_SDC) are missing"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	KIT_DIR=$(KIT_DIR) SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(SYNTH_TOP) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(SYNTH_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_FIGURES="$(SYNTH_FIGURES)" SYNTH_FLAVOURS="$(SYNTH_FLAVOURS)" \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001|SDC-00[0-9]" $(SYNTH_DIR)/synth.log || true

$(SYNTH_DIR)/cells.txt: $(SYNTH_NETLIST) $(KIT_ALLOWED) scripts/check_cells.py
	$(PYTHON3) scripts/check_cells.py $(SYNTH_NETLIST) --top $(SYNTH_TOP) --allowed $(KIT_ALLOWED) \
	  --macros $(MACROS) > $@.partial; status=$$?; cat $@.partial; \
	  if [ $$status -eq 0 ]; then mv $@.partial $@; else exit $$status; fi

cells-check: $(KIT_ALLOWED)
	$(PYTHON3) scripts/check_cells.py $(NETLIST) --allowed $(KIT_ALLOWED) --macros $(MACROS)

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in
# the real build folder with its inputs one folder below.
EQUIV_RUN = $(realpath $(BUILD))/equiv/$(EQUIV_NAME)

equiv: $(KIT_ALLOWED) $(NETLIST)
	rm -rf $(EQUIV_RUN)
	mkdir -p $(EQUIV_RUN)/in
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(KIT_LIBS_SS) $(MACRO_LIBS)) \
	  $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	  --findings $(EQUIV_RUN)/in/ref.findings -o $(EQUIV_RUN)/in/ref.v $(SYNTH_FILES) \
	  > $(EQUIV_RUN)/ref.log 2>&1 || { cat $(EQUIV_RUN)/ref.log; exit 1; }
	$(PYTHON3) tools/equiv/prepare.py --run $(EQUIV_RUN) --top $(SYNTH_TOP) --netlist $(NETLIST) \
	  --hints $(EQUIV_HINTS) --liberty $(KIT_LIBS_SS) $(MACRO_LIBS) --clocks $(EQUIV_CLOCKS) \
	  $(if $(EQUIV_CONSTANTS),--constants $(EQUIV_CONSTANTS)) \
	  $(if $(EQUIV_REMOVED),--remove-outputs $(EQUIV_REMOVED)) \
	  --budget $(EQUIV_BUDGET) --threads $(THREADS)
	cd $(EQUIV_RUN) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E "Verdict|error" $(EQUIV_RUN)/eqcheck.out | tail -5; \
	  echo "eqcheck exit $$status ($(NETLIST))"; exit $$status
