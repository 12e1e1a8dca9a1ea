# Release 1.2: the fault-at-turn-end fix, a functional ECO on the release-1.1 layout (make eco2)
#
# The copy in build/eco2/src takes the release 1.1 patches first and then eco/eco2_rtl.patch and
# eco/eco2_tb.patch. The ECO's design description is designs/zfsq_eco2.json.

ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_RTL_FILES := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_CONFIG := signoff/zfsq_eco2.toml

.PHONY: eco2-src eco2-synth

$(ECO2_SRC)/patched: $(ECO2_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do echo "patch -p1 < $$patch"; \
	  patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(ECO2_RTL_FILES): $(ECO2_SRC)/patched

eco2-src: $(ECO2_SRC)/patched

ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH := $(ECO2_SYNTH_DIR)/zfsq.v

eco2-synth: $(ECO2_SRC)/patched
	@$(MAKE) --no-print-directory $(ECO2_SYNTH_DIR)/cells.txt SYNTH_DIR=$(ECO2_SYNTH_DIR) \
	  SYNTH_FILES="$(ECO2_RTL_FILES)"

include tools/eco2.mk

ECO2_MAKE = $(MAKE) --no-print-directory -o $(ECO2_FLOW)/eco.odb BUILD=$(ECO2_DIR) KIT_DIR=$(KIT_DIR) \
  RTL_FILES="$(ECO2_RTL_FILES)"

.PHONY: eco2 eco2-handoff eco2-own-checks eco2-four-state eco2-function eco2-picture

eco2: $(ECO2_FLOW)/eco.odb
	$(ECO2_MAKE) backend

eco2-handoff: eco2
	$(ECO2_MAKE) handoff-files HANDOFF_CONFIG=$(ECO2_CONFIG) HANDOFF_CAPTURE=1

eco2-own-checks: eco2 eco2-four-state
	$(ECO2_MAKE) scan-sim NETLIST=$(ECO2_FLOW)/final.v
	python3 scripts/utilization.py $(ECO2_FLOW)/final.def

eco2-four-state: $(ECO2_SRC)/patched
	$(ECO2_MAKE) four-state

eco2-function: $(ECO2_SRC)/patched
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/eco2_function

# the netlist difference against release 1.1 and the picture with the changed cells marked
eco2-picture: eco2
	python3 scripts/eco_changes.py $(ECO1_FLOW)/final.def $(ECO2_FLOW)/final.def --out $(ECO2_FLOW)/eco1_changes.txt
	@echo "openroad flow/eco1_picture.tcl > $(ECO2_FLOW)/eco1_picture.log"
	@$(FLOW_ENV) FLOW_BUILD=$(ECO2_FLOW) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/eco1_picture.tcl \
	  > $(ECO2_FLOW)/eco1_picture.log 2>&1 || { tail -20 $(ECO2_FLOW)/eco1_picture.log; exit 1; }
