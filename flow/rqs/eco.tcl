# ============================================================================
# eco.tcl: rqs repair on the routed top, with extracted parasitics
# ============================================================================

set timing_corners {slow fast}
source flow/rqs/setup.tcl
source flow/rqs/stage.tcl
read_db build/rqs/6_route.odb
design_settings

# M8 is a global routing layer without capacity, as in groute.tcl
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M8 1.00

set block [ord::get_db_block]
set ::clock_tree_built 1
file mkdir build/rqs/reports

# ============================================================================
# Extracted timing
# ============================================================================

# Extracted timing of both corners, and the electrical misses. The fanout
# count is left out: sta::max_fanout_violation_count crashed with signal 11
# in CheckFanouts on the routed top.
proc report_extracted_timing {spef step} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    read_flow_constraints
    set_propagated_clock [all_clocks]
    report_corner_slack $step
    puts [format "electrical after %s: %d slew, %d capacitance" $step \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

define_process_corner -ext_model_index 0 X
report_extracted_timing build/rqs/6_eco_routed.spef "detailed route, extracted"

# ============================================================================
# Repair
# ============================================================================

# Each cell's master and place before repair, so that only new and resized
# cells move in legalisation and only their nets are routed again
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# ============================================================================
# Clock of the held-task registers
# ============================================================================

# The push ports' held-task registers sit behind two clock gates whose
# branch the tree balanced on placement estimates. With routed wires they
# were clocked late, and push_task missed hold by 18.9 ps at FF
# (rqs-groute-14). Their setup slack is over 240 ps, so the delay buffer
# ahead of the gates is taken out, rather than hold buffers added on 512
# inputs, whenever the branch is later than the registers' mean by more
# than that buffer's delay.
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

set trimmed_nets {}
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
        lappend trimmed_nets $input_net
        puts "removed $buffer_name"
    }
}

# ============================================================================
# Timing repair
# ============================================================================

repair_design
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
repair_timing -setup -skip_last_gasp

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
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
puts "cells new, resized or moved by repair: [llength $changed]"

# ============================================================================
# Incremental route
# ============================================================================

# Every net on a changed cell loses its wires, so the router connects it
# again from new guides. The rest start from their routing.
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}

# The nets that the detailed route left with a violation are routed again
# too, from new guides. rqs-route-8 ended with a few long nets from the
# north input buffers that jog on M6 over a partition, where only M7 is
# free, to leave an M7 track that they could not keep.
set marked_nets {}
set report [open build/rqs/reports/6_route_drc.rpt]
foreach line [split [read $report] \n] {
    foreach source [regexp -all -inline {net:\S+} $line] {
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $marked_nets} {
            lappend marked_nets $net
        }
    }
}
close $report
puts "nets with a violation after the detailed route: [llength $marked_nets]"
foreach net [concat $trimmed_nets $marked_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "nets routed again: $rerouted"

global_route -end_incremental
global_connect

# The detailed router takes its layers from here and stops at M7
set_routing_layers -signal M2-M7 -clock M4-M7

# The router has no incremental mode in a new session. Its first pass
# visits the whole die again and starts each net from the wires that the
# database holds, which leaves some new violations (on the routed
# partition, 176 after that pass from none), so it takes as long as the
# route stage's first pass and needs passes of its own to clean up. The
# pass limit is the route stage's, for the same reason (route.tcl).
set_thread_count 14
detailed_route \
    -droute_end_iter 40 \
    -output_drc build/rqs/reports/6_eco_drc.rpt \
    -verbose 1
set_thread_count 4

# ============================================================================
# Reports and save
# ============================================================================

report_extracted_timing build/rqs/6_eco.spef "ECO route, extracted"
report_worst_paths build/rqs/reports/6_eco

write_db build/rqs/6_eco.odb
