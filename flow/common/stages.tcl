# ============================================================================
# stages.tcl: repair, routing, fill and report steps of both levels
# ============================================================================
# Sourced by the partition's platform settings and by the top's setup. Each
# procedure runs the same commands at both levels; the report folder is the
# level's own.

# ============================================================================
# Reports
# ============================================================================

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

# The ten worst setup paths at the slow corner and hold paths at the fast
# corner, in prefix_setup.rpt and prefix_hold.rpt
proc report_worst_paths {prefix} {
    report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
        -fields {slew cap fanout} -format full_clock_expanded > ${prefix}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack \
        -fields {slew cap fanout} -format full_clock_expanded > ${prefix}_hold.rpt
}

proc report_clock_arrival {} {
    foreach corner {slow fast} {
        puts [format "clk mean arrival at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
    }
}

# Timing of the extracted layout, with paths in prefix_setup.rpt and
# prefix_hold.rpt
proc report_extracted {prefix} {
    report_corner_slack "detailed route"
    report_clock_skew
    report_clock_arrival
    report_worst_paths $prefix
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
}

# ============================================================================
# Repair after the clock tree
# ============================================================================

# Setup first, then hold with a 10 ps margin, then setup again on what hold
# repair took, each followed by legalisation
proc repair_after_clock_tree {} {
    repair_design
    repair_timing -setup -skip_last_gasp -repair_tns 100
    detailed_placement

    estimate_parasitics -placement
    repair_timing -hold -hold_margin 10 -max_buffer_percent 30
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -skip_last_gasp
    detailed_placement
    optimize_mirroring
    check_placement -verbose
}

# ============================================================================
# Routing
# ============================================================================

# Detailed routing starts only from nearly met timing. Global routing has
# already stopped on any overflow.
proc route_slack_gate {} {
    foreach {corner side limit} {slow max -20 fast min -10} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
        if {$slack < $limit} {
            error "$corner corner slack $slack ps at global route, below $limit ps"
        }
    }
}

# Eight threads for the router alone, which runs with nothing else
proc run_detailed_route {drc_report} {
    set_thread_count 8
    detailed_route \
        -droute_end_iter 64 \
        -output_drc $drc_report \
        -verbose 1
    set_thread_count 4
}

# ============================================================================
# Hand-off files and extraction
# ============================================================================

# Writes prefix.odb, .def, .v and .spef, and times both corners on the
# extracted parasitics. ASAP7 has one set of extraction rules, read at both
# corners. The port budgets follow the registers' clock arrival, so the
# constraints are read again once the parasitics are in.
proc write_final_views {prefix rules} {
    write_db $prefix.odb
    write_def $prefix.def
    write_verilog -remove_cells {FILLER* TAPCELL*} $prefix.v

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $prefix.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $prefix.spef
    }
    read_flow_constraints
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Fill
# ============================================================================

# Fillers only: decap cells placed after routing can break spacing to the
# signal wires on M1. Each gap takes the implant of its neighbours.
proc place_fillers {} {
    set fillers {}
    foreach flavour {L R SL} {
        lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    filler_placement $fillers
    check_placement -verbose
}
