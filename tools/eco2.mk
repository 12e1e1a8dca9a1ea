# Functional ECO of release 1.2 on laypnr, from the final database of release 1.1, with the
# stages of release 1.1's ECO

ECO2_FLOW := $(ECO2_DIR)/flow
ECO2_ENV = $(ROUTE_ENV) FLOW_BUILD=$(ECO2_FLOW) ECO_START=$(ECO1_FLOW)/final.odb ECO_NETLIST=$(ECO2_SYNTH) \
  ECO_SCAN_PLAN=$(ECO2_FLOW)/scan_plan.tcl ECO_TARGET=$(ECO2_FLOW)/eco2_target.v \
  ECO_NETLIST_STEP=tools/hooks/eco_netlist.tcl ECO_REPAIR_STEP=tools/hooks/eco_repair.tcl

define run_eco2_stage
	@mkdir -p $(ECO2_FLOW)
	@echo "$(PNR) flow/$(1).tcl > $(ECO2_FLOW)/$(1).log"
	@$(ECO2_ENV) $(PNR) -exit flow/$(1).tcl > $(ECO2_FLOW)/$(1).log 2>&1 || \
	  { tail -30 $(ECO2_FLOW)/$(1).log; exit 1; }
endef

$(ECO2_DIR)/stamps/eco2.inputs: FORCE eco2-synth $(ECO1_FLOW)/final.odb
	@scripts/hash_inputs.sh $@ $(ROUTE_COMMON) flow/eco1_scan_plan.tcl flow/eco1_target.tcl flow/eco1.tcl \
	  flow/settings/eco1.tcl tools/hooks/eco_netlist.tcl tools/hooks/eco_repair.tcl $(ECO1_FLOW)/final.odb \
	  $(ECO1_FLOW)/final.spef $(ECO2_SYNTH)

$(ECO2_FLOW)/eco.odb: $(ECO2_DIR)/stamps/eco2.inputs
	rm -rf $(ECO2_FLOW)/final.* $(ECO2_FLOW)/views
	$(call run_eco2_stage,eco1_scan_plan)
	$(call run_eco2_stage,eco1_target)
	$(call run_eco2_stage,eco1)
