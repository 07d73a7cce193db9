# ============================================================================
# groute.tcl: rqs global route on M2 to M7
# ============================================================================

set timing_corners {slow fast}
source flow/rqs/setup.tcl
source flow/rqs/stage.tcl
read_db build/rqs/5_cts.odb
design_settings

set block [ord::get_db_block]

# The global router blocks the layer above a macro's highest obstruction:
# over the partitions, obstructed up to M6, it counted no M7 track while M7
# was its top layer, and put the north buses on M3 and M5 there instead
# (116,581 overflow on M3 after two passes). With M8 above it, 4 of 9 M7
# tracks remain in each routing cell. M8 is therefore a routing layer here
# with no capacity, so no guide uses it, and the detailed router stops at
# M7, which keeps M8 and M9 for power.
set_routing_layers -signal M2-M8 -clock M4-M7

# The port budgets count from the registers' mean clock arrival, which the
# SDC measures when it is read, so it is read again whenever the parasitics
# change. Read with none, it took the arrival without wire delay.
set ::clock_tree_built 1
proc read_timed_constraints {} {
    read_flow_constraints
    set_propagated_clock [all_clocks]
}
read_timed_constraints

# ============================================================================
# Hold buffers
# ============================================================================

# Hold repair places each new buffer at the driver, so a buffer that delays
# one far register drives the whole wire to it, and the weak hold buffer
# then costs setup. Each buffer whose loads lie together, farther than 20 um
# away, is moved onto them; its delay is unchanged and the original driver
# takes the wire. Moved buffers are legalised by the next detailed placement.
proc place_hold_buffers_at_loads {} {
    set block [ord::get_db_block]
    set reach  [ord::microns_to_dbu 20]
    set spread [ord::microns_to_dbu 20]
    set moved 0

    # A chain of hold buffers moves one stage per pass
    for {set pass 0} {$pass < 6} {incr pass} {
        set moved_now 0
        foreach inst [$block getInsts] {
            if {![string match hold* [$inst getName]]} continue
            set output_net ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
            }
            if {$output_net eq "" || $output_net eq "NULL"} continue

            set xs {}
            set ys {}
            foreach iterm [$output_net getITerms] {
                if {[$iterm isOutputSignal]} continue
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    lassign [[$iterm getInst] getLocation] x y
                }
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$output_net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs] == 0} continue

            set xs [lsort -integer $xs]
            set ys [lsort -integer $ys]
            if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > $spread} continue
            set load_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
            set load_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
            lassign [$inst getLocation] x y
            if {abs($load_x - $x) + abs($load_y - $y) <= $reach} continue

            $inst setLocation $load_x $load_y
            incr moved_now
        }
        incr moved $moved_now
        if {$moved_now == 0} break
    }
    puts "hold buffers moved onto their loads: $moved"
}

# ============================================================================
# Hold buffers onto their loads
# ============================================================================

place_hold_buffers_at_loads
detailed_placement

# ============================================================================
# Repair after the move
# ============================================================================

# A moved buffer leaves its wire to the old driver, often an input buffer
# or the port itself. Without this repair the routed top had 1,701 pins
# over the slew limit, up to 958 ps (rqs-route-3). The margins allow for
# routed wires being longer than the placement estimate.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
report_corner_slack "hold buffer move"
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
repair_timing -setup -skip_last_gasp
report_corner_slack "repair after the move"
detailed_placement

# ============================================================================
# Global route
# ============================================================================

# Resistance-aware layer assignment puts the long nets between the spine
# and the north pins and west partitions on the upper layers. Without it
# they lay on M2 to M4 while M7 was 3.8% used, and setup fell from +2.3 ps
# after the clock tree to -314.9 ps at SS; with it, -61.2 ps, for 48 minutes
# of global routing instead of 27.
# Capacity left after what the router's grid does not see (specification,
# section 8.3): cell pins and their access on M2, and via landings and
# end-of-line spacing at the partitions' pin rows on M3 and M4. Straps and
# partition obstructions are deducted by the router itself.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.00

# Over the partitions the router itself leaves 4 of 9 M7 tracks, far fewer
# than the detailed router loses, so M7 is reduced in the spine alone
set die [$block getDieArea]
set spine_bottom [[[$block findInst u_bank4] getBBox] yMax]
set spine_top    [[[$block findInst u_bank0] getBBox] yMin]
set_global_routing_region_adjustment \
    [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns $spine_bottom] \
          [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $spine_top]] \
    -layer M7 -adjustment 0.15
set_global_routing_layer_adjustment M8 1.00

file mkdir build/rqs/reports
global_route -congestion_iterations 50 -verbose -resistance_aware \
    -congestion_report_file build/rqs/reports/6_congestion.rpt

estimate_parasitics -global_routing
read_timed_constraints
report_corner_slack "global route"
report_clock_skew
report_worst_paths build/rqs/reports/6_groute
report_design_area
puts "cells: [llength [$block getInsts]]"

# No repair follows on the global routes. Each resizer move there reroutes
# its nets by a whole FastRoute pass over the die, and repair_design had not
# passed its first net after 100 minutes; the repairs of the placement and
# clock-tree stages stand.
global_connect
write_db build/rqs/6_groute.odb
write_groute_slack build/rqs/reports/6_groute_slack.txt
