# ============================================================================
# cts.tcl: rqs clock trees, partition trunk and repair
# ============================================================================

set timing_corners {slow fast}
source flow/rqs/setup.tcl
source flow/common/scan.tcl
source flow/rqs/stage.tcl
read_db build/rqs/4_place.odb
design_settings

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

read_flow_constraints

# ============================================================================
# Block clock pins
# ============================================================================

# The tree builder would put the partitions and the sensor on a macro tree
# beside the register tree, and it hung the clock gates on that tree too,
# which left the registers 894 ps behind the port. Their clk pins leave the
# net for the build. The partitions then get a trunk of their own, fed like
# the register tree from the root buffer at the clk pin, and the sensor a
# register leaf.
set port_loads [[[$block findBTerm clk] getNet] getITerms]
if {[llength $port_loads] != 1} {
    error "expected one root buffer on the clk port, found [llength $port_loads] loads"
}
set clk_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set bank_clocks   {}
set sensor_clocks {}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    $iterm disconnect
    if {[string match u_bank* [$inst getName]]} {
        lappend bank_clocks $iterm
    } else {
        lappend sensor_clocks $iterm
    }
}
if {[llength $bank_clocks] != 8} {
    error "expected eight partition clk pins on clk, found [llength $bank_clocks]"
}
puts "[llength $bank_clocks] partition and [llength $sensor_clocks] sensor clk pins held out of the tree"

# ============================================================================
# Clock tree
# ============================================================================

# Levels are balanced across the clock gates. Without it the registers
# behind the held-task gates were clocked 49 ps after the registers' mean,
# which set the port skew (59.9 ps) and the hold misses on push_task
# (rqs-route-3, section 4).
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets

# The register tree may have a second root for its clock gates, which the
# tree builder treats as macros
set register_roots {}
foreach iterm [$clk_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
        lappend register_roots $iterm
    }
}
puts "register tree roots: [lmap iterm $register_roots {[$iterm getInst] getName}]"

# ============================================================================
# Sensor clock
# ============================================================================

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

# ============================================================================
# Partition trunk
# ============================================================================

# A balanced tree of three levels runs along the spine just north of the
# sensor: a root over the centre channel, one buffer for each half and one
# for each column of two partitions, whose pins face each other across the
# spine. Its wires are equal by construction, so the eight pins see clk
# within a few picoseconds.
set trunk_index 0
proc trunk_buffer {master x y input} {
    global block trunk_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_trunk_$trunk_index]
    set output [odb::dbNet_create $block clknet_trunk_$trunk_index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    incr trunk_index
    return $output
}
proc dbu {microns} { return [ord::microns_to_dbu $microns] }
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

set columns {}
foreach iterm $bank_clocks {
    lassign [$iterm getAvgXY] found x y
    dict lappend columns [expr {round([um $x])}] $iterm
}
if {[dict size $columns] != 4} {
    error "partition clk pins stand in [dict size $columns] columns, not four"
}
set column_x [lsort -integer [dict keys $columns]]
set sensor_box [[$block findInst u_sensor] getBBox]
set trunk_y  [expr {[um [$sensor_box yMax]] + 4.0}]
set half_x   [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}] \
                   [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]]
set centre_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2.0}]

set trunk_root [trunk_buffer BUFx12_ASAP7_75t_L $centre_x $trunk_y $clk_net]
foreach half {0 1} {
    set half_net [trunk_buffer BUFx12_ASAP7_75t_L [lindex $half_x $half] $trunk_y $trunk_root]
    foreach x [lrange $column_x [expr {2 * $half}] [expr {2 * $half + 1}]] {
        set column_net [trunk_buffer BUFx8_ASAP7_75t_L $x $trunk_y $half_net]
        foreach iterm [dict get $columns $x] {
            $iterm connect $column_net
        }
    }
}
set trunk_input [[$block findInst clkbuf_trunk_0] findITerm A]
puts [format "partition trunk at y %.1f um: root %.1f, halves %.1f %.1f, columns %s" \
    $trunk_y $centre_x {*}$half_x $column_x]

# ============================================================================
# Partition insertion
# ============================================================================

# Each partition clocks its registers 258 ps at the slow corner after its
# pin (its routed database, specification section 12.1), so its pin must
# see clk that much ahead of the top's registers. The tree builder ignores
# latencies set on pins, so the balance is made by buffers ahead of the
# trunk or of the register tree, whichever is early.
set insertion 258.0
set tolerance 6.0

