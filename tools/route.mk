# Back end on laypnr: clock tree, routing, ECO round, finishing and hand-off views.
# The GDS merge runs in KLayout and the clock report in OpenROAD, from the DEF.

ROUTE_THREADS ?= 8
# 1 goes on to detailed routing past the global-route gate (overflow or setup)
ROUTE_FORCE ?= 0
ROUTE_ENV = $(FLOW_ENV) THREADS=$(ROUTE_THREADS) ROUTE_FORCE=$(ROUTE_FORCE) \
  ECO_HOLD_STEP=tools/hooks/eco_hold.tcl ECO_ROUTED_STEP=tools/hooks/eco_routed.tcl
ROUTE_COMMON := $(FLOW_COMMON) flow/settings/cts.tcl flow/settings/route.tcl flow/reroute.tcl
VIEW_CORNERS := slow typical fast
PYTHON_EXE ?= python3
GDS_CELLS := $(foreach suffix,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(suffix)_220121a.gds)
GDS_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: cts route eco finish gds abstract netlists clock-report final-cells final-picture backend

# run a stage on the router with the back end's own thread count
define run_route_stage
	@mkdir -p $(FLOW_DIR)
	@echo "$(PNR) flow/$(1).tcl > $(FLOW_DIR)/$(1).log"
	@$(ROUTE_ENV) $(PNR) -exit flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || \
	  { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }
endef

$(BUILD)/stamps/cts.inputs: FORCE
	@scripts/hash_inputs.sh $@ $(ROUTE_COMMON) flow/cts.tcl

$(FLOW_DIR)/cts.odb: $(BUILD)/stamps/cts.inputs $(FLOW_DIR)/place.odb
	$(call run_route_stage,cts)

$(BUILD)/stamps/route.inputs: FORCE
	@scripts/hash_inputs.sh $@ $(ROUTE_COMMON) flow/route.tcl

$(FLOW_DIR)/route.odb: $(BUILD)/stamps/route.inputs $(FLOW_DIR)/cts.odb
	$(call run_route_stage,route)

$(BUILD)/stamps/eco.inputs: FORCE
	@scripts/hash_inputs.sh $@ $(ROUTE_COMMON) flow/eco.tcl tools/hooks/eco_hold.tcl tools/hooks/eco_routed.tcl

$(FLOW_DIR)/eco.odb: $(BUILD)/stamps/eco.inputs $(FLOW_DIR)/route.odb
	$(call run_route_stage,eco)

$(BUILD)/stamps/finish.inputs: FORCE
	@scripts/hash_inputs.sh $@ $(ROUTE_COMMON) flow/finish.tcl

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef &: $(BUILD)/stamps/finish.inputs $(FLOW_DIR)/eco.odb
	$(call run_route_stage,finish)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(FLOW_DIR)/final.def --lef $(GDS_LEFS) \
	  --cells $(GDS_CELLS) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty 'fake.*' \
	  --out $@ > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }

# one session per corner, so that no corner's delays leak into another's view
$(BUILD)/stamps/abstract.inputs: FORCE
	@scripts/hash_inputs.sh $@ $(ROUTE_COMMON) flow/abstract.tcl

$(FLOW_DIR)/views/zfsq.lef $(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/views/zfsq_$(corner).lib) &: \
  $(BUILD)/stamps/abstract.inputs $(FLOW_DIR)/final.odb
	@mkdir -p $(FLOW_DIR)/views
	@for corner in $(VIEW_CORNERS); do \
	  echo "$(PNR) flow/abstract.tcl > $(FLOW_DIR)/abstract_$$corner.log"; \
	  $(ROUTE_ENV) VIEW_CORNER=$$corner KIT_TYPICAL_LIBS="$(KIT_LIBS_TT)" $(PNR) -exit flow/abstract.tcl \
	    > $(FLOW_DIR)/abstract_$$corner.log 2>&1 || { tail -30 $(FLOW_DIR)/abstract_$$corner.log; exit 1; }; \
	done

# timing models of the scan capture mode, handed off from release 1.2
$(BUILD)/stamps/capture_model.inputs: FORCE
	@scripts/hash_inputs.sh $@ $(ROUTE_COMMON) constraints/capture.sdc flow/capture_model.tcl

$(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/views/zfsq_capture_$(corner).lib) &: \
  $(BUILD)/stamps/capture_model.inputs $(FLOW_DIR)/final.odb
	@mkdir -p $(FLOW_DIR)/views
	@for corner in $(VIEW_CORNERS); do \
	  echo "$(PNR) flow/capture_model.tcl > $(FLOW_DIR)/capture_model_$$corner.log"; \
	  $(ROUTE_ENV) VIEW_CORNER=$$corner KIT_TYPICAL_LIBS="$(KIT_LIBS_TT)" $(PNR) -exit flow/capture_model.tcl \
	    > $(FLOW_DIR)/capture_model_$$corner.log 2>&1 || { tail -30 $(FLOW_DIR)/capture_model_$$corner.log; exit 1; }; \
	done

# netlists for the hand-off, with and without fill, tap and decap cells
$(BUILD)/stamps/netlists.inputs: FORCE
	@scripts/hash_inputs.sh $@ $(ROUTE_COMMON) flow/netlists.tcl

$(FLOW_DIR)/views/zfsq.v $(FLOW_DIR)/views/zfsq_physical.v &: $(BUILD)/stamps/netlists.inputs $(FLOW_DIR)/final.odb
	$(call run_route_stage,netlists)

# picture of the routed layout, drawn by OpenROAD from the DEF
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def flow/picture.tcl
	@echo "openroad flow/picture.tcl > $(FLOW_DIR)/final_picture.log"
	@$(FLOW_ENV) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(FLOW_DIR)/final_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/final_picture.log; exit 1; }

cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
finish: $(FLOW_DIR)/final.def
gds: $(FLOW_DIR)/final.gds
abstract: $(FLOW_DIR)/views/zfsq.lef
netlists: $(FLOW_DIR)/views/zfsq.v
backend: gds abstract netlists clock-report final-cells
final-picture: $(FLOW_DIR)/final.png

# skew, insertion delay and clock slew at every corner and mode, on the final layout
CLOCK_MODES := func shift
clock-report: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef
	@status=0; for mode in $(CLOCK_MODES); do \
	  $(FLOW_ENV) CHECK_DEF=$(FLOW_DIR)/final.def CHECK_SPEF=$(FLOW_DIR)/final.spef \
	    CLOCK_MODE=$$mode CLOCK_SDC=constraints/$$mode.sdc \
	    openroad -no_init -exit scripts/clock_report.tcl > $(FLOW_DIR)/clock_report_$$mode.log 2>&1 || status=1; \
	  grep -E '^(clock|FAIL|ok)' $(FLOW_DIR)/clock_report_$$mode.log; \
	done; exit $$status

final-cells: $(FLOW_DIR)/final.v $(KIT_ALLOWED)
	$(PYTHON3) scripts/check_cells.py $(FLOW_DIR)/final.v --top $(SYNTH_TOP) --allowed $(KIT_ALLOWED) \
	  --macros $(MACROS)
