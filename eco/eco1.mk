# Release 1.1: functional ECO on the release-1.0 layout (make eco)
#
# The RTL and the testbench of release 1.0 stay as they are. eco/eco1_rtl.patch and
# eco/eco1_tb.patch are applied to copies in build/eco1/src, which the ECO's design
# description (designs/zfsq_eco1.json) names.

ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1_rtl.patch $(wildcard eco/eco1_tb.patch)
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_CONFIG := signoff/zfsq_eco1.toml

.PHONY: eco-src eco-synth

# the patched copy of the RTL and the testbench
$(ECO1_SRC)/patched: $(ECO1_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do echo "patch -p1 < $$patch"; \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(ECO1_RTL_FILES): $(ECO1_SRC)/patched

eco-src: $(ECO1_SRC)/patched

# the patched RTL synthesized as release 1.0 was: the ECO's target and files.synth
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH := $(ECO1_SYNTH_DIR)/zfsq.v

# the synthesis rules, called again with the ECO's folder and sources
eco-synth: $(ECO1_SRC)/patched
	@$(MAKE) --no-print-directory $(ECO1_SYNTH_DIR)/cells.txt SYNTH_DIR=$(ECO1_SYNTH_DIR) \
	  SYNTH_FILES="$(ECO1_RTL_FILES)"

# the ECO stage
include tools/eco.mk

# Finishing, views and checks are the 1.0 rules, called again with the ECO's folders. The
# ECO database is made above, so the rules take it as it stands.
ECO1_MAKE = $(MAKE) --no-print-directory -o $(ECO1_FLOW)/eco.odb BUILD=$(ECO1_DIR) KIT_DIR=$(KIT_DIR) \
  RTL_FILES="$(ECO1_RTL_FILES)"

.PHONY: eco eco-handoff eco-own-checks eco-four-state eco-function eco-picture

eco: $(ECO1_FLOW)/eco.odb
	$(ECO1_MAKE) backend

eco-handoff: eco
	$(ECO1_MAKE) handoff-files HANDOFF_CONFIG=$(ECO1_CONFIG)

# own checks on the ECO's final netlist and the patched RTL
eco-own-checks: eco eco-four-state
	$(ECO1_MAKE) scan-sim NETLIST=$(ECO1_FLOW)/final.v
	python3 scripts/utilization.py $(ECO1_FLOW)/final.def

eco-four-state: $(ECO1_SRC)/patched
	$(ECO1_MAKE) four-state

# the ECO configuration's function checks on the patched copy
eco-function: $(ECO1_SRC)/patched
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/eco1_function

# the netlist difference against release 1.0 and the picture with the changed cells marked
eco-picture: eco
	python3 scripts/eco_changes.py $(FLOW_DIR)/final.def $(ECO1_FLOW)/final.def --out $(ECO1_FLOW)/eco1_changes.txt
	@echo "openroad flow/eco1_picture.tcl > $(ECO1_FLOW)/eco1_picture.log"
	@$(FLOW_ENV) FLOW_BUILD=$(ECO1_FLOW) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/eco1_picture.tcl \
	  > $(ECO1_FLOW)/eco1_picture.log 2>&1 || { tail -20 $(ECO1_FLOW)/eco1_picture.log; exit 1; }
