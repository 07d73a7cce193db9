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

proc placement_snapshot {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}
set before [placement_snapshot $block]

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
# buffer of the top drives each partition input alone from just outside the
# partition's halo. The data buffer is a BUFx4f of the SLVT flavour, which
# costs least on the tightest path into a partition (stall, 20 ps at SS). A
# BUFx6f gained about 1 ps at FF but stood up to 22.3 um from its pin,
# against 15.0 um, where the stub added at most 2.7 ps.
# Clock inputs take a clock tree buffer, and inputs tied to a constant are
# left alone. The nets from the buffers to the pins are held through
# legalisation and repair, so that no later step removes a buffer or adds
# one after it.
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
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

# A place just outside the partition edge that holds the pin, in microns
proc outside_pin {inst iterm} {
    set box [$inst getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gaps [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
                   [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
    set offset [ord::microns_to_dbu $::halo_offset]
    switch [lindex [lsort -integer -indices $gaps] 0] {
        0 { set y [expr {[$box yMin] - $offset}] }
        1 { set y [expr {[$box yMax] + $offset}] }
        2 { set x [expr {[$box xMin] - $offset}] }
        3 { set x [expr {[$box xMax] + $offset}] }
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc held_buffer {buffer pin_name} {
    if {$buffer ne ""} {
        set buffer [sta::sta_to_db_inst $buffer]
    }
    if {$buffer in {"" NULL}} {
        error "boundary: no buffer inserted at $pin_name"
    }
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
    return $buffer
}

set index    0
set buffered {}
set tied     0
foreach inst $partitions {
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
        set master [expr {[$net getSigType] eq "CLOCK" ? $clock_master : $data_master}]
        set buffer [held_buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $pin_name] \
            -location [outside_pin $inst $iterm] \
            -buffer_name boundary_buf_$index -net_name boundary_net_$index] $pin_name]
        lappend buffered [list $buffer $pin_name]
        incr index
    }
}
puts "partition inputs buffered: [llength $buffered], tied to a constant: $tied"

# ============================================================================
# Legalisation
# ============================================================================

# Cells that kept their master and place stay locked, so that only new
# and resized cells move
proc legalise_changed {block before} {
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
    return $changed
}

set changed [legalise_changed $block $before]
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

# The global routes matched the extraction at the buffer inputs (482.5 ps
# against 482.4 ps in rqs-final-12), where the placement's estimate gave
# 0.61 of it, so the nets to repair are found on the global routes. Every
# net is held 20% inside the slew limit, as detailed routing added up to
# 13% in the partition. A net into a partition data input buffer is held to
# 120 ps, since those nets are long and their edges, set by the wire, are
# about as slow at FF as at SS, where the buffer then gives more than the
# budget's cell (runs/rqs_boundary.rst). Neither repair may use the two
# smallest buffers, since three BUFx2 in series on scan_in[41] lost 33 ps
# of setup (rqs-final-12).
set edge_mark   120.0
set slew_limit  320.0
set repair_mark [expr {0.8 * $slew_limit}]
set weak_buffers {BUFx2_* BUFx3_*}
set_dont_use $weak_buffers

# Repair cannot size a partition's output cell, so a net that a partition
# drives past the mark takes a buffer just outside the pin, as the inputs
# do. In rqs-final-11 19 of the 34 slew misses were on such nets, from
# u_bank6's task_data into the refill skid and from u_bank1's drain_hit.
set before [placement_snapshot $block]
set output_buffers {}
foreach inst $partitions {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [get_nets -of_objects [get_pins $pin_name]]
        set worst 0.0
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set worst [expr {max($worst, [get_property $load slew_max])}]
        }
        if {$worst <= $repair_mark} continue
        set index [llength $output_buffers]
        set buffer [held_buffer [insert_buffer -buffer_cell $data_master -net $net \
            -location [outside_pin $inst $iterm] \
            -buffer_name partition_out_buf_$index -net_name partition_out_net_$index] $pin_name]
        [[$buffer findITerm A] getNet] setDoNotTouch 1
        [[$buffer findITerm Y] getNet] setDoNotTouch 0
        lappend output_buffers $buffer
    }
}
puts "partition outputs buffered: [llength $output_buffers]"

