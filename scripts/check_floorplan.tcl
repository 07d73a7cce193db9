# ============================================================================
# check_floorplan.tcl: floorplan and flow settings against the targets
# ============================================================================
# Run by openroad with LEVEL (qbank or rqs), ODB and STAGE (floorplan, place
# or route) in the environment. FAULT names a damage to apply before checking,
# so that a failing run can be shown; the script then passes only if the
# check fails.

set level $::env(LEVEL)
set stage $::env(STAGE)
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
set passes   0

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc judge {name ok detail} {
    global failures passes
    if {$ok} {
        incr passes
        puts [format "PASS  %-28s %s" $name $detail]
    } else {
        incr failures
        puts [format "FAIL  %-28s %s" $name $detail]
    }
}

# ============================================================================
# Targets
# ============================================================================

# Utilisation counts cells, taps and macros over the core, as sign-off does.
set target(qbank,utilisation)   52.0
set target(qbank,top_layer)     M6
set target(qbank,macros)        6
set target(qbank,pin_channel)   8.0
set target(rqs,top_layer)       M7
set target(rqs,aspect)          1.40
set target(rqs,aspect_margin)   0.05
set target(rqs,channel)         12.0
set target(rqs,sensor_halo)     4.0
set utilisation_margin          1.0

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}

# Faults that change the figures below are applied before they are taken:
# cells_removed drops every tenth standard cell, so the partition's
# utilisation falls short of its target.
if {$fault eq "cells_removed"} {
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_SPACER} && [incr count] % 10 == 0} {
            odb::dbInst_destroy $inst
        }
    }
}

# ============================================================================
# Common figures
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set cell_area  0.0
set macro_area 0.0
set macros     {}
set cells      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Edge of a port: the die side that its first pin box touches
proc port_side {bterm} {
    global die
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == [$die yMin]} { return S }
            if {[$box yMax] == [$die yMax]} { return N }
            if {[$box xMin] == [$die xMin]} { return W }
            if {[$box xMax] == [$die xMax]} { return E }
            return inside
        }
    }
    return none
}

proc port_layer {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [[$box getTechLayer] getName]
        }
    }
    return none
}

proc signal_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend ports $bterm
        }
    }
    return $ports
}

