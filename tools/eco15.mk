# Release 1.5's turn-limit mend on laypnr: a functional ECO on the final database of the release's
# layout run, with the stages of release 1.1's ECO and the settings of flow/settings/eco15.tcl

R15E_FLOW := $(R15E_DIR)/flow
R15E_ENV = $(ROUTE_ENV) FLOW_BUILD=$(R15E_FLOW) ECO_START=$(R15_FLOW)/final.odb ECO_NETLIST=$(R15E_SYNTH) \
  ECO_SCAN_PLAN=$(R15E_FLOW)/scan_plan.tcl ECO_TARGET=$(R15E_FLOW)/eco15_target.v \
  ECO_SETTINGS=flow/settings/eco15.tcl \
  ECO_NETLIST_STEP=tools/hooks/eco_netlist.tcl ECO_REPAIR_STEP=tools/hooks/eco15_repair.tcl \
  ECO3_REPAIR_STEP=tools/hooks/eco15_trim_repair.tcl

define run_r15e_stage
	@mkdir -p $(R15E_FLOW)
	@echo "$(PNR) flow/$(1).tcl > $(R15E_FLOW)/$(1).log"
	@$(R15E_ENV) $(PNR) -exit flow/$(1).tcl > $(R15E_FLOW)/$(1).log 2>&1 || \
	  { tail -30 $(R15E_FLOW)/$(1).log; exit 1; }
endef

$(R15E_DIR)/stamps/eco15.inputs: FORCE release15-eco-synth $(R15_FLOW)/final.odb
	@scripts/hash_inputs.sh $@ $(ROUTE_COMMON) flow/eco1_scan_plan.tcl flow/eco1_target.tcl flow/eco1.tcl \
	  flow/settings/eco1.tcl flow/settings/eco15.tcl tools/hooks/eco_netlist.tcl tools/hooks/eco15_repair.tcl \
	  $(R15_FLOW)/final.odb $(R15_FLOW)/final.spef $(R15E_SYNTH)

$(R15E_FLOW)/eco15_target.v: $(R15E_DIR)/stamps/eco15.inputs
	$(call run_r15e_stage,eco1_scan_plan)
	$(call run_r15e_stage,eco1_target)

# the netlist change, counted before the ECO stage
$(R15E_FLOW)/netlist_change.txt: $(R15E_FLOW)/eco15_target.v flow/eco_count.tcl
	$(call run_r15e_stage,eco_count)
	grep '^netlist change:' $(R15E_FLOW)/eco_count.log > $@

$(R15E_FLOW)/eco_repair.odb: $(R15E_FLOW)/netlist_change.txt
	rm -rf $(R15E_FLOW)/final.* $(R15E_FLOW)/views $(R15E_FLOW)/eco.odb
	$(call run_r15e_stage,eco1)
	mv $(R15E_FLOW)/eco.odb $@

$(R15E_DIR)/stamps/eco15_trim.inputs: FORCE
	@scripts/hash_inputs.sh $@ flow/eco3_trim.tcl flow/settings/eco3.tcl flow/settings/eco15.tcl \
	  tools/hooks/eco15_trim_repair.tcl

# the trim starts again from the repaired database; the finishing stages downstream are made again
$(R15E_FLOW)/eco.odb: $(R15E_FLOW)/eco_repair.odb $(R15E_DIR)/stamps/eco15_trim.inputs
	rm -rf $(R15E_FLOW)/final.* $(R15E_FLOW)/views
	$(call run_r15e_stage,eco3_trim)
