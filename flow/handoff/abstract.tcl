# ============================================================================
# abstract.tcl: LEF abstract of the routed rqs top
# ============================================================================

set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "build/rqs/6_final.odb"}]
set out      [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "build/handoff"}]
read_db $database

# Every layer that holds a shape, M1 to M9, is closed over the whole
# outline with the pins inside, as in the partition's abstract.
file mkdir $out/work $out/lef
write_abstract_lef -bloat_occupied_layers $out/work/rqs.lef

set stream [open $out/work/rqs.lef]
set text   [read $stream]
close $stream

set stream [open $out/lef/rqs.lef w]
puts $stream "# Written by flow/handoff/abstract.tcl from $database"
puts -nonewline $stream $text
close $stream

file delete $out/work/rqs.lef
