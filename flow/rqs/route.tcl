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

run_detailed_route build/rqs/reports/6_route_drc.rpt
write_db build/rqs/6_route.odb
