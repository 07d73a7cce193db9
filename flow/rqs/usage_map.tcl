# ============================================================================
# usage_map.tcl: global-route track usage of the top in tiles
# ============================================================================

source flow/rqs/setup.tcl
read_db build/rqs/6_groute.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set tile  [ord::microns_to_dbu 10]

# Signal layers and their directions
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    lappend layers $name [string tolower [$layer getDirection]] [$layer getPitch]
}

# ============================================================================
# Free tracks
# ============================================================================

# A layer gives no tracks in a tile whose centre lies over a macro that
# obstructs that layer, such as a partition on M2 to M6.
set die [$block getDieArea]
set columns [expr {([$die xMax] - [$die xMin] + $tile - 1) / $tile}]
set rows    [expr {([$die yMax] - [$die yMin] + $tile - 1) / $tile}]

set blocked [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set obstructed {}
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL"} {
            lappend obstructed [$layer getName]
        }
    }
    dict set blocked [$inst getName] [list [$inst getBBox] [lsort -unique $obstructed]]
}

proc free_layers {x y} {
    global blocked layers
    set free {}
    foreach {name direction pitch} $layers {
        set open 1
        dict for {inst entry} $blocked {
            lassign $entry box obstructed
            if {$name in $obstructed && $x >= [$box xMin] && $x < [$box xMax] &&
                $y >= [$box yMin] && $y < [$box yMax]} {
                set open 0
                break
            }
        }
        if {$open} {
            lappend free $name
        }
    }
    return $free
}

# ============================================================================
# Wires across each tile
# ============================================================================

# A guide on a horizontal layer crosses the vertical centre line of every
# tile that it spans, and one on a vertical layer the horizontal centre
# line. Counting crossings, not lengths, counts the gcell that two guides of
# one net share only once.
set crossings [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[[$guide getLayer] getDirection] eq "HORIZONTAL"} {
            set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / $tile}]
            set first [expr {([$box xMin] - [$die xMin] + $tile / 2) / $tile}]
            set last  [expr {([$box xMax] - [$die xMin] + $tile / 2) / $tile - 1}]
            for {set column $first} {$column <= $last} {incr column} {
                dict incr crossings [list $column $row h]
            }
        } else {
            set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / $tile}]
            set first [expr {([$box yMin] - [$die yMin] + $tile / 2) / $tile}]
            set last  [expr {([$box yMax] - [$die yMin] + $tile / 2) / $tile - 1}]
            for {set row $first} {$row <= $last} {incr row} {
                dict incr crossings [list $column $row v]
            }
        }
    }
}

# ============================================================================
# Usage per tile and direction
# ============================================================================

# Tracks across each centre line, sampled at five points along it, so that
# a tile over a partition's edge counts the free part alone
proc line_tracks {x0 y0 side} {
    global layers tile
    set tracks 0.0
    foreach step {0.1 0.3 0.5 0.7 0.9} {
        if {$side eq "h"} {
            set free [free_layers [expr {$x0 + $tile / 2}] [expr {$y0 + int($step * $tile)}]]
        } else {
            set free [free_layers [expr {$x0 + int($step * $tile)}] [expr {$y0 + $tile / 2}]]
        }
        foreach {name direction pitch} $layers {
            if {$name in $free && [string index $direction 0] eq $side} {
                set tracks [expr {$tracks + $tile / double($pitch) / 5}]
            }
        }
    }
    return $tracks
}

file mkdir build/rqs/reports
set stream [open build/rqs/reports/6_usage.csv w]
puts $stream "x0,y0,x1,y1,horizontal_pct,vertical_pct"
set peak {0 0}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {[$die xMin] + $column * $tile}]
        set y0 [expr {[$die yMin] + $row * $tile}]
        set shares {}
        foreach side {h v} {
            set key [list $column $row $side]
            set wires [expr {[dict exists $crossings $key] ? [dict get $crossings $key] : 0}]
            set tracks [line_tracks $x0 $y0 $side]
            lappend shares [expr {$tracks > 0 ? 100.0 * $wires / $tracks : 0.0}]
        }
        lassign $shares horizontal vertical
        puts $stream [format "%.3f,%.3f,%.3f,%.3f,%.1f,%.1f" \
            [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
            [ord::dbu_to_microns [expr {$x0 + $tile}]] [ord::dbu_to_microns [expr {$y0 + $tile}]] \
            $horizontal $vertical]
        set peak [list [expr {max([lindex $peak 0], $horizontal)}] [expr {max([lindex $peak 1], $vertical)}]]
    }
}
close $stream
puts [format "peak tile usage: horizontal %.1f%%, vertical %.1f%%" {*}$peak]
