# Zeravshan-FSQ: RTL to GDS, checks and sign-off

BUILD := build
THREADS ?= 4
REFILL_TAGS ?= 16
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/zfsq.toml

.PHONY: FORCE all ci lock bench function early handoff handoff-views handoff-files signoff own-checks model clean
.DEFAULT_GOAL := all
FORCE:

all: release15-mend

include tools/tools.mk
include murphi/model.mk
include release14/release14.mk
include release15/release15.mk

# sign-off groups that need only the sources
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

lock:
	signoff run $(R15_CONFIG) --only lock --out $(BUILD)/signoff/lock

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

# constraints and taps on the placed design
early: $(BUILD)/flow/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/place.def -j $(THREADS) --out $(BUILD)/signoff/early

# hand-off views: database, GDS, LEF, Liberty, netlists, SPEF, constraints and the cell check,
# each read back once by the tool that consumes it
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CONFIG ?= $(SIGNOFF_CONFIG)
HANDOFF_COPIES = zfsq.odb=$(FLOW_DIR)/final.odb zfsq.def=$(FLOW_DIR)/final.def zfsq.gds=$(FLOW_DIR)/final.gds \
  zfsq.spef=$(FLOW_DIR)/final.spef zfsq.lef=$(FLOW_DIR)/views/zfsq.lef zfsq.v=$(FLOW_DIR)/views/zfsq.v \
  zfsq_physical.v=$(FLOW_DIR)/views/zfsq_physical.v \
  $(foreach corner,$(VIEW_CORNERS),zfsq_$(corner).lib=$(FLOW_DIR)/views/zfsq_$(corner).lib)
