# ============================================================================
# cts.tcl: rqs clock trees, partition taps and repair
# ============================================================================

set timing_corners {slow fast}
source flow/rqs/setup.tcl
source flow/common/scan.tcl
read_db build/rqs/4_place.odb
design_settings

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

proc read_flow_constraints {} {
    uplevel #0 {read_sdc constraints/rqs_func.sdc}
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}
read_flow_constraints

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

# Mean of the early and late clk arrival at a pin, in ps, by corner
proc pin_arrival {name} {
    set pin    [get_pins $name]
    set vertex [lindex [$pin vertices] 0]
    set found  [::clock_arrival::at_vertex $vertex rise 1]
    set times  {}
    dict for {corner seconds} [dict get $found clk] {
        dict set times $corner [expr {$seconds * 1e12}]
    }
    return $times
}

proc bank_arrival {corner} {
    set sum 0.0
    for {set bank 0} {$bank < 8} {incr bank} {
        set sum [expr {$sum + [dict get [pin_arrival u_bank$bank/clk] $corner]}]
    }
    return [expr {$sum / 8}]
}

proc register_arrival {corner} {
    return [mean_clock_arrival clk $corner]
}

# ============================================================================
# Sensor clock
# ============================================================================

# The sensor would join the partitions on the macro tree, which is clocked
# a partition's insertion ahead of the registers. Its clock pin leaves the
# net for the build and is hung on the nearest register leaf afterwards.
set sensor_clocks {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && ![string match u_bank* [$inst getName]]} {
        $iterm disconnect
        lappend sensor_clocks $iterm
    }
}
puts "[llength $sensor_clocks] sensor clock pins held out of the tree"

# ============================================================================
# Clock tree
# ============================================================================

# The partitions' clock pins stay on clk, so the tree builder gives them a
# macro tree of their own beside the register tree.
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets

foreach iterm $sensor_clocks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest  ""
    set distance 1e12
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf ""
        foreach load [$net getITerms] {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]]} { set leaf $load; break }
        }
        if {$leaf eq "" || [scan_clock_root $leaf] ne "clk"} continue
        lassign [[$driver getInst] getLocation] x y
        set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$span < $distance} {
            set distance $span
            set nearest  $net
        }
    }
    if {$nearest eq ""} {
        error "no register leaf for [[$iterm getInst] getName]"
    }
    $iterm connect $nearest
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$nearest getName]"
}

set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Partition taps
# ============================================================================

# Each partition clocks its registers 258 ps (slow corner) after its pin, so
# its pin must see clk that much ahead of the top's registers. The tree
# builder ignores latencies set on pins, so the balance is made by hand.
# Buffers go ahead of each partition pin, or of the register tree's root
# if the registers are the early ones.
set insertion 258.0
set tolerance 6.0

# Nets from a clock pin back to the port, leaf first
proc tree_path {iterm} {
    set net  [$iterm getNet]
    set path [list $net]
    while {![llength [$net getBTerms]]} {
        set inst  [[$net getFirstOutput] getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        set net   [$input getNet]
        lappend path $net
    }
    return [lreverse $path]
}

# Buffers in a row ahead of each named clock pin, placed at the pin
proc add_delay {pins count} {
    global block
    foreach name $pins {
        set split [string last / $name]
        set iterm [[$block findInst [string range $name 0 [expr {$split - 1}]]] \
            findITerm [string range $name [expr {$split + 1}] end]]
        lassign [$iterm getAvgXY] found x y
        for {set index 0} {$index < $count} {incr index} {
            set pin [get_pins $name]
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin
            set buffer [[[$iterm getNet] getFirstOutput] getInst]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
    }
    estimate_parasitics -placement
}

proc tap_offset {} {
    return [expr {[register_arrival slow] - [bank_arrival slow]}]
}

set register ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] &&
        [scan_clock_root [$inst findITerm CLK]] eq "clk"} {
        set register $inst
        break
    }
}
# Each tree's root is the first net where the two paths part
set register_path [tree_path [$register findITerm CLK]]
set bank_path     [tree_path [[$block findInst u_bank0] findITerm clk]]
set index 0
while {[lindex $register_path $index] eq [lindex $bank_path $index]} {
    incr index
}
if {$index >= [llength $register_path] || $index >= [llength $bank_path]} {
    error "partitions and registers share their whole clk path"
}
set register_root [[lindex $register_path $index] getName]
set bank_root     [[lindex $bank_path $index] getName]
puts "clk tree roots: registers $register_root, partitions $bank_root"
if {$register_root eq $bank_root} {
    error "partitions and registers share the clk tree root $register_root"
}

set offset [tap_offset]
puts [format "clk before taps: registers %.1f ps, partition pins %.1f ps, offset %.1f ps" \
    [register_arrival slow] [bank_arrival slow] $offset]

# One buffer measures the step, a batch takes the rest, and single buffers
# trim the last few picoseconds.
# The tree builder already balances the registers against the partitions'
# own insertion, so the rest is normally a trim ahead of each partition pin.
# Delay at the macro tree's root would also move the clock gates on it.
set bank_pins {}
for {set bank 0} {$bank < 8} {incr bank} {
    lappend bank_pins u_bank$bank/clk
}
set root_pin [[[[$block findNet $register_root] getFirstOutput] getInst] getName]/A
set tree [expr {$offset < $insertion ? [list $root_pin] : $bank_pins}]
set sign [expr {$offset < $insertion ? 1 : -1}]
if {abs($offset - $insertion) > $tolerance} {
    add_delay $tree 1
    set gain [expr {$sign * ([tap_offset] - $offset)}]
    set offset [tap_offset]
    puts [format "clk delay on %s: %.1f ps a buffer, offset %.1f ps" $tree $gain $offset]
    set count [expr {int(floor(abs($insertion - $offset) / max($gain, 1.0)))}]
    if {$count > 0} {
        add_delay $tree [expr {min($count, 30)}]
        set offset [tap_offset]
        puts [format "clk delay on %s: %d more buffers, offset %.1f ps" $tree $count $offset]
    }
    set trim 0
    while {$sign * ($insertion - $offset) > $tolerance && $trim < 4} {
        add_delay $tree 1
        set offset [tap_offset]
        puts [format "clk delay on %s: one more buffer, offset %.1f ps" $tree $offset]
        incr trim
    }
}

proc report_arrivals {step} {
    foreach corner {slow fast} {
        puts [format "clk at %s after %s: registers %.1f ps, partition pins %.1f ps, offset %.1f ps" \
            $corner $step [register_arrival $corner] [bank_arrival $corner] \
            [expr {[register_arrival $corner] - [bank_arrival $corner]}]]
    }
    for {set bank 0} {$bank < 8} {incr bank} {
        set times [pin_arrival u_bank$bank/clk]
        puts [format "  u_bank%d/clk slow %.1f ps fast %.1f ps" $bank [dict get $times slow] [dict get $times fast]]
    }
}

# Port budgets count from the registers' mean arrival, which has moved
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_arrivals "taps"

# ============================================================================
# Timing repair
# ============================================================================

report_corner_slack "clock tree"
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

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_corner_slack repair
report_arrivals repair
report_clock_skew
file mkdir build/rqs/reports
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -format full_clock_expanded > build/rqs/reports/5_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -format full_clock_expanded > build/rqs/reports/5_cts_hold.rpt
report_design_area
puts "cells: [llength [$block getInsts]]"

# Buffers added by repair reach the grid only through the stored rules
global_connect

write_db build/rqs/5_cts.odb
