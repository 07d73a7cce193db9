# ============================================================================
# check_handoff.tcl: the unit's LEF and Liberty against its port budgets
# ============================================================================

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {slow fast}} {
    error "CORNER must be slow or fast, not '$corner'"
}

set failures 0

proc judge {name ok detail} {
    global failures corner
    puts [format "%s  %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $corner/$name $detail]
    if {!$ok} {
        incr failures
    }
}

# A few names of a list, for a report line
proc some {names} {
    if {![llength $names]} {
        return none
    }
    set shown [join [lrange $names 0 3] ", "]
    return [expr {[llength $names] > 4 ? "$shown and [expr {[llength $names] - 4}] more" : $shown}]
}

# Keys of the first dictionary that the second lacks
proc missing_from {first second} {
    set missing {}
    foreach key [dict keys $first] {
        if {![dict exists $second $key]} {
            lappend missing $key
        }
    }
    return $missing
}

# The hand-off's own files, unless the environment names other copies
proc input_file {variable default} {
    set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
    if {![file isfile $path]} {
        error "$variable: no file $path"
    }
    return $path
}

set lef_file     [input_file LEF     build/handoff/lef/rqs.lef]
set liberty_file [input_file LIBERTY build/handoff/lib/rqs_$corner.lib]
set netlist_file [input_file NETLIST build/handoff/netlist/rqs.v]
set work         [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/checks/handoff"}]
file mkdir $work

# ============================================================================
# Budgets
# ============================================================================

# The functional constraints' figures, in ps and fF. Each budget counts from
# the registers' mean clock arrival, which the Liberty comment gives.
set period            1111
set setup_uncertainty 33
set hold_uncertainty  10
set output_load       4

set budgets {
    refill    444 refill_*
    push      500 push_*
    drain     500 drain_*
    traversal 722 trav_*
}

# Ports outside this check: the clocks, the reset under its maximum delay,
# the ring ports on ring_clk and the scan ports
set other_ports {clk ring_clk rst_n ring_* scan_*}
set supplies    {VDD POWER VSS GROUND VDD_SNS POWER VSS_SNS GROUND}

# ============================================================================
# Netlist ports
# ============================================================================

# The header of module rqs and its port declarations, bit by bit
set stream       [open $netlist_file]
set state        before
set header_names {}
set declared     {}
set unparsed     {}
while {[gets $stream line] >= 0} {
    switch $state {
        before {
            if {[regexp {^module rqs \((.*)$} $line -> rest]} {
                set state header
                set line  $rest
            } else {
                continue
            }
        }
        declarations {
            if {[regexp {^\s*$} $line]} continue
            if {![regexp {^\s*(input|output|inout)\M} $line]} break
            if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$} \
                      $line -> direction msb lsb name]} {
                lappend unparsed [string trim $line]
                continue
            }
            lappend declared [list $name $direction $msb $lsb]
            continue
        }
    }
    # Header names, up to the closing parenthesis
    set closed [regexp {^(.*)\);\s*$} $line -> line]
    foreach name [split $line ,] {
        set name [string trim $name]
        if {$name ne ""} {
            lappend header_names $name
        }
    }
    if {$closed} {
        set state declarations
    }
}
close $stream

judge netlist/module [expr {$state eq "declarations" && [llength $declared] > 0}] \
    "module rqs with [llength $declared] port declarations in $netlist_file"
judge netlist/parsed [expr {[llength $unparsed] == 0}] "unparsed declarations: [some $unparsed]"
judge netlist/header [expr {[lsort $header_names] eq [lsort [lmap port $declared {lindex $port 0}]]}] \
    "[llength $header_names] names in the header"

set netlist_bits {}
foreach port $declared {
    lassign $port name direction msb lsb
    if {$msb eq ""} {
        dict set netlist_bits $name $direction
        continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        dict set netlist_bits "$name\[$bit\]" $direction
    }
}

# ============================================================================
# Physical view
# ============================================================================

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $lef_file

set master [[ord::get_db] findMaster rqs]
if {$master eq "NULL"} {
    error "$lef_file: no macro rqs"
}
judge lef/class [expr {[$master getType] eq "BLOCK"}] "macro rqs of class [$master getType]"

# Every pin has a shape, and the supplies reach M9
set lef_signals {}
set shapeless   {}
foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {![llength $layers]} {
        lappend shapeless [$mterm getName]
    }
    if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set lef_signals [$mterm getName] [$mterm getIoType]
    }
    set pin_layers([$mterm getName]) $layers
}
judge lef/shapes [expr {[llength $shapeless] == 0}] "pins without a shape: [some $shapeless]"

foreach {name use} $supplies {
    set mterm [$master findMTerm $name]
    set ok [expr {$mterm ne "NULL" && [$mterm getSigType] eq $use && "M9" in $pin_layers($name)}]
    judge lef/supply/$name $ok [expr {$mterm eq "NULL" ? "no pin" : "[$mterm getSigType] on [lsort -unique $pin_layers($name)]"}]
}

