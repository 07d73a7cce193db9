# ============================================================================
# floorplan.tcl: outline, partitions, sensor and pins of the rqs top
# ============================================================================

source flow/rqs/setup.tcl
source flow/common/scan.tcl

read_verilog build/rqs/1_synth.v
link_design rqs
design_settings
read_sdc constraints/rqs_func.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
proc dbu {microns} { return [ord::microns_to_dbu $microns] }
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# ============================================================================
# Scan flops
# ============================================================================

# SI stays open until placement stitches the chains
scan_swap_flops

# ============================================================================
# Outline
# ============================================================================

# Two rows of four partitions around a full-width spine. The outline follows
# from the partition's abstract, so a new partition size moves everything.
set bank_master [[ord::get_db] findMaster qbank]
set bank_width  [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

set margin  8.0
set channel 10.0
set spine   120.0

set die_width  [expr {2 * $margin + 4 * $bank_width + 3 * $channel}]
set die_height [expr {2 * $margin + 2 * $bank_height + $spine}]
set spine_bottom [expr {$margin + $bank_height}]
set spine_top    [expr {$spine_bottom + $spine}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Partitions
# ============================================================================

# North row unrotated, south row mirrored about x, so that every bank's spine
# edge faces the spine with the same pin order from west to east.
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$margin + $column * ($bank_width + $channel)}]
    place_macro -macro_name u_bank$column -location [list $x $spine_top] -orientation R0
    place_macro -macro_name u_bank[expr {$column + 4}] -location [list $x $margin] -orientation MX
}

# ============================================================================
# Sensor
# ============================================================================

# The sensor stands in the spine east of the task return pins of banks 2
# and 6, so that the westbound return buses have thinned out over it.
set return_east 0
foreach mterm [$bank_master getMTerms] {
    if {![string match task_data* [$mterm getName]]} continue
    set return_east [expr {max($return_east, [[$mterm getBBox] xMax])}]
}
set sensor        [$block findInst u_sensor]
set sensor_master [$sensor getMaster]
set sensor_width  [um [$sensor_master getWidth]]
set sensor_height [um [$sensor_master getHeight]]
set bank2_x       [um [[[$block findInst u_bank2] getBBox] xMin]]

set sensor_clearance 10.0
set sensor_x [expr {$bank2_x + [um $return_east] + $sensor_clearance}]
set sensor_y [expr {($spine_bottom + $spine_top - $sensor_height) / 2}]

# On the M4 track grid, which the sensor's west pins follow
set sensor_x [expr {0.432 * round($sensor_x / 0.432)}]
set sensor_y [expr {0.048 * round($sensor_y / 0.048)}]
place_macro -macro_name u_sensor -location [list $sensor_x $sensor_y] -orientation R0 -exact

# No standard cell within 4 um of the sensor: cut the rows and block placement
set sensor_halo 4.0
set keepout [list [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
                  [expr {$sensor_x + $sensor_width + $sensor_halo}] \
                  [expr {$sensor_y + $sensor_height + $sensor_halo}]]
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
odb::dbBlockage_create $block [dbu $keep_x1] [dbu $keep_y1] [dbu $keep_x2] [dbu $keep_y2]

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $keep_y1] || [$box yMin] >= [dbu $keep_y2]} continue
    set site  [$row getSite]
    set step  [$site getWidth]
    set name  [$row getName]
    set orient [$row getOrient]
    set row_x [$box xMin]
    set row_y [$box yMin]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {([dbu $keep_x1] - $row_x) / $step}]
    set east_x     [expr {$row_x + (([dbu $keep_x2] - $row_x + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_end - $east_x) / $step}]
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $step
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step
}

# No rows beside the partition rows: cells only stand in the spine and in
# the north and south margins, where the port buffers are. Over a partition
# row only M7 runs, and vertically, so a cell in a channel or a side margin
# sent its wires sideways through the partitions. At the first global route
# of this floorplan, with 2 passes, 80% of the overflow lay in routing cells
# inside partitions, on the nets of buffers and tie cells that had been
# legalised into the channels' mouths.
set partition_rows [list [list [dbu $margin] [dbu $spine_bottom]] \
                         [list [dbu $spine_top] [dbu [expr {$spine_top + $bank_height}]]]]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach span $partition_rows {
        lassign $span low high
        if {[$box yMax] <= $low || [$box yMin] >= $high} continue
        odb::dbRow_destroy $row
        incr removed
        break
    }
}
puts "rows beside the partition rows removed: $removed"

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ============================================================================
# Pins
# ============================================================================

