# ============================================================================
# final.tcl: rqs fill, supply hookup, final database and reports
# ============================================================================

set timing_corners {slow fast}
source flow/rqs/setup.tcl
source flow/rqs/stage.tcl
read_db build/rqs/6_route.odb
design_settings

set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ============================================================================
# Fill and supplies
# ============================================================================

# Fillers only: decap cells placed after routing can break spacing to the
# signal wires on M1
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

# ============================================================================
# Hand-off files
# ============================================================================

write_db build/rqs/6_final.odb
write_def build/rqs/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} build/rqs/6_final.v

# ============================================================================
# Extracted timing
# ============================================================================

# ASAP7 has one set of extraction rules, read at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/rqs/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner build/rqs/6_final.spef
}

# The port budgets follow the registers' clock arrival with these parasitics
read_flow_constraints
set_propagated_clock [all_clocks]

file mkdir build/rqs/reports
report_corner_slack "detailed route"
report_clock_skew
foreach corner {slow fast} {
    puts [format "clk mean arrival at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -format full_clock_expanded > build/rqs/reports/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -format full_clock_expanded > build/rqs/reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
