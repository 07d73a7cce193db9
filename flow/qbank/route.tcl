# ============================================================================
# route.tcl: qbank global and detailed routing on M2 to M6
# ============================================================================

source flow/common/platform.tcl
read_db build/qbank/5_cts.odb
setup_linked_design
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# ============================================================================
# Global route
# ============================================================================

global_route -congestion_iterations 100 -verbose \
    -congestion_report_file build/qbank/6_congestion.rpt

estimate_parasitics -global_routing
report_corner_slack "global route"

# ============================================================================
# Repair on global routes
# ============================================================================

# Slew is repaired to 20% inside the limit: long nets that the global
# routes put just inside it came out of detailed routing up to 13% over.
# Setup is repaired to 20 ps inside its limit: the drain gate enables lost
# 5.8 ps to legalisation and the incremental global route after repair, and
# 7.7 ps from the global routes to the detailed ones, and missed by 2.0 ps
# at sign-off from +11.3 ps on the global routes.
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup -setup_margin 20 -skip_last_gasp
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
global_route -end_incremental -congestion_report_file build/qbank/6_congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_slack "global route repair"
report_worst_paths build/qbank/6_groute
write_db build/qbank/6_groute.odb
route_slack_gate

# ============================================================================
# Detailed route
# ============================================================================

run_detailed_route build/qbank/6_route_drc.rpt

write_db build/qbank/6_route.odb
