# ============================================================================
# groute.tcl: rqs global route on M2 to M7
# ============================================================================

set timing_corners {slow fast}
source flow/rqs/setup.tcl
source flow/rqs/stage.tcl
read_db build/rqs/5_cts.odb
design_settings

set block [ord::get_db_block]

# The global router closes the layer above a macro's highest obstruction:
# over the partitions, obstructed up to M6, it counted no M7 track while M7
# was its top layer, and put the north buses on M3 and M5 there instead
# (116,581 overflow on M3 after two passes). M8 is therefore a routing
# layer here with no capacity, so no guide uses it, and the detailed router
# stops at M7, which keeps M8 and M9 for power. The global route itself
# runs on a copy of the partition master without its M6 obstruction
# (groute_layers.tcl), which leaves M7 open over the partitions.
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
# Repair on the placement estimate
# ============================================================================

# Hold buffers were once moved from their drivers onto far loads here, to
# spare setup on wires that the late clock at the port registers made
# long. With the clock balanced at those registers the move is not needed:
# without it setup was +5.1 ps after the tree against -1.7 ps with it, and
# repair then added 87 hold buffers instead of 9 (trial on rqs-cts-9).
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
repair_timing -setup -skip_last_gasp
report_corner_slack "repair"
detailed_placement

# ============================================================================
# Global route
# ============================================================================

source flow/rqs/groute_layers.tcl

# Resistance-aware layer assignment puts the long nets between the spine
# and the north pins and west partitions on the upper layers. Without it
# they lay on M2 to M4 while M7 was 3.8% used, and setup fell from +2.3 ps
# after the clock tree to -314.9 ps at SS; with it, -61.2 ps, for 48 minutes
# of global routing instead of 27.
file mkdir build/rqs/reports
use_groute_master
global_route -congestion_iterations 50 -verbose -resistance_aware \
    -congestion_report_file build/rqs/reports/6_congestion.rpt
restore_partition_master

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