# Nets with a load over the mark, by database name
proc slow_nets {mark} {
    set_max_transition $mark [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -no_line_splits
    set report [sta::redirect_string_end]
    set_max_transition $::slew_limit [current_design]
    set names [dict create]
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
        if {[$net getSigType] ne "CLOCK" && ![$net isDoNotTouch]} {
            dict set names [$net getName] 1
        }
    }
    return $names
}

proc slow_buffer_inputs {mark} {
    set names [dict create]
    foreach entry $::buffered {
        set pin [get_pins [[lindex $entry 0] getName]/A]
        if {[get_property $pin slew_max] > $mark} {
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            if {[$net getSigType] ne "CLOCK"} {
                dict set names [$net getName] 1
            }
        }
    }
    return $names
}

# Each buffer that repair adds on the global routes has its nets routed
# again at once, about 1.6 s a buffer, so the nets found there are repaired
# on placement estimates with the wire resistance and capacitance raised
# to the detour that the global routes showed, and the next global route
# judges the result. Repair is confined to the nets found by holding every
# other net.
proc repair_nets {names mark scale} {
    set untouched {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $names [$net getName]]} continue
        $net setDoNotTouch 1
        lappend untouched $net
    }
    set_wire_rc -signal -resistance [expr {3.23151e-02 * $scale}] \
        -capacitance [expr {1.73323e-01 * $scale}]
    estimate_parasitics -placement
    repair_design -slew_margin [expr {100.0 * (1.0 - $mark / $::slew_limit)}]
    foreach net $untouched {
        $net setDoNotTouch 0
    }
    design_settings
}

# The ECO route's extraction gave a median of 0.61 of its edges at the
# partition pins on placement estimates, as if the routes were 1.6 times
# their Steiner length. Nets still slow after that are repaired again as if
# 2.4 times.
foreach {round detour_scale} {1 1.6 2 2.4} {
    set slow      [slow_nets $repair_mark]
    set slow_into [slow_buffer_inputs $edge_mark]
    repair_nets $slow $repair_mark $detour_scale
    repair_nets $slow_into $edge_mark $detour_scale
    set repaired [legalise_changed $block $before]
    puts "repair $round: nets over [format %.0f $repair_mark] ps [dict size $slow],\
        nets into input buffers over [format %.0f $edge_mark] ps [dict size $slow_into],\
        cells new, resized or moved [llength $repaired]"

    # A held clock net that reaches a resized cell is routed again, since
    # its pin may have moved
    set repaired_names [dict create]
    foreach inst $repaired {
        dict set repaired_names [$inst getName] 1
    }
    set still_held [clock_nets_to_hold $block $repaired_names]
    foreach net $held_nets {
        if {$net ni $still_held} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "clock nets released by repair: [expr {[llength $held_nets] - [llength $still_held]}]"
    set held_nets $still_held

    boundary_global_route build/rqs/reports/6_boundary_congestion_$round.rpt
    report_corner_slack "repair $round on the global routes"
    set before [placement_snapshot $block]
}
restore_partition_master

foreach entry $buffered {
    [[[lindex $entry 0] findITerm Y] getNet] setDoNotTouch 0
}
foreach buffer $output_buffers {
    [[$buffer findITerm A] getNet] setDoNotTouch 0
}

# ============================================================================
# Edges on the global routes
# ============================================================================

set slow_into [slow_buffer_inputs $edge_mark]
set worst {0.0 none}
foreach entry $buffered {
    set slew [get_property [get_pins [[lindex $entry 0] getName]/A] slew_max]
    if {$slew > [lindex $worst 0]} {
        set worst [list $slew [lindex $entry 1]]
    }
}
puts [format "buffer inputs over %.0f ps: %d, worst %.1f ps before %s" \
    $edge_mark [dict size $slow_into] {*}$worst]
puts "nets over [format %.0f $repair_mark] ps: [dict size [slow_nets $repair_mark]]"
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

# Netlist and estimated parasitics of the global routes, on which the edge
# check can judge the stage before its detailed route
estimate_parasitics -global_routing -spef_file build/rqs/reports/6_boundary_groute.spef
write_verilog -remove_cells {FILLER* TAPCELL*} build/rqs/reports/6_boundary_groute.v
global_connect

write_db build/rqs/6_boundary_groute.odb
