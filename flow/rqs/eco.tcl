# ============================================================================
# eco.tcl: rqs extracted timing of the routed top
# ============================================================================

set timing_corners {slow fast}
source flow/rqs/setup.tcl
source flow/rqs/stage.tcl
read_db build/rqs/6_route.odb
design_settings

set ::clock_tree_built 1
file mkdir build/rqs/reports

# The database is saved before extraction. extract_parasitics rewrites the
# wires that it reads: on the clean route rqs-route-10 the router's own
# check found 4 markers in a 40 um square before extraction and 43,567
# after it (shorts to VDD, minimum area, corner spacing), and the final
# database and GDS made from the extracted one failed routing, DRC and
# LVS (rqs-route-10 sign-off).
write_db build/rqs/6_eco.odb

# ============================================================================
# Extracted timing
# ============================================================================

# The fanout count is left out: sta::max_fanout_violation_count crashed
# with signal 11 in CheckFanouts on the routed top.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef build/rqs/6_eco_routed.spef
foreach corner {slow fast} {
    read_spef -corner $corner build/rqs/6_eco_routed.spef
}
read_flow_constraints
set_propagated_clock [all_clocks]
report_corner_slack "detailed route, extracted"
puts [format "electrical after detailed route, extracted: %d slew, %d capacitance" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# ============================================================================
# Reports
# ============================================================================

# No repair runs on the routed top in this version of the stage: it keeps
# the routed database and reports its extracted timing.
report_worst_paths build/rqs/reports/6_eco
