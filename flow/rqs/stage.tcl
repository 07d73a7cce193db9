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

# The worst slack after repair on the global routes, which the detailed
# route stage reads before it starts
proc write_groute_slack {path} {
    set stream [open $path w]
    foreach {corner side} {slow max fast min} {
        puts $stream [format "%s %s %.1f" $corner $side \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
    }
    close $stream
}

# Setup at the slow corner within 20 ps and hold at the fast corner within
# 10 ps is the mark for detailed routing. The top's first pass routes below
# it too, so that every later check sees a layout; a miss is printed as a
# warning, and the slack stands in the route report.
proc check_groute_slack {path} {
    set stream [open $path]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    if {[llength $lines] != 2} {
        error "$path: expected two slack lines, found [llength $lines]"
    }
    foreach line $lines limit {-20 -10} {
        lassign $line corner side slack
        if {![string is double -strict $slack]} {
            error "$path: unreadable slack line '$line'"
        }
        if {$slack < $limit} {
            puts "WARNING: global route: $corner $side slack $slack ps, below the $limit ps mark"
        } else {
            puts "global route: $corner $side slack $slack ps, limit $limit ps"
        }
    }
}
