# ============================================================================
# boundary_route.tcl: rqs detailed route after the input buffers
# ============================================================================

set timing_corners {slow fast}
source flow/rqs/setup.tcl
source flow/rqs/stage.tcl
source flow/rqs/extracted.tcl
source flow/rqs/held_wires.tcl
read_db build/rqs/6_boundary_groute.odb
design_settings

set block [ord::get_db_block]
set ::clock_tree_built 1
file mkdir build/rqs/reports

# Every signal net starts from the guides of the boundary stage's global
# route, and the clock nets that it kept keep their wires here too
# (held_wires.tcl). The pass limit is the route stage's.
set_routing_layers -signal M2-M7 -clock M4-M7
set held [hold_wires [clock_nets_to_hold $block [dict create]]]
set_thread_count 14
detailed_route \
    -droute_end_iter 40 \
    -output_drc build/rqs/reports/6_boundary_drc.rpt \
    -drc_report_iter_step 2 \
    -verbose 1
set_thread_count 4
release_wires $held

# Saved before extraction, which rewrites the wires (extracted.tcl)
write_db build/rqs/6_eco.odb

# ============================================================================
# Extracted timing of the result
# ============================================================================

report_extracted_route build/rqs/6_eco_routed.spef "partition input buffers, extracted" \
    build/rqs/reports/6_boundary
