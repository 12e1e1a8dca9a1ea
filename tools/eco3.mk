# Functional ECO of release 1.3 on laypnr, from the final database of release 1.2, with the
# stages of release 1.1's ECO. The netlist change is counted on its own before the ECO stage.

ECO3_FLOW := $(ECO3_DIR)/flow
ECO3_ENV = $(ROUTE_ENV) FLOW_BUILD=$(ECO3_FLOW) ECO_START=$(ECO2_FLOW)/final.odb ECO_NETLIST=$(ECO3_SYNTH) \
  ECO_SCAN_PLAN=$(ECO3_FLOW)/scan_plan.tcl ECO_TARGET=$(ECO3_FLOW)/eco3_target.v \
  ECO_NETLIST_STEP=tools/hooks/eco_netlist.tcl ECO_REPAIR_STEP=tools/hooks/eco_repair.tcl \
  ECO3_REPAIR_STEP=tools/hooks/eco3_repair.tcl

define run_eco3_stage
	@mkdir -p $(ECO3_FLOW)
	@echo "$(PNR) flow/$(1).tcl > $(ECO3_FLOW)/$(1).log"
	@$(ECO3_ENV) $(PNR) -exit flow/$(1).tcl > $(ECO3_FLOW)/$(1).log 2>&1 || \
	  { tail -30 $(ECO3_FLOW)/$(1).log; exit 1; }
endef

$(ECO3_DIR)/stamps/eco3.inputs: FORCE eco3-synth $(ECO2_FLOW)/final.odb
	@scripts/hash_inputs.sh $@ $(ROUTE_COMMON) flow/eco1_scan_plan.tcl flow/eco1_target.tcl flow/eco1.tcl \
	  flow/settings/eco1.tcl tools/hooks/eco_netlist.tcl tools/hooks/eco_repair.tcl $(ECO2_FLOW)/final.odb \
	  $(ECO2_FLOW)/final.spef $(ECO3_SYNTH)

$(ECO3_FLOW)/eco3_target.v: $(ECO3_DIR)/stamps/eco3.inputs
	$(call run_eco3_stage,eco1_scan_plan)
	$(call run_eco3_stage,eco1_target)

# the count that the ECO's bounds are derived from
$(ECO3_FLOW)/netlist_change.txt: $(ECO3_FLOW)/eco3_target.v flow/eco_count.tcl
	$(call run_eco3_stage,eco_count)
	grep '^netlist change:' $(ECO3_FLOW)/eco_count.log > $@

$(ECO3_FLOW)/eco_repair.odb: $(ECO3_FLOW)/eco3_target.v
	rm -rf $(ECO3_FLOW)/final.* $(ECO3_FLOW)/views $(ECO3_FLOW)/eco.odb
	$(call run_eco3_stage,eco1)
	mv $(ECO3_FLOW)/eco.odb $@

$(ECO3_DIR)/stamps/eco3_trim.inputs: FORCE
	@scripts/hash_inputs.sh $@ flow/eco3_trim.tcl flow/settings/eco3.tcl tools/hooks/eco3_repair.tcl

# the trim stage starts again from the repaired database
$(ECO3_FLOW)/eco.odb: $(ECO3_FLOW)/eco_repair.odb $(ECO3_DIR)/stamps/eco3_trim.inputs
	rm -rf $(ECO3_FLOW)/final.* $(ECO3_FLOW)/views
	$(call run_eco3_stage,eco3_trim)
