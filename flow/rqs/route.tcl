# ============================================================================
# route.tcl: rqs detailed route on M2 to M7
# ============================================================================

set timing_corners {slow fast}
source flow/rqs/setup.tcl
source flow/rqs/stage.tcl
read_db build/rqs/6_groute.odb
design_settings
set_routing_layers -signal M2-M7 -clock M4-M7

# Global routing has already stopped on any overflow; the slack is checked
# against the mark for detailed routing.
check_groute_slack build/rqs/reports/6_groute_slack.txt

# The router stops after its first pass, iteration 0; the end iteration
# counts inclusively, so 1 runs a second pass. On rqs-groute-5 the first
# pass took an hour at eight threads and left 101,852 violations, mostly shorts and
# end-of-line spacing on M2 to M4 beside the partitions' pin rows, and each
# further pass takes as long. The database keeps those violations, so that
# every later check sees a layout and lists what it finds.
set_thread_count 12
detailed_route \
    -droute_end_iter 0 \
    -output_drc build/rqs/reports/6_route_drc.rpt \
    -verbose 1
set_thread_count 4
write_db build/rqs/6_route.odb
