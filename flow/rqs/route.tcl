# ============================================================================
# route.tcl: rqs detailed route on M2 to M7
# ============================================================================

set timing_corners {slow fast}
source flow/rqs/setup.tcl
source flow/rqs/stage.tcl
read_db build/rqs/6_groute.odb
design_settings
set_routing_layers -signal M2-M7 -clock M4-M7

# Global routing has already stopped on any overflow; the slack is checked
# against the mark for detailed routing.
check_groute_slack build/rqs/reports/6_groute_slack.txt

# Fourteen threads for the router, which runs alone. It runs to its end:
# a run that stops converging is stopped by hand and diagnosed, so its
# markers are written every second pass (rqs-route-5 lost its last 149).
set_thread_count 14
detailed_route \
    -droute_end_iter 64 \
    -output_drc build/rqs/reports/6_route_drc.rpt \
    -drc_report_iter_step 2 \
    -verbose 1
set_thread_count 4
write_db build/rqs/6_route.odb