set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean of the early and late clk arrival at a pin, in ps, by corner
proc pin_arrival {name} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set times  {}
    dict for {corner seconds} [dict get [::clock_arrival::at_vertex $vertex rise 1] clk] {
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

proc tap_offset {{corner slow}} {
    return [expr {[mean_clock_arrival clk $corner] - [bank_arrival $corner]}]
}

# Buffers in a row ahead of a set of clock pins. Ahead of a single pin
# each stands at that pin, so a step is about one buffer's own delay; at
# the driver, a buffer ahead of the trunk took over the wire from the
# clock pin and moved the offset by 53.7 ps, against a tolerance of 6 ps.
# Ahead of several pins each stands at the driver of the net it splits,
# so the wires beyond keep their delay.
set delay_index 0
proc add_delay {iterms count} {
    global block delay_index
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    for {set step 0} {$step < $count} {incr step} {
        set net    [[lindex $iterms 0] getNet]
        set buffer [odb::dbInst_create $block $master clkbuf_delay_$delay_index]
        set output [odb::dbNet_create $block clknet_delay_$delay_index]
        $output setSigType CLOCK
        if {[llength $iterms] == 1} {
            lassign [[[lindex $iterms 0] getInst] getLocation] x y
        } else {
            lassign [[[$net getFirstOutput] getInst] getLocation] x y
        }
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr delay_index
    }
    estimate_parasitics -placement
}

# Undoes the last delay buffer ahead of a set of clock pins
proc remove_delay {iterms} {
    set output [[lindex $iterms 0] getNet]
    set buffer [[$output getFirstOutput] getInst]
    set input  [[$buffer findITerm A] getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
}

set offset [tap_offset]
puts [format "clk before balance: registers %.1f ps, partition pins %.1f ps, offset %.1f ps" \
    [mean_clock_arrival clk slow] [bank_arrival slow] $offset]

# One buffer measures the step, a batch takes the rest, and single buffers
# trim the last few picoseconds.
if {abs($offset - $insertion) > $tolerance} {
    set early_side [expr {$offset > $insertion ? [list $trunk_input] : $register_roots}]
    set sign       [expr {$offset > $insertion ? -1 : 1}]
    set side_name  [expr {$offset > $insertion ? "the partition trunk" : "the register tree"}]
    add_delay $early_side 1
    set gain   [expr {$sign * ([tap_offset] - $offset)}]
    set before $offset
    set offset [tap_offset]
    puts [format "clk delay ahead of %s: %.1f ps a buffer, offset %.1f ps" $side_name $gain $offset]
    if {$gain < 1.0} {
        error "a delay buffer ahead of $side_name moved the offset by [format %.1f $gain] ps"
    }

    # A first step that lands farther from the mark than the start is undone
    if {abs($offset - $insertion) > abs($before - $insertion)} {
        remove_delay $early_side
        set offset [tap_offset]
        puts [format "clk delay ahead of %s undone, offset %.1f ps" $side_name $offset]
    }
    set count [expr {$sign * ($insertion - $offset) > 0 ? int(floor(abs($insertion - $offset) / $gain)) : 0}]
    if {$count > 0} {
        add_delay $early_side $count
        set offset [tap_offset]
        puts [format "clk delay ahead of %s: %d more buffers, offset %.1f ps" $side_name $count $offset]
    }
    set trim 0
    while {$sign * ($insertion - $offset) > max($tolerance, $gain / 2) && $trim < 4} {
        add_delay $early_side 1
        set offset [tap_offset]
        puts [format "clk delay ahead of %s: one more buffer, offset %.1f ps" $side_name $offset]
        incr trim
    }
}

proc report_arrivals {step} {
    foreach corner {slow fast} {
        puts [format "clk at %s after %s: registers %.1f ps, partition pins %.1f ps, offset %.1f ps" \
            $corner $step [mean_clock_arrival clk $corner] [bank_arrival $corner] [tap_offset $corner]]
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
report_arrivals "balance"

# ============================================================================
# Timing repair
# ============================================================================

report_corner_slack "clock tree"
repair_after_clock_tree

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_corner_slack repair
report_arrivals repair
report_clock_skew
file mkdir build/rqs/reports
report_worst_paths build/rqs/reports/5_cts
report_design_area
puts "cells: [llength [$block getInsts]]"

# Buffers added by repair reach the grid only through the stored rules
global_connect

write_db build/rqs/5_cts.odb
