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

# Fourteen threads for the router, which runs alone. Its markers are
# written every second pass, because a run stopped by hand writes nothing
# else (rqs-route-5 lost its last 149).
#
# The router ends after pass 40. rqs-route-8 held 10 violations from pass
# 35 to 52, then made no progress in pass 53 for 65 minutes and wrote no
# database. Ending earlier keeps a database, and the ECO stage reroutes
# the nets of any markers left.
set_thread_count 14
detailed_route \
    -droute_end_iter 40 \
    -output_drc build/rqs/reports/6_route_drc.rpt \
    -drc_report_iter_step 2 \
    -verbose 1
set_thread_count 4
write_db build/rqs/6_route.odb
