# ============================================================================
# eco.mk: rqs repair and route of the routed top
# ============================================================================

# Extraction, repair and global route are saved apart from the detailed
# route, so that a stopped detailed route starts again from them
$(RQS_BUILD)/eco.stamp: $(RQS_BUILD)/6_route.odb FORCE
	scripts/stamp $@ $< $(RQS_COMMON) flow/rqs/stage.tcl flow/rqs/eco_parasitics.tcl \
	    flow/rqs/eco.tcl flow/rqs/clock_eco.tcl flow/rqs/extracted.tcl flow/rqs/groute_layers.tcl \
	    constraints/rqs_func.sdc $(RQS_TIMING_VIEWS)

$(RQS_BUILD)/6_eco_groute.odb: $(RQS_BUILD)/eco.stamp
	$(RQS_OPENROAD) flow/rqs/eco_parasitics.tcl > $(RQS_LOGS)/6_eco_parasitics.log 2>&1
	$(RQS_OPENROAD) flow/rqs/eco.tcl > $(RQS_LOGS)/6_eco.log 2>&1

$(RQS_BUILD)/eco_route.stamp: $(RQS_BUILD)/6_eco_groute.odb FORCE
	scripts/stamp $@ $< $(RQS_COMMON) flow/rqs/stage.tcl flow/rqs/eco_route.tcl \
	    flow/rqs/extracted.tcl constraints/rqs_func.sdc $(RQS_TIMING_VIEWS)

$(RQS_BUILD)/6_eco.odb: $(RQS_BUILD)/eco_route.stamp
	$(RQS_OPENROAD) flow/rqs/eco_route.tcl > $(RQS_LOGS)/6_eco_route.log 2>&1
