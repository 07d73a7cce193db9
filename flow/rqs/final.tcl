# ============================================================================
# final.tcl: rqs threshold swaps, fill, final database and reports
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
# Threshold voltage swaps
# ============================================================================

# The last setup, hold and slew misses of the routed top are mended by
# swapping a cell to another threshold voltage of the same footprint and
# pins, so the route stands. A swap that does not help is undone.
foreach corner {slow fast} {
    read_spef -corner $corner build/rqs/6_eco_routed.spef
}
read_flow_constraints
set_propagated_clock [all_clocks]
report_corner_slack "detailed route, extracted"

proc swap_threshold {inst_name steps} {
    set master [get_property [get_cells $inst_name] ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavour]} {
        return ""
    }
    if {![dict exists $steps $flavour]} {
        return ""
    }
    set target ${base}_ASAP7_75t_[dict get $steps $flavour]
    if {[llength [get_lib_cells -quiet */$target]] == 0} {
        return ""
    }
    replace_cell $inst_name $target
    return $master
}

set slower       {SL L L R}
set faster       {R L L SL}
set hold_target  5.0
set setup_target 3.0
set setup_floor  50.0
set swaps        0

# Endpoints under a slack mark, each with the cells and output pins of its
# worst path
proc paths_under {side scene count mark} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count $count \
                          -endpoint_path_count 1 -slack_max $mark] {
        set drivers {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                lappend drivers [list [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]]
            }
        }
        lappend ends [list [get_full_name [get_property $path_end endpoint]] $drivers]
    }
    return $ends
}

# Setup: a cell on a path under the target, from the start of the path, is
# made faster while the hold slack at its output stays above the hold target.
# A setup endpoint can be an output port.
proc endpoint_setup {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports $name]
    }
    get_property $object slack_max
}

for {set pass 1} {$pass <= 10} {incr pass} {
    set ends [paths_under max slow 100 $setup_target]
    puts "setup pass $pass: [llength $ends] endpoints under $setup_target ps"
    set progress 0
    foreach end $ends {
        lassign $end endpoint drivers
        foreach driver $drivers {
            lassign $driver inst pin
            set setup [endpoint_setup $endpoint]
            if {$setup >= $setup_target} break
            set old [swap_threshold $inst $faster]
            if {$old eq ""} continue
            set new_setup [endpoint_setup $endpoint]
            set new_hold  [get_property [get_pins $pin] slack_min]
            if {$new_setup <= $setup || $new_hold < $hold_target} {
                replace_cell $inst $old
                continue
            }
            incr swaps
            incr progress
            puts [format "setup %s: %s %s to %s, setup %.1f to %.1f ps" $endpoint \
                $inst $old [get_property [get_cells $inst] ref_name] $setup $new_setup]
        }
    }
    if {!$progress} break
}

# Hold: a cell on a path under the target, most setup slack first, is made
# slower while its own setup slack stays above the floor
for {set pass 1} {$pass <= 10} {incr pass} {
    set ends [paths_under min fast 200 $hold_target]
    puts "hold pass $pass: [llength $ends] endpoints under $hold_target ps"
    set progress 0
    foreach end $ends {
        lassign $end endpoint drivers
        set ranked {}
        foreach driver $drivers {
            lassign $driver inst pin
            lappend ranked [list $inst $pin [get_property [get_pins $pin] slack_max]]
        }
        foreach candidate [lsort -real -decreasing -index 2 $ranked] {
            lassign $candidate inst pin setup
            set hold [get_property [get_pins $endpoint] slack_min]
            if {$hold >= $hold_target || $setup < $setup_floor} break
            set old [swap_threshold $inst $slower]
            if {$old eq ""} continue
            set new_setup [get_property [get_pins $pin] slack_max]
            set new_hold  [get_property [get_pins $endpoint] slack_min]
            if {$new_setup < $setup_floor || $new_hold <= $hold} {
                replace_cell $inst $old
                continue
            }
            incr swaps
            incr progress
            puts [format "hold %s: %s %s to %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps" $endpoint \
                $inst $old [get_property [get_cells $inst] ref_name] $hold $new_hold $setup $new_setup]
        }
    }
    if {!$progress} break
}

# Slew: the driver of a pin over the limit is made faster while the hold
# slack at its output stays above the target
report_check_types -max_slew -violators > build/rqs/reports/6_final_slew_before.rpt
set slew_pins {}
set report [open build/rqs/reports/6_final_slew_before.rpt]
foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        lappend slew_pins $pin_name
    }
}
close $report
puts "slew misses before the swaps: [llength $slew_pins]"
set tried {}
foreach pin_name $slew_pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    if {[get_property $pin direction] eq "output"} {
        set driver $pin
    } else {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    if {[llength $driver] != 1 || [get_full_name $driver] in $tried} continue
    lappend tried [get_full_name $driver]
    set inst [get_full_name [get_cells -of_objects $driver]]
    for {set step 0} {$step < 2} {incr step} {
        set misses [sta::max_slew_violation_count]
        set old [swap_threshold $inst $faster]
        if {$old eq ""} break
        if {[get_property $driver slack_min] < $hold_target || [sta::max_slew_violation_count] >= $misses} {
            replace_cell $inst $old
            break
        }
        incr swaps
        puts "slew $pin_name: $inst $old to [get_property [get_cells $inst] ref_name],\
            misses $misses to [sta::max_slew_violation_count]"
    }
}
puts "threshold voltage swaps: $swaps"

# The worst slack kept through the swaps can be stale, so the design is
# timed again from its parasitics
foreach corner {slow fast} {
    read_spef -corner $corner build/rqs/6_eco_routed.spef
}
read_flow_constraints
set_propagated_clock [all_clocks]
report_corner_slack "threshold voltage swaps"
puts "electrical after threshold voltage swaps: [sta::max_slew_violation_count] slew"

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