# Highest signal layer that the flow's routing setting allows
proc flow_top_layer {level} {
    set top none
    foreach script [glob -nocomplain flow/$level/*.tcl] {
        set handle [open $script]
        set text [read $handle]
        close $handle
        foreach {match layer} [regexp -all -inline {set_routing_layers\s+-signal\s+M\d-(M\d)} $text] {
            set top $layer
        }
    }
    return $top
}

# ============================================================================
# Faults for the negative test
# ============================================================================

switch -- $fault {
    "" {}
    cells_removed {}
    sensor_strip {}
    sensor_shape {
        # An M4 bar across the middle of the sensor, on no pin's track
        set box [[$block findInst u_sensor] getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        set net [odb::dbNet_create $block fault_shape]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M4] [$box xMin] [expr {$middle - 12}] \
            [$box xMax] [expr {$middle + 12}] STRIPE
    }
    channel_wide {
        # The east partition of each row moves 4 um further east
        foreach name {u_bank3 u_bank7} {
            set inst [$block findInst $name]
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + round(4.0 * $dbu)}] $y
        }
    }
    macro_orient {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                $inst setPlacementStatus PLACED
                $inst setOrient R180
                break
            }
        }
    }
    pin_side {
        set bterm [lindex [signal_ports] 0]
        place_pin -pin_name [$bterm getName] -layer M4 -location [list 0 [expr {[um [[$block getDieArea] yMax]] / 2}]] \
            -pin_size {0.024 0.2} -force_to_die_boundary
    }
    default {
        error "unknown fault $fault"
    }
}

set top_layer $target($level,top_layer)
set top_index [lsearch $layer_order $top_layer]

judge flow/routing_layers [expr {[flow_top_layer $level] eq $top_layer}] \
    "flow routes signals up to [flow_top_layer $level], target $top_layer"

set high_ports {}
foreach bterm [signal_ports] {
    if {[lsearch $layer_order [port_layer $bterm]] > $top_index} {
        lappend high_ports [$bterm getName]
    }
}
judge pins/layers [expr {[llength $high_ports] == 0}] \
    "[llength $high_ports] signal pins above $top_layer"

set unplaced {}
foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$inst getName]
    }
}
if {$stage eq "place"} {
    judge cells/placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] cells unplaced"
}

# ============================================================================
# Partition
# ============================================================================

if {$level eq "qbank"} {
    if {$stage eq "floorplan"} {
        judge utilisation [expr {abs($utilisation - $target(qbank,utilisation)) <= $utilisation_margin}] \
            [format "%.1f%% of the core, target %.1f%%" $utilisation $target(qbank,utilisation)]
    } else {
        judge utilisation 1 [format "%.1f%% of the core after placement (sized at %.1f%%)" \
            $utilisation $target(qbank,utilisation)]
    }

    judge macros/count [expr {[llength $macros] == $target(qbank,macros)}] \
        "[llength $macros] macros, target $target(qbank,macros)"

    # Mirrored pairs on the north edge, pins facing a channel
    set sorted [lsort -command {apply {{a b} {
        expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
    }}} $macros]
    set flush 1
    set orients {}
    foreach inst $sorted {
        if {[[$inst getBBox] yMax] != [$die yMax]} { set flush 0 }
        lappend orients [$inst getOrient]
    }
    judge macros/north_edge $flush "every macro flush with the north edge"
    judge macros/orientation [expr {$orients eq {MY R0 MY R0 MY R0}}] \
        "west to east: $orients, target MY R0 in each pair"

    set narrow {}
    foreach {west east} $sorted {
        set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        if {$channel < $target(qbank,pin_channel)} {
            lappend narrow [format "%.2f" $channel]
        }
    }
    judge macros/pin_channels [expr {[llength $narrow] == 0}] \
        "pin channels narrower than $target(qbank,pin_channel) um: $narrow"

    # Every signal pin on the spine (south) edge, on M3 or M5
    set wrong_side {}
    set wrong_layer {}
    foreach bterm [signal_ports] {
        if {[port_side $bterm] ne "S"} { lappend wrong_side [$bterm getName] }
        if {[port_layer $bterm] ni {M3 M5}} { lappend wrong_layer [$bterm getName] }
    }
    judge pins/side [expr {[llength $wrong_side] == 0}] \
        "[llength $wrong_side] pins off the south edge [lrange $wrong_side 0 4]"
    judge pins/layer [expr {[llength $wrong_layer] == 0}] \
        "[llength $wrong_layer] pins off M3 and M5 [lrange $wrong_layer 0 4]"

    # Group order from west to east
    set order {task_data drain grant hit_ push_}
    set last_x -1
    set in_order 1
    foreach prefix $order {
        set xs {}
        foreach bterm [signal_ports] {
            if {[string match ${prefix}* [$bterm getName]]} {
                set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
                lappend xs [$box xMin]
            }
        }
        if {[llength $xs] == 0} { set in_order 0; continue }
        set xs [lsort -integer $xs]
        if {[lindex $xs 0] < $last_x} { set in_order 0 }
        set last_x [lindex $xs end]
    }
    judge pins/order $in_order "groups west to east: $order"

    set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
    set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
    set middle  [um [expr {([$die xMin] + [$die xMax]) / 2}]]
    judge pins/clock_middle [expr {abs($clock_x - $middle) <= 0.05 * [um [$die dx]]}] \
        [format "clock pin at %.2f um, middle %.2f um" $clock_x $middle]
}

# ============================================================================
# Sensor outline
# ============================================================================

# The pieces of a box that a list of rectangles leaves open, found slab by
# slab between the rectangles' edges in y
proc open_pieces {rects x0 y0 x1 y1} {
    set edges [list $y0 $y1]
    foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        if {$ry0 > $y0 && $ry0 < $y1} { lappend edges $ry0 }
        if {$ry1 > $y0 && $ry1 < $y1} { lappend edges $ry1 }
    }
    set edges [lsort -integer -unique $edges]
    set pieces {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set spans {}
        foreach rect $rects {
            lassign $rect rx0 ry0 rx1 ry1
            if {$ry0 <= $low && $ry1 >= $high && $rx1 > $x0 && $rx0 < $x1} {
                lappend spans [list [expr {max($rx0, $x0)}] [expr {min($rx1, $x1)}]]
            }
        }
        set reach $x0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span sx0 sx1
            if {$sx0 > $reach} { lappend pieces [list $reach $low $sx0 $high] }
            set reach [expr {max($reach, $sx1)}]
        }
        if {$reach < $x1} { lappend pieces [list $reach $low $x1 $high] }
    }
    return $pieces
}

proc inside {piece box} {
    lassign $piece px0 py0 px1 py1
    lassign $box bx0 by0 bx1 by1
    expr {$px0 >= $bx0 && $py0 >= $by0 && $px1 <= $bx1 && $py1 <= $by1}
}

proc overlaps {piece box} {
    lassign $piece px0 py0 px1 py1
    lassign $box bx0 by0 bx1 by1
    expr {$px0 < $bx1 && $px1 > $bx0 && $py0 < $by1 && $py1 > $by0}
}

# The sensor's M4 pins with their access windows, in the master's frame: the
# pin and 72 nm above and below it, the M4 spacing next to wide metal
proc sensor_windows {master} {
    global dbu
    set band [expr {round(0.072 * $dbu)}]
    set windows {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend windows [list [$mterm getName] $pin \
                    [list [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [expr {[$box yMax] + $band}]]]
            }
        }
    }
    return $windows
}

# M1 to M5 obstructed over the outline, with M4 open only in the windows.
# Fault sensor_strip opens M4 over the west 1.1 um, pins and all.
proc sensor_abstract {sensor} {
    global dbu fault
    set master [$sensor getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set windows [sensor_windows $master]

    foreach layer {M1 M2 M3 M4 M5} {
        set obstructions($layer) {}
    }
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {[info exists obstructions($layer)]} {
            lappend obstructions($layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$fault eq "sensor_strip"} {
        set obstructions(M4) [list [list [expr {round(1.1 * $dbu)}] 0 $width $height]]
    }

    set strays {}
    foreach layer {M1 M2 M3 M4 M5} {
        foreach piece [open_pieces $obstructions($layer) 0 0 $width $height] {
            set in_window 0
            if {$layer eq "M4"} {
                foreach window $windows {
                    if {[inside $piece [lindex $window 2]]} { set in_window 1 }
                }
            }
            if {!$in_window} {
                lappend strays "$layer [format {(%.3f %.3f)-(%.3f %.3f)} {*}[lmap v $piece {um $v}]]"
            }
        }
    }
    judge sensor/abstract [expr {[llength $strays] == 0}] \
        "[llength $strays] open pieces of M1 to M5 outside the pin windows [lrange $strays 0 1]"

    set blocked {}
    foreach window $windows {
        foreach rect $obstructions(M4) {
            if {[overlaps [lindex $window 2] $rect]} {
                lappend blocked [lindex $window 0]
                break
            }
        }
    }
    judge sensor/pin_windows [expr {[llength $windows] > 0 && [llength $blocked] == 0}] \
        "[llength $windows] M4 pins, [llength $blocked] with an obstructed window [lrange $blocked 0 3]"
}

# A routed or special shape as {net layer box}, a via by its lower layer
proc shape_entry {net shape block_via} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape $block_via] }
        set layer [[$via getBottomLayer] getName]
    } else {
        set layer [[$shape getTechLayer] getName]
    }
    return [list [$net getName] $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
}

# Every top shape on M1 to M5 inside the outline, vias by their lower layer,
# lies in a pin's window and within the pin's own track
proc sensor_top_shapes {sensor} {
    global block
    set origin [$sensor getLocation]
    lassign $origin ox oy
    set box [$sensor getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set tracks {}
    foreach window [sensor_windows [$sensor getMaster]] {
        lassign [lindex $window 1] px0 py0 px1 py1
        lassign [lindex $window 2] wx0 wy0 wx1 wy1
        lappend tracks [list [expr {$wx0 + $ox}] [expr {$py0 + $oy}] [expr {$wx1 + $ox}] [expr {$py1 + $oy}]]
    }
    set low_layers {M1 M2 M3 M4 M5}

    set shapes {}
    set itr    [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set pshape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $itr begin $wire
            while {[$itr getNextPath $path]} {
                while {[$itr getNextShape $pshape]} {
                    lappend shapes [shape_entry $net [$pshape cget -shape] getVia]
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                lappend shapes [shape_entry $net $sbox getBlockVia]
            }
        }
    }

    set off_track {}
    foreach item $shapes {
        lassign $item name layer rect
        if {![overlaps $rect $outline]} continue
        if {$layer ni $low_layers} continue
        set clipped [list [expr {max([lindex $rect 0], [lindex $outline 0])}] \
                          [expr {max([lindex $rect 1], [lindex $outline 1])}] \
                          [expr {min([lindex $rect 2], [lindex $outline 2])}] \
                          [expr {min([lindex $rect 3], [lindex $outline 3])}]]
        set on_track 0
        if {$layer eq "M4"} {
            foreach track $tracks {
                if {[inside $clipped $track]} { set on_track 1 }
            }
        }
        if {!$on_track} {
            lappend off_track "$name $layer"
        }
    }
    judge sensor/top_shapes [expr {[llength $off_track] == 0}] \
        "[llength $off_track] top shapes on M1 to M5 inside the outline off a pin's track [lrange $off_track 0 3]"
}

# ============================================================================
# Top
# ============================================================================

if {$level eq "rqs"} {
    judge utilisation 1 [format "%.1f%% of the core" $utilisation]

    set aspect [expr {double([$die dx]) / [$die dy]}]
    judge die/aspect [expr {abs($aspect - $target(rqs,aspect)) <= $target(rqs,aspect_margin)}] \
        [format "%.2f : 1 (%.1f x %.1f um), target %.2f" $aspect [um [$die dx]] [um [$die dy]] $target(rqs,aspect)]

    for {set bank 0} {$bank < 8} {incr bank} {
        set bank_inst($bank) [$block findInst u_bank$bank]
    }
    set missing [expr {[lsearch -exact [array get bank_inst] NULL] >= 0}]
    judge banks/present [expr {!$missing}] "u_bank0 to u_bank7"

    set sensor [$block findInst u_sensor]
    judge sensor/present [expr {$sensor ne "NULL"}] "u_sensor"

    if {!$missing && $sensor ne "NULL"} {
        set rows_ok 1
        set orient_ok 1
        for {set bank 0} {$bank < 4} {incr bank} {
            set north [$bank_inst($bank) getBBox]
            set south [$bank_inst([expr {$bank + 4}]) getBBox]
            if {[$north yMin] <= [$south yMax]} { set rows_ok 0 }
            if {$bank > 0} {
                if {[$north xMin] <= [[$bank_inst([expr {$bank - 1}]) getBBox] xMin]} { set rows_ok 0 }
                if {[$south xMin] <= [[$bank_inst([expr {$bank + 3}]) getBBox] xMin]} { set rows_ok 0 }
            }
            if {[$bank_inst($bank) getOrient] ne "R0"} { set orient_ok 0 }
            if {[$bank_inst([expr {$bank + 4}]) getOrient] ne "MX"} { set orient_ok 0 }
        }
        judge banks/rows $rows_ok "banks 0 to 3 north and 4 to 7 south, west to east"
        judge banks/orientation $orient_ok "north row R0, south row MX"

        set wide {}
        foreach row {{0 1 2 3} {4 5 6 7}} {
            foreach west [lrange $row 0 2] east [lrange $row 1 3] {
                set gap [um [expr {[[$bank_inst($east) getBBox] xMin] - [[$bank_inst($west) getBBox] xMax]}]]
                if {$gap > $target(rqs,channel)} {
                    lappend wide [format "u_bank%d-u_bank%d %.1f" $west $east $gap]
                }
            }
        }
        judge channels/width [expr {[llength $wide] == 0}] \
            "channels wider than $target(rqs,channel) um: $wide"

        # Sensor in the spine, within the x span of bank 2
        set box [$sensor getBBox]
        set spine_low  [[$bank_inst(6) getBBox] yMax]
        set spine_high [[$bank_inst(2) getBBox] yMin]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set in_spine [expr {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high \
            && $centre_x >= [[$bank_inst(2) getBBox] xMin] && $centre_x <= [[$bank_inst(2) getBBox] xMax]}]
        judge sensor/place $in_spine "in the spine between u_bank2 and u_bank6"

        set halo [expr {round($target(rqs,sensor_halo) * $dbu)}]
        set intruders {}
        foreach cell $cells {
            set cell_box [$cell getBBox]
            if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo \
                && [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
                lappend intruders [$cell getName]
            }
        }
        judge sensor/keep_out [expr {[llength $intruders] == 0}] \
            "[llength $intruders] cells within $target(rqs,sensor_halo) um [lrange $intruders 0 3]"

        sensor_abstract $sensor
        if {$stage eq "route"} {
            sensor_top_shapes $sensor
        }
    }

    # Pin sides by interface
    set sides {refill_ W push_ N drain_ N trav_ E ring_ S scan_ S clk S rst_n S}
    set wrong {}
    foreach bterm [signal_ports] {
        set name [$bterm getName]
        set want ""
        foreach {prefix side} $sides {
            if {[string match ${prefix}* $name]} {
                set want $side
                break
            }
        }
        if {$want eq ""} {
            lappend wrong "$name:unassigned"
        } elseif {[port_side $bterm] ne $want} {
            lappend wrong "$name:[port_side $bterm]"
        }
    }
    judge pins/side [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge [lrange $wrong 0 4]"
}

# ============================================================================
# Verdict
# ============================================================================

puts "$level $stage floorplan check: $passes passed, $failures failed"
if {$fault ne ""} {
    if {$failures == 0} {
        puts "fault $fault was not detected"
        exit 1
    }
    puts "fault $fault detected, as it must be"
    exit 0
}
exit [expr {$failures > 0}]
