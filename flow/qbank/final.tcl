# ============================================================================
# final.tcl: qbank fill, supply hookup, final database and reports
# ============================================================================

source flow/common/platform.tcl
read_db build/qbank/6_route.odb
setup_linked_design
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ============================================================================
# Fill and supplies
# ============================================================================

place_fillers

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ============================================================================
# Hand-off files and extracted timing
# ============================================================================

write_final_views build/qbank/6_final $platform_dir/rcx_patterns.rules

report_extracted build/qbank/6_final

# ============================================================================
# Layout picture
# ============================================================================

save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    build/qbank/6_final.png
