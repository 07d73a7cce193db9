# ============================================================================
# congestion.tcl: global route of the placed top and spine cut counts
# ============================================================================

source flow/rqs/setup.tcl
read_db build/rqs/4_place.odb
design_settings

set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# M1 holds the cell pins and rails, and M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7
# The router writes its report only where routing cells overflow, so an
# empty one stands for none
file mkdir build/rqs/reports
file delete build/rqs/reports/5_congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file build/rqs/reports/5_congestion.rpt
if {![file exists build/rqs/reports/5_congestion.rpt]} {
    close [open build/rqs/reports/5_congestion.rpt w]
}

# ============================================================================
# Spine cuts
# ============================================================================

# Wires crossing a vertical line through the spine, counted from the route
# guides on the horizontal layers, against those layers' tracks over the
# spine's height. The cuts are the two named in the floorplan's wiring
# budget: just east of banks 0 and 4, and over the sensor.
set bank0  [[$block findInst u_bank0] getBBox]
set bank4  [[$block findInst u_bank4] getBBox]
set sensor [[$block findInst u_sensor] getBBox]
set spine_bottom [$bank4 yMax]
set spine_top    [$bank0 yMin]
set cuts [dict create \
    east_of_bank0 [expr {[$bank0 xMax] + [ord::microns_to_dbu 2]}] \
    over_sensor   [expr {([$sensor xMin] + [$sensor xMax]) / 2}]]

set report [open build/rqs/reports/5_spine_cuts.rpt w]
dict for {cut_name x} $cuts {
    set crossings [dict create M2 0 M4 0 M6 0]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {![dict exists $crossings $layer]} continue
            set box [$guide getBox]
            if {[$box xMin] <= $x && [$box xMax] > $x &&
                [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
                dict incr crossings $layer
            }
        }
    }
    set tracks 0
    set wires  0
    dict for {layer count} $crossings {
        set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
        incr tracks [expr {($spine_top - $spine_bottom) / $pitch}]
        incr wires $count
    }
    set line [format "%-14s x %7.2f um: %5d wires on %5d tracks (%4.1f%%), %s" $cut_name [um $x] \
        $wires $tracks [expr {100.0 * $wires / $tracks}] $crossings]
    puts $line
    puts $report $line
}
close $report
