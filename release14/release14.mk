# Release 1.4: the release 1.3 RTL with mends of the spill engine, the parking buffer and the
# drain scheduler, laid out in a new run of the layout flow (make release14)
#
# The copy in build/release14/src takes the patches of releases 1.1 to 1.3 and then
# release14/rtl.patch and release14/tb.patch. The design description is designs/zfsq_14.json.

R14_DIR := $(BUILD)/release14
R14_SRC := $(R14_DIR)/src
R14_FLOW := $(R14_DIR)/flow
R14_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch eco/eco2_rtl.patch eco/eco2_tb.patch \
  eco/eco3_rtl.patch eco/eco3_tb.patch release14/rtl.patch release14/tb.patch
R14_RTL_FILES := $(addprefix $(R14_SRC)/,$(RTL_FILES))
R14_CONFIG := signoff/zfsq_14.toml

.PHONY: release14 release14-src release14-handoff release14-own-checks release14-function release14-soak

$(R14_SRC)/patched: $(R14_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh)
	rm -rf $(R14_SRC)
	mkdir -p $(R14_SRC)
	cp -r rtl tb $(R14_SRC)/
	@for patch in $(R14_PATCHES); do echo "patch -p1 < $$patch"; \
	  patch -d $(R14_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(R14_RTL_FILES): $(R14_SRC)/patched

release14-src: $(R14_SRC)/patched

# Every stage of the layout flow, from synthesis on, called again with the release's folder and
# sources. make release14-TARGET runs any other target of the flow there, for example
# release14-place or release14-check-floorplan.
R14_MAKE = $(MAKE) --no-print-directory BUILD=$(R14_DIR) KIT_DIR=$(KIT_DIR) RTL_FILES="$(R14_RTL_FILES)" \
  SIGNOFF_CONFIG=$(R14_CONFIG)

release14: $(R14_SRC)/patched $(KIT_ALLOWED)
	$(R14_MAKE) backend

release14-%: $(R14_SRC)/patched $(KIT_ALLOWED)
	$(R14_MAKE) $*

release14-handoff: release14
	$(R14_MAKE) handoff-files HANDOFF_CONFIG=$(R14_CONFIG) HANDOFF_CAPTURE=1

release14-own-checks: release14
	$(R14_MAKE) check-floorplan
	$(R14_MAKE) scan-sim NETLIST=$(R14_FLOW)/final.v
	$(R14_MAKE) four-state
	python3 scripts/utilization.py $(R14_FLOW)/final.def

release14-function: $(R14_SRC)/patched
	signoff run $(R14_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/release14_function

# the stress soak: many more and longer seeds of fault_storm than the bench check runs
R14_SOAK_SEEDS := $(shell seq 101 148)
R14_SOAK_ARGS := +storm_cycles=1000000

release14-soak: $(R14_SRC)/patched
	$(MAKE) --no-print-directory soak SOAK_DIR=$(R14_DIR)/soak SOAK_RTL_FILES="$(R14_RTL_FILES)" \
	  SOAK_TB=$(R14_SRC)/tb SOAK_TEST=fault_storm SOAK_SEEDS="$(R14_SOAK_SEEDS)" SOAK_ARGS="$(R14_SOAK_ARGS)"
