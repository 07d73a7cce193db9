# ============================================================================
# eco.mk: rqs repair and route of the routed top
# ============================================================================

$(RQS_BUILD)/eco.stamp: $(RQS_BUILD)/6_route.odb FORCE
	scripts/stamp $@ $< $(RQS_COMMON) flow/rqs/stage.tcl flow/rqs/eco_parasitics.tcl \
	    flow/rqs/eco.tcl flow/rqs/clock_eco.tcl flow/rqs/eco_route.tcl flow/rqs/extracted.tcl \
	    constraints/rqs_func.sdc

# Extraction, repair and the incremental global route each run in a session
# of their own. The detailed route is run again, at most twice, when it
# stops on DRT-1231, with the pins that it names listed for eco_route.tcl.
$(RQS_BUILD)/6_eco.odb: $(RQS_BUILD)/eco.stamp
	$(RQS_OPENROAD) flow/rqs/eco_parasitics.tcl > $(RQS_LOGS)/6_eco_parasitics.log 2>&1
	$(RQS_OPENROAD) flow/rqs/eco.tcl > $(RQS_LOGS)/6_eco.log 2>&1
	rm -f $(RQS_BUILD)/eco_access_pins.txt
	for attempt in 1 2 3; do \
	    log=$(RQS_LOGS)/6_eco_route_$$attempt.log; \
	    if $(RQS_OPENROAD) flow/rqs/eco_route.tcl > $$log 2>&1; then exit 0; fi; \
	    grep -q 'ERROR DRT-1231' $$log || exit 1; \
	    sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $$log \
	        >> $(RQS_BUILD)/eco_access_pins.txt; \
	done; \
	exit 1
