# ============================================================================
# extracted.tcl: extracted timing of a routed rqs database
# ============================================================================

# Extracts the loaded database into spef, reads it at both corners with
# the constraints, and reports slack, slew and capacitance misses and the
# worst paths under prefix. Extraction rewrites the wires that it reads
# (runs/rqs_rebuild.rst, section 10), so a stage saves its database before
# it calls this. The fanout count is left out:
# sta::max_fanout_violation_count crashed with signal 11 in CheckFanouts on
# the routed top.
proc report_extracted_route {spef step prefix} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    read_flow_constraints
    set_propagated_clock [all_clocks]
    report_corner_slack $step
    puts [format "electrical after %s: %d slew, %d capacitance" $step \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    report_worst_paths $prefix
}