set missing_in_lef [missing_from $netlist_bits $lef_signals]
set extra_in_lef   [missing_from $lef_signals $netlist_bits]
judge lef/pins [expr {![llength $missing_in_lef] && ![llength $extra_in_lef]}] \
    "[dict size $lef_signals] signal pins, missing [some $missing_in_lef]; extra [some $extra_in_lef]"

# ============================================================================
# Timing view
# ============================================================================

read_liberty $liberty_file

set cells [get_lib_cells -quiet */rqs]
if {[llength $cells] != 1} {
    error "$liberty_file: expected one cell rqs, found [llength $cells]"
}

# Beyond the netlist's ports the Liberty lists only the supplies, which
# write_timing_model gives as inputs without timing.
set liberty_bits {}
foreach pin [get_lib_pins [get_full_name $cells]/*] {
    if {[$pin is_bus]} continue
    dict set liberty_bits [get_name $pin] [get_property $pin direction]
}
set missing_in_lib [missing_from $netlist_bits $liberty_bits]
set extra_in_lib   [missing_from $liberty_bits [dict merge $netlist_bits $supplies]]
judge liberty/pins [expr {![llength $missing_in_lib] && ![llength $extra_in_lib]}] \
    "[dict size $liberty_bits] pins, missing [some $missing_in_lib]; extra [some $extra_in_lib]"

set mismatched {}
dict for {bit direction} $netlist_bits {
    if {[dict exists $liberty_bits $bit] && [dict get $liberty_bits $bit] ne $direction} {
        lappend mismatched "$bit [dict get $liberty_bits $bit]"
    }
}
judge liberty/directions [expr {![llength $mismatched]}] "differing from the netlist: [some $mismatched]"

# Clock reference from the library comment
set stream [open $liberty_file]
set head   [read $stream 4096]
close $stream
if {![regexp -line {^\s*comment\s*:\s*".*\mclk ([0-9]+(?:\.[0-9]+)?) ps\M} $head -> arrival]} {
    error "$liberty_file: the library comment gives no mean clock arrival of clk"
}
judge liberty/clock_arrival [expr {$arrival > 0 && $arrival < $period}] "clk registers' mean arrival $arrival ps"

# ============================================================================
# Wrapper
# ============================================================================

set wrapper $work/rqs_wrapper_$corner.v
set stream  [open $wrapper w]
puts $stream "// Written by scripts/check_handoff.tcl from $netlist_file"
puts $stream "module rqs_wrapper ([join [lmap port $declared {lindex $port 0}] {, }]);"
foreach port $declared {
    lassign $port name direction msb lsb
    puts $stream [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $stream "  rqs u_rqs ([join [lmap port $declared {format .%s(%s) [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $stream "endmodule"
close $stream

read_verilog $wrapper
link_design rqs_wrapper

# ============================================================================
# Port timing
# ============================================================================

# The clock is propagated and reaches the unit's pin at 0 ps, so the
# model's arcs count from the pin as written; under an ideal clock OpenSTA
# takes the model's clock tree paths off them. Each budget then moves by the
# registers' mean arrival. The model leaves out on-chip derates, which the
# chip applies to it.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]
set_load $output_load [all_outputs]

set classified {}
foreach {group budget pattern} $budgets {
    set inputs  [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay -clock clk -max [expr {$budget + $arrival}] $inputs
        set_input_delay -clock clk -min $arrival $inputs
    }
    if {[llength $outputs]} {
        set_output_delay -clock clk -max [expr {$budget - $arrival}] $outputs
        set_output_delay -clock clk -min [expr {-$arrival}] $outputs
    }
    set members($group) [concat $inputs $outputs]
    foreach port $members($group) {
        dict set classified [get_name $port] $group
    }
}

set unclassified {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {[dict exists $classified $name]} continue
    set known 0
    foreach pattern $other_ports {
        if {[string match $pattern $name]} {
            set known 1
        }
    }
    if {!$known} {
        lappend unclassified $name
    }
}
judge ports/classified [expr {![llength $unclassified]}] \
    "[dict size $classified] budgeted bits, unclassified [some $unclassified]"

# Every budgeted bit needs an arc at both checks and a slack of at least 0.
# An unconstrained bit reads as a slack beyond any period.
foreach {group budget pattern} $budgets {
    foreach {check property} {setup slack_max hold slack_min} {
        set worst      ""
        set worst_port ""
        set untimed    {}
        foreach port $members($group) {
            set slack [get_property $port $property]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                lappend untimed [get_name $port]
                continue
            }
            if {$worst eq "" || $slack < $worst} {
                set worst      $slack
                set worst_port [get_name $port]
            }
        }
        set ok [expr {[llength $members($group)] > 0 && ![llength $untimed] && $worst ne "" && $worst >= 0}]
        set detail [format "%d bits against %d ps" [llength $members($group)] $budget]
        if {$worst ne ""} {
            append detail [format ", worst %+.1f ps at %s" $worst $worst_port]
        }
        if {[llength $untimed]} {
            append detail ", no arc at [llength $untimed]: [some $untimed]"
        }
        judge $group/$check $ok $detail
    }
}

puts "hand-off check at $corner: $failures failed"
exit [expr {$failures > 0}]
