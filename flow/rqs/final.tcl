# ============================================================================
# final.tcl: rqs fill, supply hookup, final database and reports
# ============================================================================

set timing_corners {slow fast}
source flow/rqs/setup.tcl
source flow/rqs/stage.tcl
read_db build/rqs/6_eco.odb
design_settings

set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ============================================================================
# Fill and supplies
# ============================================================================

place_fillers
global_connect

# ============================================================================
# Hand-off files and extracted timing
# ============================================================================

write_final_views build/rqs/6_final $platform/rcx_patterns.rules

file mkdir build/rqs/reports
report_extracted build/rqs/reports/6_final
