# ============================================================================
# boundary.tcl: rqs partition input buffers on the routed top
# ============================================================================

set timing_corners {slow fast}
source flow/rqs/setup.tcl
source flow/rqs/stage.tcl
source flow/rqs/held_wires.tcl
read_db build/rqs/6_eco_route.odb
design_settings
set_routing_layers -signal M2-M8 -clock M4-M7

set block [ord::get_db_block]
set ::clock_tree_built 1
file mkdir build/rqs/reports

foreach corner {slow fast} {
    read_spef -corner $corner build/rqs/6_eco_route.spef
}
read_flow_constraints
set_propagated_clock [all_clocks]
report_corner_slack "ECO route, extracted"

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ============================================================================
# Partition master for the global router
# ============================================================================

# The partitions take the global router's copy of their master from here
# to the global route, as in the ECO stage
source flow/rqs/groute_layers.tcl
use_groute_master

# ============================================================================
# Partition input buffers
# ============================================================================

# The partition's budgets time every input behind a BUFx2 at its pin, and
# the top's nets reached some pins with edges of 400 ps (rqs-final-11). A
# buffer at least as strong now drives each partition input from just
# outside the partition's halo. It is an SLVT cell, so that the extra stage
# costs least on the tightest path into a partition (stall, 20 ps at SS).
# Clock inputs take a clock tree buffer, and inputs tied to a constant are
# left alone. The nets from the buffers to the pins are held until
# legalisation, so that no later step removes a buffer or adds one after it.
set data_master  BUFx4f_ASAP7_75t_SL
set clock_master BUFx8_ASAP7_75t_L
set halo_offset  2.7

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qbank_groute"} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != 8} {
    error "boundary: found [llength $partitions] partitions, expected 8"
}

set index    0
set buffered {}
set tied     0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "boundary: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            incr tied
            continue
        }
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin_box  [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

        # Outward from the partition edge that holds the pin
        set gaps [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
                       [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
        set side [lindex [lsort -integer -indices $gaps] 0]
        set offset [ord::microns_to_dbu $halo_offset]
        switch $side {
            0 { set y [expr {[$box yMin] - $offset}] }
            1 { set y [expr {[$box yMax] + $offset}] }
            2 { set x [expr {[$box xMin] - $offset}] }
            3 { set x [expr {[$box xMax] + $offset}] }
        }

        set master [expr {[$net getSigType] eq "CLOCK" ? $clock_master : $data_master}]
        set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $pin_name] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name boundary_buf_$index -net_name boundary_net_$index]
        if {$buffer ne ""} {
            set buffer [sta::sta_to_db_inst $buffer]
        }
        if {$buffer in {"" NULL}} {
            error "boundary: no buffer inserted at $pin_name"
        }
        [[$buffer findITerm Y] getNet] setDoNotTouch 1
        lappend buffered [list $buffer $pin_name]
        incr index
    }
}
puts "partition inputs buffered: [llength $buffered], tied to a constant: $tied"

# ============================================================================
# Legalisation
# ============================================================================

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
puts "cells new, resized or moved: [llength $changed]"

# Distance from each buffer to its pin after legalisation
set spans {}
foreach entry $buffered {
    lassign $entry buffer pin_name
    set pin_box [[$block findITerm $pin_name] getBBox]
    set buffer_box [$buffer getBBox]
    set span [expr {abs(([$pin_box xMin] + [$pin_box xMax] - [$buffer_box xMin] - [$buffer_box xMax]) / 2)
                    + abs(([$pin_box yMin] + [$pin_box yMax] - [$buffer_box yMin] - [$buffer_box yMax]) / 2)}]
    lappend spans [list [ord::dbu_to_microns $span] $pin_name]
    [[$buffer findITerm Y] getNet] setDoNotTouch 0
}
set spans [lsort -real -decreasing -index 0 $spans]
set total 0.0
foreach span $spans {
    set total [expr {$total + [lindex $span 0]}]
}
puts [format "buffer to pin: mean %.1f um, farthest %.1f um at %s" \
    [expr {$total / max(1, [llength $spans])}] {*}[lindex $spans 0]]

# ============================================================================
# Global route
# ============================================================================

