# ============================================================================
# eco_parasitics.tcl: extracted parasitics of the routed top for the ECO
# ============================================================================

# Extraction runs in a session of its own, which saves no database:
# extract_parasitics rewrites the wires that it reads. On the clean route
# rqs-route-10 the router's own check found 4 markers in a 40 um square
# before extraction and 43,567 after it (shorts to VDD, minimum area,
# corner spacing). A final database saved after extraction failed routing,
# DRC and LVS at sign-off, and an ECO route started from one ended its first
# pass with 6,178,859 violations (rqs-eco-1).

set timing_corners {slow fast}
source flow/rqs/setup.tcl
source flow/rqs/stage.tcl
source flow/rqs/extracted.tcl
read_db build/rqs/6_route.odb
design_settings

set ::clock_tree_built 1
file mkdir build/rqs/reports

report_extracted_route build/rqs/6_route.spef "detailed route, extracted" \
    build/rqs/reports/6_route
