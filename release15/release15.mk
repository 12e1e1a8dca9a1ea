# Release 1.5: the release 1.4 RTL with a drain queue that keeps the order of arrival for every
# stream and a turn end that returns a stream to live when its last group went in the turn, laid
# out in a new run of the layout flow (make release15), with a mend of the turn limit (make
# release15-eco) and a mend of a resume at a final stop (make release15-mend) built into that
# layout by two functional ECOs
#
# The copy in build/release15/src takes the patches of releases 1.1 to 1.4 and then
# release15/rtl.patch and release15/tb.patch, and the layout run synthesizes it. The copy in
# build/release15/eco/src takes release15/eco_rtl.patch on top, and the copy in
# build/release15/mend/src release15/resume_rtl.patch and release15/resume_tb.patch as well: the
# last is release 1.5's RTL and testbench, which the design description designs/zfsq_15.json names.

R15_DIR := $(BUILD)/release15
R15_SRC := $(R15_DIR)/src
R15_FLOW := $(R15_DIR)/flow
R15_PATCHES := $(R14_PATCHES) release15/rtl.patch $(wildcard release15/tb.patch)
R15_RTL_FILES := $(addprefix $(R15_SRC)/,$(RTL_FILES))
R15_CONFIG := signoff/zfsq_15.toml

.PHONY: release15 release15-src release15-handoff release15-own-checks release15-function release15-soak

