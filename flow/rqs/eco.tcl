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
# Save
# ============================================================================

# No repair runs on the routed top for now. Cells that repair adds or
# resizes need their nets routed again, and the router has no incremental
# mode: in a new session its first pass visits the whole die and starts
# every net from the wires in the database. On the clean route of
# rqs-route-10, after repair of 454 cells, that pass ended with 6,178,859
# violations (rqs-eco-1), so the stage keeps the routed database as it is
# and reports its extracted timing, and the misses stay listed.
report_worst_paths build/rqs/reports/6_eco
write_db build/rqs/6_eco.odb
