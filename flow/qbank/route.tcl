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

global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
global_route -end_incremental -congestion_report_file build/qbank/6_congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_slack "global route repair"
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -format full_clock_expanded > build/qbank/6_groute_setup.rpt
write_db build/qbank/6_groute.odb

# Detailed routing starts only from nearly met timing. Global routing has
# already stopped on any overflow.
foreach {corner side limit} {slow max -20 fast min -10} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    if {$slack < $limit} {
        error "$corner corner slack $slack ps at global route, below $limit ps"
    }
}

# ============================================================================
# Detailed route
# ============================================================================

# Eight threads for the router alone, which runs with nothing else
set_thread_count 8
detailed_route \
    -droute_end_iter 64 \
    -output_drc build/qbank/6_route_drc.rpt \
    -verbose 1
set_thread_count 4

write_db build/qbank/6_route.odb