# Every signal net is routed again from new guides, as in the ECO stage.
# An incremental global route of the 6,616 nets with changed pins had not
# ended after 27 minutes, where this one takes about ten. The clock nets
# whose pins stayed in place keep their wires (held_wires.tcl): routed
# again, the push registers' leaves moved and port skew rose from 55.4 ps
# to 64.0 ps (rqs-final-12).
set changed_names [dict create]
foreach inst $changed {
    dict set changed_names [$inst getName] 1
}
set held_nets [clock_nets_to_hold $block $changed_names]
set held_names [dict create]
foreach net $held_nets {
    dict set held_names [$net getName] 1
}
set stale 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $held_names [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stale
    }
}
puts "clock nets kept: [llength $held_nets], nets routed from new guides: $stale"

proc boundary_global_route {report} {
    set held [hold_wires $::held_nets]
    global_route -congestion_iterations 50 -verbose -resistance_aware \
        -congestion_report_file $report
    release_wires $held
    estimate_parasitics -global_routing
    read_flow_constraints
    set_propagated_clock [all_clocks]
}
boundary_global_route build/rqs/reports/6_boundary_congestion.rpt
report_corner_slack "partition input buffers, global route"

# ============================================================================
# Slow nets on the global routes
# ============================================================================

# Slew is repaired on the global routes, which matched the extraction at
# the buffer inputs (482.5 ps against 482.4 ps in rqs-final-12), where the
# placement's estimate gave 0.61 of it. Every net is held 20% inside the
# limit, as detailed routing added up to 13% in the partition. A net into a
# partition input buffer is then held to 120 ps at SS, about 65 ps at FF,
# so that the buffer's own edge stays within the budget's. Neither repair
# may use the two smallest buffers, since three BUFx2 in series on
# scan_in[41] lost 33 ps of setup (rqs-final-12).
set edge_mark 120.0
set weak_buffers {BUFx2_* BUFx3_*}
set_dont_use $weak_buffers
repair_design -slew_margin 20

proc slow_buffer_inputs {mark} {
    set inputs {}
    foreach entry $::buffered {
        set pin [get_pins [[lindex $entry 0] getName]/A]
        set slew [get_property $pin slew_max]
        if {$slew > $mark} {
            lappend inputs [list $slew [lindex $entry 1] [get_nets -of_objects $pin]]
        }
    }
    return [lsort -real -decreasing -index 0 $inputs]
}

set slow_inputs [slow_buffer_inputs $edge_mark]
set slew_limit 320.0
set max_wire_length [rsz::check_max_wire_length [rsz::find_max_wire_length] false]
foreach entry $slow_inputs {
    rsz::repair_net_cmd [lindex $entry 2] $max_wire_length \
        [expr {100.0 * (1.0 - $edge_mark / $slew_limit)}] 0.0
}
puts "nets into input buffers over $edge_mark ps repaired: [llength $slow_inputs]"

set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
    } elseif {![dict exists $changed_names $name]} {
        lappend repaired $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
puts "cells new, resized or moved by repair: [llength $repaired]"

# Repair changes no clock net, so the held ones stay as they are
boundary_global_route build/rqs/reports/6_boundary_congestion_repair.rpt
restore_partition_master
report_corner_slack "repair on the global routes"

# ============================================================================
# Edges on the global routes
# ============================================================================

set slow_inputs [slow_buffer_inputs $edge_mark]
if {[llength $slow_inputs]} {
    puts [format "buffer inputs over %.0f ps: %d, worst %.1f ps before %s" \
        $edge_mark [llength $slow_inputs] {*}[lrange [lindex $slow_inputs 0] 0 1]]
} else {
    puts [format "buffer inputs over %.0f ps: 0" $edge_mark]
}
proc corner_edge {pin_name corner} {
    set scenes [list [sta::find_scene $corner]]
    set edge 0.0
    foreach vertex [[get_pins $pin_name] vertices] {
        foreach transition {rise fall} {
            set edge [expr {max($edge, [$vertex slew_scenes_string $transition $scenes max 0 3])}]
        }
    }
    return $edge
}

foreach corner {slow fast} {
    set edges {}
    foreach entry $buffered {
        lappend edges [list [corner_edge [lindex $entry 1] $corner] [lindex $entry 1]]
    }
    set edges [lsort -real -decreasing -index 0 $edges]
    puts "$corner corner, slowest partition input edges:"
    foreach entry [lrange $edges 0 9] {
        puts [format "    %6.1f ps  %s" {*}$entry]
    }
}
report_check_types -max_slew -max_capacitance -violators > build/rqs/reports/6_boundary_electrical.rpt
global_connect

write_db build/rqs/6_boundary_groute.odb
