# ============================================================================
# views.tcl: qbank abstract and timing model at one corner
# ============================================================================

# One corner a session: with several loaded, every model takes the slow
# corner's clock-to-output, which hides hold at the top.
set timing_corners [list $::env(QBANK_VIEW_CORNER)]
set corner         [lindex $timing_corners 0]
source flow/common/platform.tcl
read_db build/qbank/6_final.odb
setup_linked_design

# ============================================================================
# Constraints
# ============================================================================

# The functional SDC without its driving cells, which write_timing_model
# would count into every arc
file mkdir build/qbank/views
set source_file [open constraints/qbank_func.sdc]
set view_sdc    [open build/qbank/views/qbank_views_$corner.sdc w]
foreach line [split [read $source_file] \n] {
    if {[string match "*set_driving_cell*" $line]} continue
    puts $view_sdc $line
}
close $source_file
close $view_sdc

set ::clock_tree_built 1
read_sdc build/qbank/views/qbank_views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef build/qbank/6_final.spef

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name qbank_$corner -cell_name qbank build/qbank/views/qbank_$corner.lib

# The partition routes on M1 to M6, so those layers are closed over it
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers build/qbank/views/qbank.lef
}
