# ============================================================================
# qbank_budgets.tcl: qbank port budgets as plain SDC
# ============================================================================

# The budgets count from the mean clock arrival at the partition's registers
# at the slow corner. Read on the routed partition, each budget is written
# with the register nearest that mean as its reference pin, so the file needs
# no sign-off helper to be read.
set timing_corners {slow}
source flow/common/platform.tcl
read_db build/qbank/6_final.odb
read_spef build/qbank/6_final.spef

set ::clock_tree_built 1
read_sdc constraints/qbank_func.sdc
set_propagated_clock [all_clocks]

file mkdir build/handoff/work
write_sdc -no_timestamp build/handoff/work/qbank_budgets.sdc

set stream [open build/handoff/work/qbank_budgets.sdc]
set text   [read $stream]
close $stream

file mkdir build/handoff/sdc
set stream [open build/handoff/sdc/qbank_budgets.sdc w]
puts $stream "# Written by flow/handoff/qbank_budgets.tcl from constraints/qbank_func.sdc,"
puts $stream "# with each budget's reference register taken from build/qbank/6_final.odb"
puts $stream "# at the slow corner. Times in ps, loads in fF."
puts -nonewline $stream $text
close $stream

file delete build/handoff/work/qbank_budgets.sdc