# From release 1.2 the hand-off holds the scan capture mode's constraints and timing models too
# (the release makefiles set HANDOFF_CAPTURE); release 1.0 was signed off in func and shift only.
HANDOFF_CAPTURE ?= 0
ifeq ($(HANDOFF_CAPTURE),1)
HANDOFF_COPIES += $(foreach corner,$(VIEW_CORNERS),zfsq_capture_$(corner).lib=$(FLOW_DIR)/views/zfsq_capture_$(corner).lib)
HANDOFF_SDC = $(wildcard constraints/*.sdc)
HANDOFF_MODELS = $(VIEW_CORNERS) $(addprefix capture_,$(VIEW_CORNERS))
else
HANDOFF_SDC = $(filter-out constraints/capture.sdc,$(wildcard constraints/*.sdc))
HANDOFF_MODELS = $(VIEW_CORNERS)
endif
HANDOFF_OPENROAD = openroad -no_init -threads $(THREADS) -exit
HANDOFF_REPORTS = $(HANDOFF_DIR)/reports

# handoff-views takes the final layout, its GDS and the cell list as they stand
HANDOFF_GIVEN = $(FLOW_DIR)/eco.odb $(BUILD)/stamps/finish.inputs $(FLOW_DIR)/final.gds $(KIT_ALLOWED)

# after a read-back: its verdict lines, or the end of its log, and its status
handoff_verdict = status=$$?; grep -E '^(ok|FAIL|[A-Z -]+ (PASS|FAIL))' $(1) || tail -20 $(1); [ $$status = 0 ]

# make handoff writes the views of release 1.5 (release15/release15.mk)
handoff: release15-handoff

handoff-views:
	@$(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_GIVEN)) handoff-files

handoff-files: $(foreach pair,$(HANDOFF_COPIES),$(lastword $(subst =, ,$(pair)))) $(KIT_ALLOWED)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/constraints $(HANDOFF_DIR)/cells $(HANDOFF_REPORTS)
	@for pair in $(HANDOFF_COPIES); do echo "cp $${pair#*=} $(HANDOFF_DIR)/$${pair%%=*}"; \
	  cp $${pair#*=} $(HANDOFF_DIR)/$${pair%%=*} || exit 1; done
	cp $(HANDOFF_SDC) $(HANDOFF_DIR)/constraints/
	cp scripts/restrict_cells.py scripts/check_cells.py $(KIT_DIR)/allowed_cells.txt $(KIT_DIR)/removed_cells.txt \
	  $(HANDOFF_DIR)/cells/

	@# abstract and timing models, one corner a session, functional first, then capture
	@for view in $(HANDOFF_MODELS); do \
	  corner=$${view#capture_}; mode=$$([ $$view = $$corner ] && echo func || echo capture); \
	  $(PYTHON3) scripts/handoff_timing.py budgets --config $(HANDOFF_CONFIG) --mode $$mode --corner $$corner \
	    --liberty $(HANDOFF_DIR)/zfsq_$$view.lib --out $(HANDOFF_REPORTS)/budgets_$$view.sdc || exit 1; \
	  echo "openroad scripts/handoff_model.tcl > $(HANDOFF_REPORTS)/model_$$view.log"; \
	  $(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner HANDOFF_MODEL=zfsq_$$view \
	    $(HANDOFF_OPENROAD) scripts/handoff_model.tcl > $(HANDOFF_REPORTS)/model_$$view.log 2>&1; \
	  $(call handoff_verdict,$(HANDOFF_REPORTS)/model_$$view.log) || exit 1; \
	done

	@# netlists with the parasitics and the constraints of each mode
	@echo "openroad scripts/handoff_netlist.tcl > $(HANDOFF_REPORTS)/netlist.log"
	@$(FLOW_ENV) HANDOFF_NETLIST=$(HANDOFF_DIR)/zfsq.v HANDOFF_SPEF=$(HANDOFF_DIR)/zfsq.spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/constraints/func.sdc HANDOFF_MACRO_PORTS=$(HANDOFF_REPORTS)/macro_ports.txt \
	  $(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl > $(HANDOFF_REPORTS)/netlist.log 2>&1; \
	  $(call handoff_verdict,$(HANDOFF_REPORTS)/netlist.log)
	@echo "openroad scripts/handoff_netlist.tcl > $(HANDOFF_REPORTS)/netlist_physical.log"
	@$(FLOW_ENV) HANDOFF_NETLIST=$(HANDOFF_DIR)/zfsq_physical.v HANDOFF_SDC=$(HANDOFF_DIR)/constraints/shift.sdc \
	  $(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl > $(HANDOFF_REPORTS)/netlist_physical.log 2>&1; \
	  $(call handoff_verdict,$(HANDOFF_REPORTS)/netlist_physical.log)

	@# capture constraints, scan chains and the macros' shadow logic, from release 1.2
	@if [ "$(HANDOFF_CAPTURE)" = 1 ]; then \
	  echo "openroad scripts/handoff_netlist.tcl > $(HANDOFF_REPORTS)/netlist_capture.log"; \
	  $(FLOW_ENV) HANDOFF_NETLIST=$(HANDOFF_DIR)/zfsq.v HANDOFF_SDC=$(HANDOFF_DIR)/constraints/capture.sdc \
	    $(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl > $(HANDOFF_REPORTS)/netlist_capture.log 2>&1; \
	  $(call handoff_verdict,$(HANDOFF_REPORTS)/netlist_capture.log) || exit 1; \
	  echo "$(PYTHON3) scripts/scan_chains.py > $(HANDOFF_REPORTS)/scan_chains.log"; \
	  $(PYTHON3) scripts/scan_chains.py $(HANDOFF_DIR)/zfsq.v $(HANDOFF_DIR)/zfsq_chains.txt \
	    --models $(PLATFORM_DIR)/verilog/stdcell > $(HANDOFF_REPORTS)/scan_chains.log 2>&1 \
	    || { tail -20 $(HANDOFF_REPORTS)/scan_chains.log; exit 1; }; \
	  echo "$(PYTHON3) scripts/sram_shadow.py > $(HANDOFF_REPORTS)/sram_shadow.log"; \
	  $(PYTHON3) scripts/sram_shadow.py $(HANDOFF_DIR)/zfsq.v $(HANDOFF_REPORTS)/sram_shadow.txt \
	    --liberty $(KIT_LIBS_TT) $(MACRO_LIBS) > $(HANDOFF_REPORTS)/sram_shadow.log 2>&1 \
	    || { tail -20 $(HANDOFF_REPORTS)/sram_shadow.log; exit 1; }; \
	fi

	@# layout
	@echo "openroad scripts/handoff_def.tcl > $(HANDOFF_REPORTS)/def.log"
	@$(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_OPENROAD) scripts/handoff_def.tcl \
	  > $(HANDOFF_REPORTS)/def.log 2>&1; $(call handoff_verdict,$(HANDOFF_REPORTS)/def.log)
	@echo "$(PYTHON_EXE) scripts/handoff_gds.py > $(HANDOFF_REPORTS)/gds.log"
	@$(PYTHON_EXE) scripts/handoff_gds.py --gds $(HANDOFF_DIR)/zfsq.gds --lef $(HANDOFF_DIR)/zfsq.lef \
	  > $(HANDOFF_REPORTS)/gds.log 2>&1; $(call handoff_verdict,$(HANDOFF_REPORTS)/gds.log)

	@# restricted cell list written again, and the compliance check of every placed cell
	@scratch=$$(mktemp -d); \
	  $(PYTHON3) $(HANDOFF_DIR)/cells/restrict_cells.py --platform $(PLATFORM_DIR) --out $$scratch --jobs $(THREADS) \
	    > $(HANDOFF_REPORTS)/restrict_cells.log 2>&1 && \
	  cmp $$scratch/allowed_cells.txt $(HANDOFF_DIR)/cells/allowed_cells.txt && \
	  cmp $$scratch/removed_cells.txt $(HANDOFF_DIR)/cells/removed_cells.txt; \
	  status=$$?; rm -rf $$scratch; \
	  if [ $$status = 0 ]; then echo "ok   restrict_cells.py writes the handed-off cell lists again"; \
	  else echo "FAIL restrict_cells.py does not write the handed-off cell lists again"; exit 1; fi
	$(PYTHON3) $(HANDOFF_DIR)/cells/check_cells.py $(HANDOFF_DIR)/zfsq_physical.v --top zfsq \
	  --allowed $(HANDOFF_DIR)/cells/allowed_cells.txt --macros $(MACROS) > $(HANDOFF_DIR)/cells/cell_check.rpt; \
	  status=$$?; tail -3 $(HANDOFF_DIR)/cells/cell_check.rpt; exit $$status

	@# the model's figures against the budgets, and the manifest
	$(PYTHON3) scripts/handoff_timing.py report --config $(HANDOFF_CONFIG) \
	  --figures $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_REPORTS)/model_$(corner).csv) \
	  --models $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/zfsq_$(corner).lib) \
	  --macro-ports $(HANDOFF_REPORTS)/macro_ports.txt --out $(HANDOFF_REPORTS)/timing_model.rpt
	$(if $(filter 1,$(HANDOFF_CAPTURE)),$(PYTHON3) scripts/handoff_timing.py report --config $(HANDOFF_CONFIG) \
	  --mode capture --figures $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_REPORTS)/model_capture_$(corner).csv) \
	  --models $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/zfsq_capture_$(corner).lib) \
	  --macro-ports $(HANDOFF_REPORTS)/macro_ports.txt --out $(HANDOFF_REPORTS)/timing_model_capture.rpt)
	$(PYTHON3) scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) $(addprefix --copied ,$(HANDOFF_COPIES)) \
	  --database $(FLOW_DIR)/final.odb

# the project's own checks on the final layout, beside the sign-off command
# (the back end already runs the cell check of the final netlist and the clock report)
own-checks: backend
	$(MAKE) check-floorplan
	$(MAKE) scan-sim NETLIST=$(BUILD)/flow/final.v
	$(MAKE) four-state
	python3 scripts/utilization.py $(BUILD)/flow/final.def

# Release 1.5 from a clean checkout: synthesis, the layout to GDS and the hand-off, then its
# sign-off with the release bars, which compare the main figures with runs/signoff.csv, and the
# project's own checks. After a change that moves the figures, SIGNOFF_MODE=--record writes them
# there instead. The protocol models and the stress soak run on four other cores beside the
# sign-off, which takes seven, so that its three constraint audits go side by side.
SIGNOFF_MODE ?= --release
SIGNOFF_RELEASE_THREADS ?= 7
SIGNOFF_SIDE_THREADS ?= 4

.PHONY: signoff-side

# what runs beside the sign-off, one step at a time
signoff-side:
	status=0; \
	$(MAKE) --no-print-directory model || status=1; \
	$(MAKE) --no-print-directory release15-soak || status=1; \
	echo "signoff-side: exit $$status"; \
	exit $$status

signoff: handoff
	status=0; \
	$(MAKE) --no-print-directory THREADS=$(SIGNOFF_SIDE_THREADS) signoff-side > $(BUILD)/signoff_side.log 2>&1 & \
	side=$$!; \
	signoff run $(R15_CONFIG) -j $(SIGNOFF_RELEASE_THREADS) $(SIGNOFF_MODE) > $(BUILD)/signoff_zfsq_15.log 2>&1 \
	  || status=1; \
	tail -40 $(BUILD)/signoff_zfsq_15.log; \
	wait $$side || status=1; \
	grep -E '^(SIGNOFF |SOAK |model |  [0-9]+ s, exit|signoff-side)' $(BUILD)/signoff_side.log; \
	$(MAKE) release15-own-checks || status=1; \
	exit $$status

# what CI runs on every landing
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
