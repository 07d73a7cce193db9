# ============================================================================
# eco_repair.mk: trial of repair on the routed rqs top, outside the flow
# ============================================================================
# Kept apart from flow.mk, whose content the top's synthesis stamp holds.
# The final stage does not read this database (flow/rqs/eco_repair.tcl).

.PHONY: rqs-eco-repair

rqs-eco-repair: $(RQS_BUILD)/6_eco_repair.odb

$(RQS_BUILD)/eco_repair.stamp: $(RQS_BUILD)/6_route.odb FORCE
	scripts/stamp $@ $< $(RQS_COMMON) flow/rqs/stage.tcl flow/rqs/eco_parasitics.tcl \
	    flow/rqs/eco_repair.tcl flow/rqs/clock_eco.tcl flow/rqs/extracted.tcl \
	    constraints/rqs_func.sdc

$(RQS_BUILD)/6_eco_repair.odb: $(RQS_BUILD)/eco_repair.stamp
	$(RQS_OPENROAD) flow/rqs/eco_parasitics.tcl > $(RQS_LOGS)/6_route_parasitics.log 2>&1
	$(RQS_OPENROAD) flow/rqs/eco_repair.tcl > $(RQS_LOGS)/6_eco_repair.log 2>&1
