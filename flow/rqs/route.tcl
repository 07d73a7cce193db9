# ============================================================================
# route.tcl: rqs global route and repair on the routes
# ============================================================================

set timing_corners {slow fast}
source flow/rqs/setup.tcl
read_db build/rqs/5_cts.odb
design_settings

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

set ::clock_tree_built 1
read_sdc constraints/rqs_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

proc report_corner_slack {step} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set line "$corner corner after $step:"
        foreach {check side} {setup max hold min} {
            append line [format " %s WNS %s ps TNS %s ps," $check \
                [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
                [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]]
        }
        puts [string trimright $line ,]
    }
}

# ============================================================================
# Global route
# ============================================================================

file mkdir build/rqs/reports
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file build/rqs/reports/6_congestion.rpt

estimate_parasitics -global_routing
report_corner_slack "global route"

# ============================================================================
# Repair on global routes
# ============================================================================

global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
global_route -end_incremental -congestion_report_file build/rqs/reports/6_congestion_repair.rpt

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_corner_slack "global route repair"
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -format full_clock_expanded > build/rqs/reports/6_groute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -format full_clock_expanded > build/rqs/reports/6_groute_hold.rpt
report_design_area
puts "cells: [llength [$block getInsts]]"

global_connect

write_db build/rqs/6_groute.odb
