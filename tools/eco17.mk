# Release 1.5's resume mend on laypnr: a netlist patch of the turn-limit ECO's final layout
# (flow/eco17_patch.tcl), built with the stages and hooks of the turn-limit ECO and the settings of
# flow/settings/eco17.tcl

R15M_FLOW := $(R15M_DIR)/flow
R15M_ENV = $(ROUTE_ENV) FLOW_BUILD=$(R15M_FLOW) ECO_START=$(R15E_FLOW)/final.odb ECO_TARGET=$(R15M_FLOW)/eco17_target.v \
  ECO_SETTINGS=flow/settings/eco17.tcl \
  ECO_NETLIST_STEP=tools/hooks/eco_netlist.tcl ECO_REPAIR_STEP=tools/hooks/eco15_repair.tcl \
  ECO3_REPAIR_STEP=tools/hooks/eco15_trim_repair.tcl

define run_r15m_stage
	@mkdir -p $(R15M_FLOW)
	@echo "$(PNR) flow/$(1).tcl > $(R15M_FLOW)/$(1).log"
	@$(R15M_ENV) $(PNR) -exit flow/$(1).tcl > $(R15M_FLOW)/$(1).log 2>&1 || \
	  { tail -30 $(R15M_FLOW)/$(1).log; exit 1; }
endef

# the turn-limit ECO's final layout, which its own rules make and check for changed inputs
$(R15E_FLOW)/final.odb $(R15E_FLOW)/final.spef &: FORCE
	@$(MAKE) --no-print-directory release15-eco

$(R15M_DIR)/stamps/eco17.inputs: FORCE $(R15E_FLOW)/final.odb
	@scripts/hash_inputs.sh $@ $(ROUTE_COMMON) flow/eco17_patch.tcl flow/eco1.tcl flow/settings/eco1.tcl \
	  flow/settings/eco17.tcl tools/hooks/eco_netlist.tcl tools/hooks/eco15_repair.tcl \
	  $(R15E_FLOW)/final.odb $(R15E_FLOW)/final.spef

$(R15M_FLOW)/eco17_target.v: $(R15M_DIR)/stamps/eco17.inputs
	$(call run_r15m_stage,eco17_patch)

# the netlist change, counted before the ECO stage
$(R15M_FLOW)/netlist_change.txt: $(R15M_FLOW)/eco17_target.v flow/eco_count.tcl
	$(call run_r15m_stage,eco_count)
	grep '^netlist change:' $(R15M_FLOW)/eco_count.log > $@

$(R15M_FLOW)/eco_repair.odb: $(R15M_FLOW)/netlist_change.txt
	rm -rf $(R15M_FLOW)/final.* $(R15M_FLOW)/views $(R15M_FLOW)/eco.odb
	$(call run_r15m_stage,eco1)
	mv $(R15M_FLOW)/eco.odb $@

$(R15M_DIR)/stamps/eco17_trim.inputs: FORCE
	@scripts/hash_inputs.sh $@ flow/eco3_trim.tcl flow/settings/eco3.tcl flow/settings/eco17.tcl \
	  tools/hooks/eco15_trim_repair.tcl

$(R15M_FLOW)/eco.odb: $(R15M_FLOW)/eco_repair.odb $(R15M_DIR)/stamps/eco17_trim.inputs
	rm -rf $(R15M_FLOW)/final.* $(R15M_FLOW)/views
	$(call run_r15m_stage,eco3_trim)
