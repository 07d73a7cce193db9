# ============================================================================
# abstract.tcl: LEF abstract of the routed rqs top
# ============================================================================

read_db build/rqs/6_final.odb

# Every layer that holds a shape, M1 to M9, is closed over the whole
# outline with the pins inside, as in the partition's abstract.
file mkdir build/handoff/work build/handoff/lef
write_abstract_lef -bloat_occupied_layers build/handoff/work/rqs.lef

set stream [open build/handoff/work/rqs.lef]
set text   [read $stream]
close $stream

set stream [open build/handoff/lef/rqs.lef w]
puts $stream "# Written by flow/handoff/abstract.tcl from build/rqs/6_final.odb"
puts -nonewline $stream $text
close $stream

file delete build/handoff/work/rqs.lef
