# ============================================================================
# timing_model.tcl: Liberty model of the routed rqs top
# ============================================================================

# One corner a session, since with several loaded the fast model takes the
# slow corner's delays.
set timing_corners [list $::env(HANDOFF_CORNER)]
set corner         [lindex $timing_corners 0]
source flow/rqs/setup.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set database [setting HANDOFF_DB   build/rqs/6_final.odb]
set spef     [setting HANDOFF_SPEF build/rqs/6_final.spef]
set out      [setting HANDOFF_OUT  build/handoff]
read_db $database

# ============================================================================
# Constraints
# ============================================================================

# The functional SDC without the clock ports' driving cell, which
# write_timing_model would count into every arc. The data inputs keep it,
# as in sign-off.
file mkdir $out/work
set source_file [open constraints/rqs_func.sdc]
set text        [read $source_file]
close $source_file

set found [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $text {\1[all_inputs -no_clocks]} text]
if {$found != 1} {
    error "constraints/rqs_func.sdc: expected one set_driving_cell on all inputs, found $found"
}

set view_sdc $out/work/rqs_views_$corner.sdc
set stream   [open $view_sdc w]
puts $stream "# Written by flow/handoff/timing_model.tcl from constraints/rqs_func.sdc"
puts -nonewline $stream $text
close $stream

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# A database from before routing is timed on placement estimates
if {$spef ne ""} {
    read_spef $spef
} else {
    design_settings
    estimate_parasitics -placement
}

# ============================================================================
# Model
# ============================================================================

# The model is written before anything times the design. Written after a
# timing update under the derates, its arcs came out 10 to 12 ps slower,
# partly derated.
write_timing_model -library_name rqs_$corner -cell_name rqs $out/work/rqs_$corner.lib

# The port budgets count from the registers' mean clock arrival, which the
# model's clock tree paths do not give, so the library comment carries it.
set clk_arrival  [format %.1f [mean_clock_arrival clk]]
set ring_arrival [format %.1f [mean_clock_arrival ring_clk]]
set comment      "Written by flow/handoff/timing_model.tcl at the $corner corner. Mean register\
    clock arrival after the pin, clk $clk_arrival ps, ring_clk $ring_arrival ps."

set stream [open $out/work/rqs_$corner.lib]
set text   [read $stream]
close $stream

if {![regsub -line {^([ \t]*comment[ \t]*:[ \t]*)"";$} $text "\\1\"$comment\";" text]} {
    error "rqs_$corner.lib: no empty library comment to fill"
}

file mkdir $out/lib
set stream [open $out/lib/rqs_$corner.lib w]
puts -nonewline $stream $text
close $stream

file delete $out/work/rqs_$corner.lib
