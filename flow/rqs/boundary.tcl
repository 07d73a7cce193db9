# ============================================================================
# boundary.tcl: rqs partition input buffers on the routed top
# ============================================================================

set timing_corners {slow fast}
source flow/rqs/setup.tcl
source flow/rqs/stage.tcl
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
# Slow nets into the partitions
# ============================================================================

# The partition views give their inputs no slew limit, so repair left top
# nets that reach a partition pin with edges up to 406 ps at SS. Every net
# with an edge over 250 ps at a partition input is repaired to that mark,
# which leaves room for the buffer that takes the pin's place below.
#
# The nets are chosen by their extracted edges, but repair places its
# buffers by its own estimate of each net. That estimate gave a median of
# 0.61 of the extracted edge at the partition pins over 200 ps, as if the
# routes were 1.6 times their Steiner length, so the platform's signal wire
# resistance and capacitance are raised 1.6 times for the repair.
set edge_mark    250.0
set detour_scale 1.6
set slow_nets {}
foreach pin [get_pins u_bank*/*] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $edge_mark} continue
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        continue
    }
    if {[get_full_name $net] ni $slow_nets} {
        lappend slow_nets [get_full_name $net]
    }
}

set_wire_rc -signal -resistance [expr {3.23151e-02 * $detour_scale}] \
    -capacitance [expr {1.73323e-01 * $detour_scale}]
set_max_transition $edge_mark [current_design]
est::check_parasitics
set max_wire_length [rsz::check_max_wire_length [rsz::find_max_wire_length] false]
foreach net_name $slow_nets {
    rsz::repair_net_cmd [get_nets $net_name] $max_wire_length 0.0 0.0
}
design_settings
puts "nets into the partitions repaired to $edge_mark ps: [llength $slow_nets]"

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
# ended after 27 minutes, where this one takes about ten.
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
global_route -congestion_iterations 50 -verbose -resistance_aware \
    -congestion_report_file build/rqs/reports/6_boundary_congestion.rpt
restore_partition_master

estimate_parasitics -global_routing
read_flow_constraints
set_propagated_clock [all_clocks]
report_corner_slack "partition input buffers, global route"
set slews {}
foreach entry $buffered {
    set pin [get_pins [[lindex $entry 0] getName]/A]
    lappend slews [list [get_property $pin slew_max] [lindex $entry 1]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
    if {[lindex $entry 0] > $edge_mark} {
        incr over
    }
}
puts [format "buffer inputs over %.0f ps on the global routes: %d, worst %.1f ps before %s" \
    $edge_mark $over {*}[lindex $slews 0]]
global_connect

write_db build/rqs/6_boundary_groute.odb
