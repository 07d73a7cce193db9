# ============================================================================
# eco.tcl: rqs repair of the routed top, to its global route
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
# cells move in legalisation
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ============================================================================
# Clock tree
# ============================================================================

# Late leaves of the register tree move to branch buffers near them, and
# clock drivers with slow edges are sized up (clock_eco.tcl). Port
# registers are marked 40 ps after the mean, against the 55.6 ps limit.
regroup_far_leaves 40.0 60.0 40.0
upsize_slow_clock_drivers 55.0

# ============================================================================
# Clock of the push registers
# ============================================================================

# The push ports' held-task and broadcast registers sit behind four clock
# gates, which the tree builder hung on a chain of delay buffers to balance
# levels. On the clean route their registers were clocked 33 to 47 ps after
# the registers' mean at SS (25 ps at FF), so push_task missed hold by
# 15.8 ps at FF, and 282 hold buffers on the held-task inputs filled the
# rows of the push channel's mouth, where rqs-eco-6's route stalled. Their
# setup slack from the pins is over 240 ps. The buffers of the chain that
# feed these gates alone are therefore taken out, nearest the gates first,
# while the held-task registers' earliest arrival (the fast corner's) is
# later than the mean by more than late_mark. The held-task gates keep
# their own delay buffer, so that the
# held-task and broadcast registers keep their skew, which the paths
# between them (one inverter) need for hold.
proc clock_arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_min_rise
}

proc feeds_only {output insts} {
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $insts} { return 0 }
    }
    return 1
}

set late_mark    5.0
set push_gates   {}
foreach inst [$block getInsts] {
    if {[string match u_push/* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend push_gates $inst
    }
}
set mean_pin [sta::get_full_name [lindex $::core_outside end]]
set held_pin {u_push/held_task[0]$_DFF_P_/CLK}
set broadcast_gate [$block findInst {u_push/g_port\[0\].u_broadcast_gate/u_icg}]
while 1 {
    set late [expr {[clock_arrival $held_pin] - [clock_arrival $mean_pin]}]
    set branch_net [[$broadcast_gate findITerm CLK] getNet]
    set driver [[$branch_net getFirstOutput] getInst]
    puts [format "held-task clock %.1f ps after the mean at %s, branch driven by %s" \
        $late $mean_pin [$driver getName]]
    if {$late <= $late_mark || ![eco_is_buffer $driver]} break

    # Only a buffer whose net reaches the push gates alone, directly or
    # through the held-task gates' delay buffer, is taken out
    set others 0
    foreach iterm [$branch_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {$load in $push_gates} continue
        if {[eco_is_buffer $load] && [feeds_only [$load findITerm Y] $push_gates]} continue
        incr others
    }
    if {$others > 0} break

    set driver_name [$driver getName]
    eco_take_out_buffer $driver
    puts "removed $driver_name"
}

# ============================================================================
# Clock of the ungated registers
# ============================================================================

# The allocator's registers and the other registers without a clock gate
# are brought back to the mean by the same mark (clock_eco.tcl)
advance_ungated_registers $late_mark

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
# Global route
# ============================================================================

# Every signal net is routed again from new guides, at the capacities of
# the global route stage. Started from the kept wires of the unchanged
# nets, the detailed router stopped on DRT-1231, a register pin without an
# access point, on nets that the ECO had not touched (rqs-eco-2, rqs-eco-4).
# An incremental global route of the changed nets ran without those
# capacities, since they are set per session, and took two hours; the
# detailed route from its guides stalled at about 300 violations, 268 of
# them in the push channel's mouth (rqs-eco-6).
set stale 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stale
    }
}
puts "signal nets routed from new guides: $stale"

source flow/rqs/groute_layers.tcl
use_groute_master
global_route -congestion_iterations 50 -verbose -resistance_aware \
    -congestion_report_file build/rqs/reports/6_eco_congestion.rpt
restore_partition_master

estimate_parasitics -global_routing
read_flow_constraints
set_propagated_clock [all_clocks]
report_corner_slack "ECO global route"
global_connect

write_db build/rqs/6_eco_groute.odb
