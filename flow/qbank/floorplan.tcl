# ============================================================================
# floorplan.tcl: qbank outline, macros, pins and taps
# ============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
read_physical_views
read_verilog build/qbank/1_synth.v
link_design qbank
setup_linked_design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Scan flops
# ============================================================================

# The swap comes ahead of the outline, so that the core is sized with the
# larger scan flops. SI stays open until placement stitches the chains.
scan_swap_flops

# ============================================================================
# Outline
# ============================================================================

# The outline was fixed at RTL freeze from the synthesized cell and macro
# area at 52%, so that a later change of the RTL leaves the partition and
# the top as they are. Its height is a whole number of 2.16 um steps, common
# to the 0.27 um rows and the 0.048 um M4 tracks of the macro pins, since
# the macros stand on the north edge. Its width is a whole number of sites
# plus one macro width, so that the east macro ends flush with the outline.
set die_width    92.654
set die_height   81.120
set macro_height 33.6
set site_width   0.054
set macro_width  8.36

# The rows start two rows above the south edge. The pins use that strip,
# and the M5 straps, which stop short of the pins, still reach the lowest
# rails. Rows stop at the last whole site and row, and the macros take the
# slivers above and east of them.
set row_start   0.54
set macro_y     [expr {$die_height - $macro_height}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_start $die_width $die_height] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
puts [format "qbank outline: %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilisation %.1f%%" \
    $die_width $die_height [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / ([$core dx] * [$core dy])}]]

# ============================================================================
# Macros
# ============================================================================

# Three mirrored pairs along the north edge, west to east: hit 0 and 1,
# task 0 and 1, task 2 and 3. The hit pair stands over the drain and hit
# pins, whose drain_ready input leaves little time inside the bank, and the
# task pairs over the push pins. The west macro of each pair is mirrored so
# that both face their signal pins into the channel between them.
set task_macros {}
set hit_macros  {}
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [$inst getName]
    }
}
foreach name [lsort -dictionary $macro_names] {
    if {[string match -nocase *hit* $name]} {
        lappend hit_macros [$block findInst $name]
    } else {
        lappend task_macros [$block findInst $name]
    }
}
if {[llength $task_macros] != 4 || [llength $hit_macros] != 2} {
    error "expected four task and two hit macros, found [llength $task_macros] and [llength $hit_macros]"
}

# Pairs stand back to back, since their backs carry no pins, and the width
# left over goes evenly into the three pin channels.
set pin_channel [expr {($die_width - 6 * $macro_width) / 3}]
set west_x 0.0
set pair 0
foreach {west east} [concat $hit_macros $task_macros] {
    set east_x [expr {round(($west_x + $macro_width + $pin_channel) / $site_width) * $site_width}]
    if {$pair == 2} {
        set east_x [expr {$die_width - $macro_width}]
    }
    foreach inst [list $west $east] x [list $west_x $east_x] orient {MY R0} {
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($macro_y * $dbu)}]
    }
    set west_x [expr {ceil(($east_x + $macro_width) / $site_width) * $site_width}]
    incr pair
}

foreach inst [concat $hit_macros $task_macros] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-40s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# ============================================================================
# Pins
# ============================================================================

# Every signal pin sits on the south (spine) edge in the order that the top
# expects, west to east: task return, drain, grant and stall, hit input, push
# input, then the ring, scan, reset and strap pins. Pins alternate between
# M3 and M5 tracks. The clock pin takes the middle of the edge.
proc ordered_ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

set push_tasks {}
foreach task_a [ordered_ports push_task_a*] task_b [ordered_ports push_task_b*] {
    lappend push_tasks $task_a $task_b
}

set sequence [concat \
    [ordered_ports task_data*] \
    drain_valid drain_ready [ordered_ports drain_hit*] \
    grant stall \
    hit_valid [ordered_ports hit_data*] hit_free hit_stop \
    push_write push_slot $push_tasks \
    ring_clk ring_in_valid [ordered_ports ring_in_frame*] \
    ring_out_valid [ordered_ports ring_out_frame*] \
    scan_en [ordered_ports scan_in*] [ordered_ports scan_out*] \
    core_reset ring_reset core_reset_ring ring_reset_core [ordered_ports bank_index*]]

# Slots run at an even step over the edge, less 0.5 um at each corner. The
# clock takes an M5 slot in a gap of three at the middle.
set edge_margin 0.5
set slot_count  [expr {[llength $sequence] + 3}]
set slot_step   [expr {($die_width - 2 * $edge_margin) / ($slot_count - 1)}]
set clock_slot  [expr {round(($die_width / 2 - $edge_margin) / $slot_step)}]

set track_offset(M3) 0.009
set track_pitch(M3)  0.036
set pin_size(M3)     {0.018 0.2}
set track_offset(M5) 0.012
set track_pitch(M5)  0.048
set pin_size(M5)     {0.024 0.2}

proc place_edge_pin {name slot} {
    global edge_margin slot_step track_offset track_pitch pin_size
    set layer [expr {$slot % 2 ? "M5" : "M3"}]
    set x [expr {$edge_margin + $slot * $slot_step}]
    set x [expr {$track_offset($layer) + round(($x - $track_offset($layer)) / $track_pitch($layer)) * $track_pitch($layer)}]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {[lindex $pin_size($layer) 1] / 2}]] -pin_size $pin_size($layer) -force_to_die_boundary
}

set slot 0
foreach name $sequence {
    if {$slot == $clock_slot - 1} {
        incr slot 3
    }
    place_edge_pin $name $slot
    incr slot
}
place_edge_pin clk [expr {$clock_slot | 1}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place in the pin order: $unplaced"
}

# ============================================================================
# Rows and taps
# ============================================================================

# Rows stop four rows (1.08 um) below the macros and 1 um beside them.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 \
    -halo_width_y 1.08

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "qbank utilisation with taps: %.1f%%" [expr {100.0 * $placed_area / ([$core dx] * [$core dy])}]]

write_db build/qbank/2_floorplan.odb