# Centre of the nearest track of a layer, in microns
proc on_track {layer_name value direction} {
    set block [ord::get_db_block]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$direction eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set index [expr {round(([ord::microns_to_dbu $value] - $origin) / double($step))}]
    return [ord::dbu_to_microns [expr {$origin + $index * $step}]]
}

# Spread pins evenly between two points of one edge, alternating the layers
proc spread_pins {names edge layers from to} {
    set die   [[ord::get_db_block] getDieArea]
    set count [llength $names]
    set step  [expr {($to - $from) / double(max($count, 1))}]
    set index 0
    foreach name $names {
        set layer    [lindex $layers [expr {$index % [llength $layers]}]]
        set position [expr {$from + ($index + 0.5) * $step}]
        set width    [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        switch $edge {
            west  { set location [list 0 [on_track $layer $position y]]
                    set size [list 0.4 $width] }
            east  { set location [list [ord::dbu_to_microns [$die xMax]] [on_track $layer $position y]]
                    set size [list 0.4 $width] }
            south { set location [list [on_track $layer $position x] 0]
                    set size [list $width 0.4] }
            north { set location [list [on_track $layer $position x] [ord::dbu_to_microns [$die yMax]]]
                    set size [list $width 0.4] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
        incr index
    }
}

# Spread pins over the M7 tracks of the north edge that no M7 strap covers,
# so that each pin's wire can drop straight down over its partition. Over
# the push window every other strap pair stops at the spine (pdn.tcl).
proc spread_north_pins {names from to {channel {}}} {
    global m7_strap_width m7_strap_spacing m7_strap_pitch m7_strap_offset
    set block [ord::get_db_block]
    set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
    set die_y  [ord::dbu_to_microns [[$block getDieArea] yMax]]
    set grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
    lassign [$grid getGridPatternX 0] origin count step
    set clearance 0.1
    set straps [list 0 $m7_strap_width [expr {$m7_strap_width + $m7_strap_spacing}] \
        [expr {2 * $m7_strap_width + $m7_strap_spacing}]]

    set tracks {}
    for {set index 0} {$index < $count} {incr index} {
        set x [ord::dbu_to_microns [expr {$origin + $index * $step}]]
        if {$x < $from || $x > $to} continue
        set shifted [expr {$x - $core_x - $m7_strap_offset + $m7_strap_width / 2 + 10 * $m7_strap_pitch}]
        set phase [expr {fmod($shifted, $m7_strap_pitch)}]
        set pair  [expr {int(floor($shifted / $m7_strap_pitch)) - 10}]
        if {$phase > $m7_strap_pitch - $clearance} {
            set pair  [expr {$pair + 1}]
            set phase [expr {$phase - $m7_strap_pitch}]
        }
        set clear 1
        if {[m7_strap_kept_north $pair]} {
            foreach {west east} $straps {
                if {$phase > $west - $clearance && $phase < $east + $clearance} { set clear 0 }
            }
        }
        if {$clear} { lappend tracks $x }
    }

    # Over a channel no partition blocks M3 and M5, so pins stand there too,
    # every second track
    set sites {}
    foreach x $tracks { lappend sites [list $x M7] }
    if {[llength $channel] == 2} {
        lassign $channel west east
        foreach layer_name {M3 M5} {
            set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
            lassign [$grid getGridPatternX 0] origin count step
            for {set index 0} {$index < $count} {incr index 2} {
                set x [ord::dbu_to_microns [expr {$origin + $index * $step}]]
                if {$x > $west + 0.2 && $x < $east - 0.2} { lappend sites [list $x $layer_name] }
            }
        }
    }
    set sites [lsort -real -index 0 $sites]

    set share [expr {[llength $sites] / double([llength $names])}]
    if {$share < 1} {
        error "spread_north_pins: [llength $names] pins for [llength $sites] places"
    }
    puts [format "north pins %7.2f to %7.2f um: %4d pins on %4d places" \
        $from $to [llength $names] [llength $sites]]
    set index 0
    foreach name $names {
        lassign [lindex $sites [expr {int(($index + 0.5) * $share)}]] x layer_name
        set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
        place_pin -pin_name $name -layer $layer_name -location [list $x $die_y] \
            -pin_size [list $width 0.4] -force_to_die_boundary -placed_status
        incr index
    }
}

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# West: refill, slots of the north banks above the request, south banks
# below, all within the spine's own height. Pins beside a partition row
# left their wires only the 8 um margin to turn in.
set west {}
for {set slot 0} {$slot < 4} {incr slot} {
    lappend west {*}[bus refill_task_lane [expr {5 * $slot}] [expr {5 * $slot + 4}]]
    lappend west {*}[bus refill_task_data [expr {256 * $slot}] [expr {256 * $slot + 255}]]
}
lappend west refill_req_valid refill_req_ready {*}[bus refill_req_mask 0 31] refill_beat_valid \
    {*}[bus refill_task_valid 0 7] refill_task_last refill_task_ready
for {set slot 4} {$slot < 8} {incr slot} {
    lappend west {*}[bus refill_task_lane [expr {5 * $slot}] [expr {5 * $slot + 4}]]
    lappend west {*}[bus refill_task_data [expr {256 * $slot}] [expr {256 * $slot + 255}]]
}
spread_pins [lreverse $west] west {M4 M6} [expr {$spine_bottom + 2}] [expr {$spine_top - 2}]

# North: the drain pins of each column's two partitions stand over that
# column, the north bank's west of the south bank's, in the partitions' pin
# order, so that each wire drops straight down on M7. The push pins fill
# the gap between the drain pins of columns 1 and 2, over the push
# registers at the spine centre, where the M7 grid is thinned, and over the
# channel between them on M3, M5 and M7.
proc drain_pins {bank} {
    return [list drain_valid\[$bank\] drain_ready\[$bank\] \
                 {*}[bus drain_hit [expr {128 * $bank}] [expr {128 * $bank + 127}]]]
}
for {set column 0} {$column < 4} {incr column} {
    set x [um [[[$block findInst u_bank$column] getBBox] xMin]]
    lassign [north_drain_windows $column $x] north_window south_window
    spread_north_pins [drain_pins $column] {*}$north_window
    spread_north_pins [drain_pins [expr {$column + 4}]] {*}$south_window
}
set push {}
for {set bit 0} {$bit < 256} {incr bit} {
    lappend push push_task\[$bit\] push_task\[[expr {$bit + 256}]\]
}
set push [list {*}[bus push_valid 0 1] {*}[bus push_ready 0 1] {*}$push]
set channel_west [um [[[$block findInst u_bank1] getBBox] xMax]]
set channel_east [um [[[$block findInst u_bank2] getBBox] xMin]]
spread_north_pins $push {*}[north_push_window] [list $channel_west $channel_east]

# East: traversal ports within the spine's height
set east {}
for {set port 0} {$port < 4} {incr port} {
    lappend east trav_valid\[$port\] {*}[bus trav_class [expr {3 * $port}] [expr {3 * $port + 2}]] \
        {*}[bus trav_hit [expr {128 * $port}] [expr {128 * $port + 127}]] trav_credit\[$port\]
}
lappend east {*}[bus trav_stop 0 7]
spread_pins [lreverse $east] east {M4 M6} [expr {$spine_bottom + 2}] [expr {$spine_top - 2}]

# South: clocks on the channel between banks 5 and 6, scan west, ring east
set clock_x [expr {[um [[[$block findInst u_bank6] getBBox] xMin]] - $channel / 2}]
place_pin -pin_name clk      -layer M5 -location [list [on_track M5 $clock_x x] 0] \
    -pin_size {0.024 0.4} -force_to_die_boundary -placed_status
place_pin -pin_name ring_clk -layer M5 -location [list [on_track M5 [expr {$clock_x + 2}] x] 0] \
    -pin_size {0.024 0.4} -force_to_die_boundary -placed_status

# The top's own chains run from and back to the spine centre, so their pins
# stand in the centre channel beside the clocks. Placed 100 um west of the
# channel, a chain end ran 220 um round a partition and missed by 87 ps.
set top_scan [list {*}[bus scan_in 0 4] {*}[bus scan_out 0 4]]
spread_pins $top_scan south {M5 M7} [expr {$clock_x - 4.5}] [expr {$clock_x - 0.5}]
set scan [list scan_en {*}[bus scan_in 5 44] {*}[bus scan_out 5 44]]
spread_pins $scan south {M5 M7} 20 [expr {$clock_x - 10}]
set ring [list rst_n ring_rst_n ring_in_valid {*}[bus ring_in_frame 0 24] ring_out_valid \
    {*}[bus ring_out_frame 0 24]]
spread_pins $ring south {M5 M7} [expr {$clock_x + 10}] [expr {$die_width - 20}]

# ============================================================================
# Taps
# ============================================================================

# No tap in the pin-access strips along the partitions' spine edges
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2.16

# ============================================================================
# Report and save
# ============================================================================

puts [format "die %.3f x %.3f um, spine %.1f um, channel %.3f um" \
    $die_width $die_height $spine $channel]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts [format "%-9s %-9s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

write_db build/rqs/2_floorplan.odb
