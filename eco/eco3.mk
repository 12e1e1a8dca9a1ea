# Release 1.3: three drain scheduler faults that the protocol model found, a functional ECO on the
# release-1.2 layout (make eco3)
#
# The copy in build/eco3/src takes the release 1.2 patches first and then eco/eco3_rtl.patch and
# eco/eco3_tb.patch. The ECO's design description is designs/zfsq_eco3.json.

ECO3_DIR := $(BUILD)/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCHES := $(ECO2_PATCHES) eco/eco3_rtl.patch eco/eco3_tb.patch
ECO3_RTL_FILES := $(addprefix $(ECO3_SRC)/,$(RTL_FILES))
ECO3_CONFIG := signoff/zfsq_eco3.toml

.PHONY: eco3-src eco3-synth

$(ECO3_SRC)/patched: $(ECO3_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh)
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb $(ECO3_SRC)/
	@for patch in $(ECO3_PATCHES); do echo "patch -p1 < $$patch"; \
	  patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(ECO3_RTL_FILES): $(ECO3_SRC)/patched

eco3-src: $(ECO3_SRC)/patched

ECO3_SYNTH_DIR := $(ECO3_DIR)/synth
ECO3_SYNTH := $(ECO3_SYNTH_DIR)/zfsq.v

eco3-synth: $(ECO3_SRC)/patched
	@$(MAKE) --no-print-directory $(ECO3_SYNTH_DIR)/cells.txt SYNTH_DIR=$(ECO3_SYNTH_DIR) \
	  SYNTH_FILES="$(ECO3_RTL_FILES)"

include tools/eco3.mk

ECO3_MAKE = $(MAKE) --no-print-directory -o $(ECO3_FLOW)/eco.odb BUILD=$(ECO3_DIR) KIT_DIR=$(KIT_DIR) \
  RTL_FILES="$(ECO3_RTL_FILES)"

.PHONY: eco3-netlist-change eco3 eco3-handoff eco3-own-checks eco3-four-state eco3-function eco3-picture eco3-soak

eco3: $(ECO3_FLOW)/eco.odb
	$(ECO3_MAKE) backend

eco3-handoff: eco3
	$(ECO3_MAKE) handoff-files HANDOFF_CONFIG=$(ECO3_CONFIG) HANDOFF_CAPTURE=1

# make signoff runs the soak beside the sign-off
eco3-own-checks: eco3 eco3-four-state
	$(ECO3_MAKE) scan-sim NETLIST=$(ECO3_FLOW)/final.v
	python3 scripts/utilization.py $(ECO3_FLOW)/final.def

eco3-four-state: $(ECO3_SRC)/patched
	$(ECO3_MAKE) four-state

eco3-function: $(ECO3_SRC)/patched
	signoff run $(ECO3_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/eco3_function

# the netlist difference against release 1.2 and the picture with the changed cells marked
eco3-picture: eco3
	python3 scripts/eco_changes.py $(ECO2_FLOW)/final.def $(ECO3_FLOW)/final.def --out $(ECO3_FLOW)/eco1_changes.txt
	@echo "openroad flow/eco1_picture.tcl > $(ECO3_FLOW)/eco1_picture.log"
	@$(FLOW_ENV) FLOW_BUILD=$(ECO3_FLOW) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/eco1_picture.tcl \
	  > $(ECO3_FLOW)/eco1_picture.log 2>&1 || { tail -20 $(ECO3_FLOW)/eco1_picture.log; exit 1; }

# the stress soak: many more and longer seeds of fault_storm than the bench check runs
ECO3_SOAK_SEEDS := $(shell seq 101 148)
ECO3_SOAK_ARGS := +storm_cycles=1000000

eco3-soak: $(ECO3_SRC)/patched
	$(MAKE) --no-print-directory soak SOAK_DIR=$(ECO3_DIR)/soak SOAK_RTL_FILES="$(ECO3_RTL_FILES)" SOAK_TB=$(ECO3_SRC)/tb \
	  SOAK_TEST=fault_storm SOAK_SEEDS="$(ECO3_SOAK_SEEDS)" SOAK_ARGS="$(ECO3_SOAK_ARGS)"

# the netlist change of the ECO, counted before it is built
eco3-netlist-change: $(ECO3_FLOW)/netlist_change.txt
	cat $<
