# ============================================================================
# stage.tcl: constraints and slack report of the top's later stages
# ============================================================================

# The functional SDC with scan_en left free, so that its net is buffered and
# the shift paths into every SI pin get hold repair. Its SE pins stay
# untimed here, since sign-off holds scan_en by case analysis in each mode.
proc read_flow_constraints {} {
    uplevel #0 {read_sdc constraints/rqs_func.sdc}
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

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
