# ============================================================================
# eco.tcl: rqs repair of the routed top, to its incremental global route
# ============================================================================
# Reads the routed database with the parasitics that eco_parasitics.tcl
# extracted from it. Writes 6_eco_groute.odb, which eco_route.tcl routes.

set timing_corners {slow fast}
source flow/rqs/setup.tcl
source flow/rqs/stage.tcl
source flow/rqs/clock_eco.tcl
read_db build/rqs/6_route.odb
design_settings

# M8 is a global routing layer without capacity, as in groute.tcl
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M8 1.00

set block [ord::get_db_block]
set ::clock_tree_built 1
file mkdir build/rqs/reports

foreach corner {slow fast} {
    read_spef -corner $corner build/rqs/6_route.spef
}
read_flow_constraints
set_propagated_clock [all_clocks]
report_corner_slack "detailed route, extracted"

# Each cell's master and place before the ECO, so that only new and resized
# cells move in legalisation and only their nets are routed again
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# ============================================================================
# Clock tree
# ============================================================================

# Late leaves of the register tree move to branch buffers near them, and
# clock drivers with slow edges are sized up (clock_eco.tcl). Port
# registers are marked 40 ps after the mean, against the 55.6 ps limit.
set clock_nets [regroup_far_leaves 40.0 60.0 40.0]
lappend clock_nets {*}[upsize_slow_clock_drivers 55.0]

# ============================================================================
# Clock of the held-task registers
# ============================================================================

# The push ports' held-task registers sit behind two clock gates whose
# branch the tree balanced on placement estimates. With routed wires they
# were clocked late, and push_task missed hold by 18.9 ps at FF
# (rqs-groute-14). Their setup slack is over 240 ps, so the delay buffer
# ahead of the gates is taken out, rather than hold buffers added on 512
# inputs, whenever the branch is later than the registers' mean by more
# than that buffer's delay. On rqs-route-10 the branch was 23.8 ps late and
# the buffer delayed it 14.5 ps (rqs-eco-1).
proc clock_arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_min_rise
}

set gate [$block findInst {u_push/g_port\[0\].u_held_gate/u_icg}]
set gate_net [[$gate findITerm CLK] getNet]
set delay_buffer ""
foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal] && [string match *delaybuf* [[$iterm getInst] getName]]} {
        set delay_buffer [$iterm getInst]
    }
}
if {$delay_buffer ne ""} {
    set buffer_name [$delay_buffer getName]
    set buffer_delay [expr {[clock_arrival $buffer_name/Y] - [clock_arrival $buffer_name/A]}]
    set mean_pin [sta::get_full_name [lindex $::core_outside end]]
    set late [expr {[clock_arrival {u_push/held_task[0]$_DFF_P_/CLK}] - [clock_arrival $mean_pin]}]
    puts [format "held-task clock %.1f ps after the mean at %s, %s delays %.1f ps" \
        $late $mean_pin $buffer_name $buffer_delay]
    if {$late > $buffer_delay} {
        set input_net [[$delay_buffer findITerm A] getNet]
        foreach iterm [$gate_net getITerms] {
            if {[$iterm getInst] eq $delay_buffer} continue
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbInst_destroy $delay_buffer
        odb::dbNet_destroy $gate_net
        lappend clock_nets $input_net
        puts "removed $buffer_name"
    }
}

# The port budgets count from the registers' mean arrival, which the clock
# changes have moved
read_flow_constraints
set_propagated_clock [all_clocks]
report_corner_slack "clock corrections, before routing"

# ============================================================================
# Timing repair
# ============================================================================

# Nets that repair creates have no extracted parasitics until the ECO route
# is extracted (EST-0027), so slew and hold keep a margin.
repair_design -slew_margin 10
repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 8 -max_buffer_percent 5
repair_timing -setup -skip_last_gasp -setup_margin 5
report_corner_slack "repair, before routing"

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed $inst
    }
}

# Padding of repair cells in full squares
#
# Repair put 239 of its 1,105 cells, 192 of them hold buffers on the
# held-task inputs, into the push channel at the spine's centre, whose rows
# the clean route already found hardest. Legalised next to locked cells they
# filled every gap there, and a route of that placement still had 956 of
# its 1,081 markers in the channel after pass 6 (rqs-eco-3). A changed cell
# in a 5 um square over 60% full is padded by four sites a side, the rule
# of the placement stage, so that it moves to rows with room.
set bin_size [ord::microns_to_dbu 5.0]
set bin_area [expr {double($bin_size) * $bin_size}]
set bin_fill [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin_size}] \
                  [expr {([$box yMin] + [$box yMax]) / 2 / $bin_size}]]
    dict incr bin_fill $key [expr {[$master getWidth] * [$master getHeight]}]
}
set padded 0
foreach inst $changed {
    set box [$inst getBBox]
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin_size}] \
                  [expr {([$box yMin] + [$box yMax]) / 2 / $bin_size}]]
    if {[dict get $bin_fill $key] < 0.6 * $bin_area} continue
    dpl::set_padding_inst $inst 4 4
    incr padded
}
puts "changed cells padded in full squares: $padded"

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
puts "cells new, resized or moved by the ECO: [llength $changed]"

# ============================================================================
# Incremental route
# ============================================================================

# Every net on a changed cell, and every clock net whose pins moved, loses
# its wires and gets new guides. The rest keep theirs until the detailed
# route (eco_route.tcl). Rerouting the nets of the changed cells' row
# neighbours too did not keep the router off DRT-1231 (rqs-eco-4).
set rerouted [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted $net 1
    }
}
foreach net $clock_nets {
    dict set rerouted $net 1
}
set rerouted [dict keys $rerouted]
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "nets routed again: [llength $rerouted]"

global_route -end_incremental
global_connect

write_db build/rqs/6_eco_groute.odb
