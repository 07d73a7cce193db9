# ============================================================================
# eco_route.tcl: rqs detailed route of the repaired top
# ============================================================================

set timing_corners {slow fast}
source flow/rqs/setup.tcl
source flow/rqs/stage.tcl
source flow/rqs/extracted.tcl
read_db build/rqs/6_eco_groute.odb
design_settings

set block [ord::get_db_block]
set ::clock_tree_built 1
file mkdir build/rqs/reports

# Pins without an access point
#
# The router can still stop with DRT-1231 on a pin whose net kept its
# wires. The make rule then lists those pins and runs this stage again, and
# their nets lose their wires, so that the router connects them from their
# guides.
set access_list build/rqs/eco_access_pins.txt
if {[file exists $access_list]} {
    set stream [open $access_list]
    foreach pin_name [split [string trim [read $stream]] \n] {
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco_route.tcl: no instance for $pin_name"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "routed again for a pin without access point: [$net getName]"
    }
    close $stream
}

# The detailed router stops at M7. The pass limit is the route stage's.
set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count 14
detailed_route \
    -droute_end_iter 40 \
    -output_drc build/rqs/reports/6_eco_drc.rpt \
    -drc_report_iter_step 2 \
    -verbose 1
set_thread_count 4

# Saved before extraction, which rewrites the wires (extracted.tcl)
write_db build/rqs/6_eco.odb

# ============================================================================
# Extracted timing of the result
# ============================================================================

report_extracted_route build/rqs/6_eco_routed.spef "the ECO route, extracted" \
    build/rqs/reports/6_eco
