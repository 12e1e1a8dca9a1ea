# Layout stages, run by laypnr; pictures and the floorplan check by openroad

PNR := laypnr
FLOW_DIR := $(BUILD)/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_ENV = FLOW_BUILD=$(FLOW_DIR) NETLIST=$(FLOW_NETLIST) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEFS="$(KIT_CELL_LEFS)" \
  KIT_SLOW_LIBS="$(KIT_LIBS_SS)" KIT_FAST_LIBS="$(KIT_LIBS_FF)" KIT_MACRO_LIBS="$(MACRO_LIBS)" \
  KIT_MACRO_LEFS="$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)"
# The layout reads func.sdc and the files that it sources. The capture mode's constraints are read
# only by sign-off and the hand-off, so the stages' stamps leave them out.
FLOW_COMMON := flow/settings.tcl flow/views.tcl flow/constraints.tcl \
  $(filter-out constraints/capture.sdc,$(wildcard constraints/*.sdc))

.PHONY: floorplan scan place congestion layout-picture congestion-map check-floorplan

# run a stage, keep its log, show its end on failure
define run_stage
	@mkdir -p $(FLOW_DIR)
	@echo "$(PNR) flow/$(1).tcl > $(FLOW_DIR)/$(1).log"
	@$(FLOW_ENV) $(PNR) -exit flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || \
	  { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }
endef

$(BUILD)/stamps/floorplan.inputs: FORCE $(FLOW_NETLIST) $(KIT_ALLOWED)
	@scripts/hash_inputs.sh $@ $(FLOW_COMMON) flow/floorplan.tcl flow/settings/floorplan.tcl \
	  flow/macros.tcl flow/pdn.tcl flow/pins.tcl $(FLOW_NETLIST) $(KIT_ALLOWED)

$(FLOW_DIR)/floorplan.odb: $(BUILD)/stamps/floorplan.inputs
	$(call run_stage,floorplan)

$(BUILD)/stamps/scan.inputs: FORCE
	@scripts/hash_inputs.sh $@ $(FLOW_COMMON) flow/scan.tcl

$(FLOW_DIR)/scan.odb: $(BUILD)/stamps/scan.inputs $(FLOW_DIR)/floorplan.odb
	$(call run_stage,scan)

$(BUILD)/stamps/place.inputs: FORCE
	@scripts/hash_inputs.sh $@ $(FLOW_COMMON) flow/place.tcl flow/settings/place.tcl flow/stitch.tcl

$(FLOW_DIR)/place.odb $(FLOW_DIR)/place.def &: $(BUILD)/stamps/place.inputs $(FLOW_DIR)/scan.odb
	$(call run_stage,place)

floorplan: $(FLOW_DIR)/floorplan.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb

congestion: $(FLOW_DIR)/place.odb
	$(call run_stage,congestion)

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.def flow/picture.tcl
	@echo "openroad flow/picture.tcl > $(FLOW_DIR)/picture.log"
	@$(FLOW_ENV) PICTURE_STAGE=place QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

layout-picture: $(FLOW_DIR)/place.png

$(FLOW_DIR)/place_congestion.png: $(FLOW_DIR)/place.def flow/congestion_map.tcl
	@echo "openroad flow/congestion_map.tcl > $(FLOW_DIR)/congestion_map.log"
	@$(FLOW_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/congestion_map.tcl \
	  > $(FLOW_DIR)/congestion_map.log 2>&1 || { tail -20 $(FLOW_DIR)/congestion_map.log; exit 1; }

congestion-map: $(FLOW_DIR)/place_congestion.png

check-floorplan: $(FLOW_DIR)/place.def
	@$(FLOW_ENV) CHECK_DEF=$(FLOW_DIR)/place.def openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/check_floorplan.log 2>&1; status=$$?; grep -E '^(ok|OPEN|FAIL|floorplan check)' $(FLOW_DIR)/check_floorplan.log; exit $$status
