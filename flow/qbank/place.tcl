# ============================================================================
# place.tcl: qbank timing-driven placement and legalisation
# ============================================================================

source flow/common/platform.tcl
read_db build/qbank/3_pdn.odb
setup_linked_design
read_sdc constraints/qbank_func.sdc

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

# Every switching port gets its own buffer beside the pin. buffer_ports
# leaves out scan_en, which the SDC holds by case analysis.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets scan_en] \
    -buffer_name input_scan_en -net_name scan_en_buffered

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density 0.60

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

write_db build/qbank/4_place.odb

# Supply straps hidden, so that the placement shows
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    build/qbank/4_place.png