$(R15_SRC)/patched: $(R15_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh)
	rm -rf $(R15_SRC)
	mkdir -p $(R15_SRC)
	cp -r rtl tb $(R15_SRC)/
	@for patch in $(R15_PATCHES); do echo "patch -p1 < $$patch"; \
	  patch -d $(R15_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(R15_RTL_FILES): $(R15_SRC)/patched

release15-src: $(R15_SRC)/patched

# Every stage of the layout flow, from synthesis on, called again with the release's folder and
# sources. make release15-TARGET runs any other target of the flow there, for example
# release15-place or release15-check-floorplan.
R15_MAKE = $(MAKE) --no-print-directory BUILD=$(R15_DIR) KIT_DIR=$(KIT_DIR) RTL_FILES="$(R15_RTL_FILES)" \
  SIGNOFF_CONFIG=$(R15_CONFIG) UTILIZATION_OPEN=$(R15_PLACED_OPEN)

# The drain queue of 256 streams takes the utilization over the band of the fixed outline. The miss
# is listed in signoff/pending, and the checks report it as open up to these figures, placed and final.
R15_PLACED_OPEN := 0.625
R15_FINAL_OPEN := 0.640

release15: $(R15_SRC)/patched $(KIT_ALLOWED)
	$(R15_MAKE) backend

release15-%: $(R15_SRC)/patched $(KIT_ALLOWED)
	$(R15_MAKE) $*

# the mend of the turn limit: the full RTL of release 1.5, synthesized on its own as the sign-off's
# netlist and as the ECO's target
R15E_DIR := $(R15_DIR)/eco
R15E_SRC := $(R15E_DIR)/src
R15E_PATCHES := $(R15_PATCHES) release15/eco_rtl.patch
R15E_RTL_FILES := $(addprefix $(R15E_SRC)/,$(RTL_FILES))
R15E_SYNTH_DIR := $(R15E_DIR)/synth
R15E_SYNTH := $(R15E_SYNTH_DIR)/zfsq.v

$(R15E_SRC)/patched: $(R15E_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh)
	rm -rf $(R15E_SRC)
	mkdir -p $(R15E_SRC)
	cp -r rtl tb $(R15E_SRC)/
	@for patch in $(R15E_PATCHES); do echo "patch -p1 < $$patch"; \
	  patch -d $(R15E_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(R15E_RTL_FILES): $(R15E_SRC)/patched

.PHONY: release15-eco release15-eco-src release15-eco-synth release15-netlist-change release15-four-state

release15-eco-src: $(R15E_SRC)/patched

release15-eco-synth: $(R15E_SRC)/patched
	@$(MAKE) --no-print-directory $(R15E_SYNTH_DIR)/cells.txt SYNTH_DIR=$(R15E_SYNTH_DIR) \
	  SYNTH_FILES="$(R15E_RTL_FILES)"

# The ECO starts from the layout run's final database and SPEF, which the layout rules make in the
# release's own folder; they are asked each time, and redo only the stages whose inputs changed.
$(R15_FLOW)/final.odb $(R15_FLOW)/final.spef &: FORCE $(R15_SRC)/patched $(KIT_ALLOWED)
	$(R15_MAKE) $(R15_FLOW)/final.odb $(R15_FLOW)/final.spef

include tools/eco15.mk

# Finishing, views and checks are those of the layout run, called again with the ECO's folders. The
# ECO database is made above, so the rules take it as it stands.
R15E_MAKE = $(MAKE) --no-print-directory -o $(R15E_FLOW)/eco.odb BUILD=$(R15E_DIR) KIT_DIR=$(KIT_DIR) \
  RTL_FILES="$(R15E_RTL_FILES)" SIGNOFF_CONFIG=$(R15_CONFIG) UTILIZATION_OPEN=$(R15_PLACED_OPEN)

release15-eco: $(R15E_FLOW)/eco.odb
	$(R15E_MAKE) backend

release15-netlist-change: $(R15E_FLOW)/netlist_change.txt
	cat $<

# The mend of a resume that meets a final stop (design review F11): release 1.5's RTL and testbench
# in build/release15/mend/src, with release15/resume_rtl.patch on top of the turn-limit mend. It is
# built into the turn-limit ECO's final layout by a second functional ECO (make release15-mend).
R15M_DIR := $(R15_DIR)/mend
R15M_SRC := $(R15M_DIR)/src
R15M_PATCHES := $(R15E_PATCHES) release15/resume_rtl.patch release15/resume_tb.patch
R15M_RTL_FILES := $(addprefix $(R15M_SRC)/,$(RTL_FILES))
R15M_SYNTH_DIR := $(R15M_DIR)/synth

$(R15M_SRC)/patched: $(R15M_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh)
	rm -rf $(R15M_SRC)
	mkdir -p $(R15M_SRC)
	cp -r rtl tb $(R15M_SRC)/
	@for patch in $(R15M_PATCHES); do echo "patch -p1 < $$patch"; \
	  patch -d $(R15M_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(R15M_RTL_FILES): $(R15M_SRC)/patched

.PHONY: release15-mend release15-mend-src release15-mend-synth release15-mend-netlist-change

release15-mend-src: $(R15M_SRC)/patched

# the sign-off's netlist of the mended RTL; the ECO's target is a patch of the layout's own netlist
release15-mend-synth: $(R15M_SRC)/patched
	@$(MAKE) --no-print-directory $(R15M_SYNTH_DIR)/cells.txt SYNTH_DIR=$(R15M_SYNTH_DIR) \
	  SYNTH_FILES="$(R15M_RTL_FILES)"

include tools/eco17.mk

R15M_MAKE = $(MAKE) --no-print-directory -o $(R15M_FLOW)/eco.odb BUILD=$(R15M_DIR) KIT_DIR=$(KIT_DIR) \
  RTL_FILES="$(R15M_RTL_FILES)" SIGNOFF_CONFIG=$(R15_CONFIG) UTILIZATION_OPEN=$(R15_PLACED_OPEN)

release15-mend: $(R15M_FLOW)/eco.odb release15-mend-synth
	$(R15M_MAKE) backend

release15-mend-netlist-change: $(R15M_FLOW)/netlist_change.txt
	cat $<

release15-handoff: release15-mend
	$(R15M_MAKE) handoff-files HANDOFF_CONFIG=$(R15_CONFIG) HANDOFF_CAPTURE=1

# The floorplan check reads the placed layout of the layout run, which the ECOs keep.
release15-own-checks: release15-mend release15-four-state
	$(R15_MAKE) check-floorplan
	$(R15M_MAKE) scan-sim NETLIST=$(R15M_FLOW)/final.v
	python3 scripts/utilization.py $(R15M_FLOW)/final.def --open-up-to $(R15_FINAL_OPEN)

release15-four-state: $(R15M_SRC)/patched
	$(R15M_MAKE) four-state

release15-function: $(R15M_SRC)/patched
	signoff run $(R15_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/release15_function

# the stress soak: many more and longer seeds of fault_storm than the bench check runs
R15_SOAK_SEEDS := $(shell seq 101 148)
R15_SOAK_ARGS := +storm_cycles=1000000

release15-soak: $(R15M_SRC)/patched
	$(MAKE) --no-print-directory soak SOAK_DIR=$(R15_DIR)/soak SOAK_RTL_FILES="$(R15M_RTL_FILES)" \
	  SOAK_TB=$(R15M_SRC)/tb SOAK_TEST=fault_storm SOAK_SEEDS="$(R15_SOAK_SEEDS)" SOAK_ARGS="$(R15_SOAK_ARGS)"
