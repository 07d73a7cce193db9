# ============================================================================
# stage.tcl: constraints of the top's later stages
# ============================================================================

# The functional SDC with scan_en left free, so that its net is buffered and
# the shift paths into every SI pin get hold repair. Its SE pins stay
# untimed here, since sign-off holds scan_en by case analysis in each mode.
proc read_flow_constraints {} {
    uplevel #0 {read_sdc constraints/rqs_func.sdc}
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}
