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

# eco_route.tcl writes 6_eco.odb and its parasitics, which are kept under
# the names that the boundary stage reads
$(RQS_BUILD)/6_eco_route.odb: $(RQS_BUILD)/eco_route.stamp
	$(RQS_OPENROAD) flow/rqs/eco_route.tcl > $(RQS_LOGS)/6_eco_route.log 2>&1
	mv $(RQS_BUILD)/6_eco_routed.spef $(RQS_BUILD)/6_eco_route.spef
	mv $(RQS_BUILD)/6_eco.odb $@

# ============================================================================
# Partition input buffers
# ============================================================================

# The boundary stage writes 6_eco.odb and 6_eco_routed.spef again, which
# the final stage reads
$(RQS_BUILD)/boundary.stamp: $(RQS_BUILD)/6_eco_route.odb FORCE
	scripts/stamp $@ $< $(RQS_BUILD)/6_eco_route.spef $(RQS_COMMON) flow/rqs/stage.tcl \
	    flow/rqs/boundary.tcl flow/rqs/held_wires.tcl flow/rqs/groute_layers.tcl constraints/rqs_func.sdc \
	    $(RQS_TIMING_VIEWS)

$(RQS_BUILD)/6_boundary_groute.odb: $(RQS_BUILD)/boundary.stamp
	$(RQS_OPENROAD) flow/rqs/boundary.tcl > $(RQS_LOGS)/6_boundary.log 2>&1

$(RQS_BUILD)/boundary_route.stamp: $(RQS_BUILD)/6_boundary_groute.odb FORCE
	scripts/stamp $@ $< $(RQS_COMMON) flow/rqs/stage.tcl flow/rqs/boundary_route.tcl flow/rqs/held_wires.tcl \
	    flow/rqs/extracted.tcl constraints/rqs_func.sdc $(RQS_TIMING_VIEWS)

$(RQS_BUILD)/6_eco.odb: $(RQS_BUILD)/boundary_route.stamp
	$(RQS_OPENROAD) flow/rqs/boundary_route.tcl > $(RQS_LOGS)/6_boundary_route.log 2>&1
