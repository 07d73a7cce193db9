# ============================================================================
# place.tcl: qbank timing-driven placement and legalisation
# ============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
read_db build/qbank/3_pdn.odb
setup_linked_design
read_flow_constraints

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

proc report_slow_setup {step} {
    estimate_parasitics -placement
    set slow [sta::find_scene slow]
    puts [format "slow corner setup after %s: WNS %s ps, TNS %s ps" $step \
        [sta::format_time [sta::worst_slack_scene $slow max] 1] \
        [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1]]
}

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density 0.60

# ============================================================================
# Scan chains
# ============================================================================

scan_stitch_chains {clk {0 1 2 3} ring_clk {4}} build/qbank/scan_chains.txt

# The scan inputs reached no logic before stitching, so they have no port
# buffer yet.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} continue
    set index [regsub -all {[^0-9]} [$bterm getName] {}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
        -buffer_name input_scan_in_$index -net_name scan_in_buffered_$index
}

estimate_parasitics -placement
repair_design

# ============================================================================
# Legalisation
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Setup repair
# ============================================================================

report_slow_setup legalisation
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

report_slow_setup repair
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -format full_clock_expanded > build/qbank/4_place_setup.rpt
report_design_area
report_cell_usage -verbose -file build/qbank/4_place_cells.rpt

# Buffers added by repair reach the grid only through the stored rules
global_connect

write_db build/qbank/4_place.odb

# Supply straps hidden, so that the placement shows
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    build/qbank/4_place.png
