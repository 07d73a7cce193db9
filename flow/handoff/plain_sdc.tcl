# ============================================================================
# plain_sdc.tcl: one mode's SDC at one corner, without the helper
# ============================================================================

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
if {$mode ni {func shift} || $corner ni {slow typical fast}} {
    error "HANDOFF_MODE must be func or shift and HANDOFF_CORNER slow, typical or fast"
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set level    [setting HANDOFF_LEVEL rqs]
set database [setting HANDOFF_DB    build/$level/6_final.odb]
set spef     [setting HANDOFF_SPEF  build/$level/6_final.spef]
set out      [setting HANDOFF_OUT   build/handoff]
set sdc      constraints/${level}_$mode.sdc
set name     ${level}_${mode}_$corner

# ============================================================================
# Design at one corner
# ============================================================================

set timing_corners [list $corner]
switch $level {
    rqs {
        source flow/rqs/setup.tcl
        read_db $database
        design_settings
    }
    qbank {
        source flow/common/platform.tcl
        read_db $database
        setup_linked_design
    }
    default {
        error "HANDOFF_LEVEL must be rqs or qbank, not '$level'"
    }
}

# A database from before routing has no extraction, and is timed on
# placement estimates
if {$spef ne ""} {
    read_spef $spef
    set parasitics "with $spef"
} else {
    estimate_parasitics -placement
    set parasitics "with placement estimates"
}

# ============================================================================
# Budgets as sign-off resolves them
# ============================================================================

# The files state their figures in ps and fF
if {abs([sta::unit_scale time] - 1e-12) > 1e-18 || abs([sta::unit_scale capacitance] - 1e-15) > 1e-21} {
    error "the libraries' units are not ps and fF"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set arrivals {}
foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} continue
    dict set arrivals [get_name $clock] [mean_clock_arrival [get_name $clock]]
}

file mkdir $out/work $out/sdc
set resolved $out/work/$name.resolved.sdc
write_sdc -no_timestamp $resolved.tmp

set stream [open $resolved.tmp]
set text   [read $stream]
close $stream
file delete $resolved.tmp

set stream [open $resolved w]
puts $stream "# Resolved by flow/handoff/plain_sdc.tcl from $sdc on $database $parasitics"
dict for {clock arrival} $arrivals {
    puts $stream [format "# mean_clock_arrival %s %.4f" $clock $arrival]
}
puts -nonewline $stream $text
close $stream

# ============================================================================
# Plain commands
# ============================================================================

# Commands that a plain session reads as they stand, unless they name an
# object inside the unit
set plain_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
    set_case_analysis set_timing_derate set_driving_cell set_input_transition
    set_load set_fanout_load set_max_transition set_max_capacitance set_max_fanout
    set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
    set_operating_conditions set_wire_load_mode set_wire_load_model
}

set body     {}
set inside   {}
set budgets  0
set command  ""
set started  0
foreach line [split $text \n] {
    append command $line
    if {[string index $line end] eq "\\"} {
        append command \n
        continue
    }
    set whole   $command
    set command ""
    if {![regexp {^\s*(\S+)} $whole -> word]} {
        if {$started} {
            lappend body $whole
        }
        continue
    }

    # write_sdc's own banner and design name
    if {$word eq "current_design"} {
        set started 1
        continue
    }
    if {!$started} continue
    if {[string index $word 0] eq "#"} {
        lappend body $whole
        continue
    }

    # A budget against a reference register moves by the mean arrival. An
    # input's data leaves that much later and an output's is needed that
    # much earlier.
    if {$word in {set_input_delay set_output_delay}} {
        if {![regexp {^(\S+) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{[^\}]*\}\] (.*)$} $whole \
                  -> word delay before after]} {
            lappend body $whole
            continue
        }
        if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $before -> clock] || ![dict exists $arrivals $clock]} {
            error "$resolved: no clock with a mean arrival in '$whole'"
        }
        set arrival [dict get $arrivals $clock]
        if {$arrival <= 0} {
            error "$resolved: $clock reaches no register, so its budgets cannot be made plain"
        }
        set sign [expr {$word eq "set_input_delay" ? 1 : -1}]
        lappend body [format "%s %.4f %s %s" $word [expr {$delay + $sign * $arrival}] $before $after]
        incr budgets
        continue
    }

    if {$word ni $plain_commands} {
        error "$resolved: no plain form known for '$whole'"
    }
    if {[regexp {\[get_(pins|cells|nets|lib_cells|lib_pins)\M} $whole]} {
        lappend inside [string map [list \\\n " "] $whole]
        continue
    }
    lappend body $whole
}
if {!$budgets} {
    error "$resolved: no budget with a reference register"
}

# ============================================================================
# Hand-off file
# ============================================================================

set clock_words {}
dict for {clock arrival} $arrivals {
    lappend clock_words [format "%s %.1f ps" $clock $arrival]
}

set target $out/sdc/$name.sdc
set stream [open $target.tmp w]
puts $stream "# [string repeat = 76]"
puts $stream "# $name.sdc: $level constraints, $mode mode, $corner corner"
puts $stream "# [string repeat = 76]"
puts $stream "# Written by flow/handoff/plain_sdc.tcl from $sdc,"
puts $stream "# resolved on $database $parasitics at the $corner corner."
puts $stream "#"
puts $stream "# Sign-off counts each port budget from the mean clock arrival at the"
puts $stream "# registers, here [join $clock_words {, }]. The Liberty model holds that"
puts $stream "# insertion in its arcs, so every budget below counts from the clock port."
puts $stream "# Input delays are raised by the arrival and output delays lowered by it."
puts $stream "# Times in ps, loads in fF."
if {[llength $inside]} {
    puts $stream "#"
    puts $stream "# Left out, since they name objects inside the unit:"
    foreach line $inside {
        puts $stream "#   $line"
    }
}
puts $stream ""
puts $stream "set_units -time ps -capacitance fF"
puts $stream [join $body \n]
close $stream
file rename -force $target.tmp $target

puts "plain_sdc: $target, $budgets budgets made plain, [llength $inside] commands left out"
