# ============================================================================
# check_handoff.tcl: the unit's views and constraints at one corner
# ============================================================================

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set corner [setting CORNER ""]
if {$corner ni {slow typical fast}} {
    error "CORNER must be slow, typical or fast, not '$corner'"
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
    set path [setting $variable $default]
    if {![file isfile $path]} {
        error "$variable: no file $path"
    }
    return $path
}

# The partition is read the same way, to try the check on its views
set level [setting LEVEL rqs]
set supply_pins {
    rqs   {M9 {VDD POWER VSS GROUND VDD_SNS POWER VSS_SNS GROUND}}
    qbank {M6 {VDD POWER VSS GROUND}}
}
if {![dict exists $supply_pins $level]} {
    error "LEVEL must be rqs or qbank, not '$level'"
}
lassign [dict get $supply_pins $level] supply_layer supplies

set handoff      [setting HANDOFF build/handoff]
set lef_file     [input_file LEF     $handoff/lef/$level.lef]
set liberty_file [input_file LIBERTY $handoff/lib/${level}_$corner.lib]
set netlist_file [input_file NETLIST $handoff/netlist/$level.v]
set sdc_dir      [setting SDC_DIR  $handoff/sdc]
set resolved_dir [setting RESOLVED build/checks/handoff/resolved/work]
set work         [setting WORK     build/checks/handoff]
file mkdir $work

# ============================================================================
# Netlist ports
# ============================================================================

# The header of the module and its port declarations, bit by bit
set stream       [open $netlist_file]
set state        before
set header_names {}
set declared     {}
set unparsed     {}
while {[gets $stream line] >= 0} {
    switch $state {
        before {
            if {[regexp "^module $level \\((.*)\$" $line -> rest]} {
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
    "module $level with [llength $declared] port declarations in $netlist_file"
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

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    error "$lef_file: no macro $level"
}
judge lef/class [expr {[$master getType] eq "BLOCK"}] "macro $level of class [$master getType]"

# Every pin has a shape, and the supplies reach the top layer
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
    set ok [expr {$mterm ne "NULL" && [$mterm getSigType] eq $use && $supply_layer in $pin_layers($name)}]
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

set cells [get_lib_cells -quiet */$level]
if {[llength $cells] != 1} {
    error "$liberty_file: expected one cell $level, found [llength $cells]"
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

# ============================================================================
# Wrapper
# ============================================================================

set wrapper $work/${level}_wrapper_$corner.v
set stream  [open $wrapper w]
puts $stream "// Written by scripts/check_handoff.tcl from $netlist_file"
puts $stream "module ${level}_wrapper ([join [lmap port $declared {lindex $port 0}] {, }]);"
foreach port $declared {
    lassign $port name direction msb lsb
    puts $stream [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $stream "  $level u_$level ([join [lmap port $declared {format .%s(%s) [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $stream "endmodule"
close $stream

# ============================================================================
# Constraint files
# ============================================================================

# Commands of an SDC file as read_sdc splits them, each on one line, and
# without comments
proc sdc_commands {path} {
    set stream   [open $path]
    set commands {}
    set command  ""
    foreach line [split [read $stream] \n] {
        append command $line \n
        if {[string index $line end] eq "\\" || ![info complete $command]} continue
        set command [string trim [regsub -all {\s+} [string map [list \\\n " "] $command] " "]]
        if {$command ne "" && [string index $command 0] ne "#"} {
            lappend commands $command
        }
        set command ""
    }
    close $stream
    if {[string trim $command] ne ""} {
        lappend commands [string trim $command]
    }
    return $commands
}

# Commands that are not plain SDC, such as a source, a variable or a
# procedure of the sign-off tools
set sdc_words {
    set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
    set_case_analysis set_timing_derate set_driving_cell set_input_transition
    set_load set_fanout_load set_max_transition set_max_capacitance set_max_fanout
    set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
    set_operating_conditions set_wire_load_mode set_wire_load_model
    set_input_delay set_output_delay
}
set query_words {get_ports get_clocks all_inputs all_outputs all_clocks current_design}

proc not_plain {commands} {
    global sdc_words query_words
    set found {}
    foreach command $commands {
        set bare    [regsub -all {\{[^\{\}]*\}} $command "{}"]
        set queries [regexp -all -inline {\[\s*[^\s\]]+} $bare]
        set plain   [expr {[lindex [split $bare] 0] in $sdc_words && ![regexp {[;$]} $bare] \
                           && [string first "{*}" $command] < 0}]
        foreach query $queries {
            if {[string trimleft $query "\[ "] ni $query_words} {
                set plain 0
            }
        }
        if {!$plain} {
            lappend found [list [expr {[lindex [split $bare] 0] in $sdc_words}] [string range $command 0 59]]
        }
    }

    # Foreign commands first, such as a source
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# {port kind clock edge side transition} to {delay reference options}, for
# every input and output delay that write_sdc gives
proc port_budgets {commands} {
    set found {}
    foreach command $commands {
        if {![regexp {^set_(input|output)_delay (\S+) (.*) \[get_ports \{(.*)\}\]$} $command \
                  -> kind delay options ports]} continue
        set reference [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $options "" options]
        set clock ""
        regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock
        regsub { ?-clock \[get_clocks \{[^\}]+\}\]} $options "" options
        set edge [expr {[regsub { ?-clock_fall} $options "" options] ? "fall" : "rise"}]
        set sides {min max}
        foreach side {min max} {
            if {[regsub " ?-$side\\M" $options "" options]} {
                set sides $side
            }
        }
        set transitions {rise fall}
        foreach transition {rise fall} {
            if {[regsub " ?-$transition\\M" $options "" options]} {
                set transitions $transition
            }
        }
        regsub -all { ?-add_delay} $options "" options
        foreach port $ports {
            foreach side $sides {
                foreach transition $transitions {
                    dict set found [list $port $kind $clock $edge $side $transition] \
                        [list $delay $reference [string trim $options]]
                }
            }
        }
    }
    return $found
}

# Commands other than budgets, as a count of each
proc other_commands {commands} {
    set found {}
    foreach command $commands {
        if {[lindex [split $command] 0] in {set_input_delay set_output_delay current_design}} continue
        dict incr found $command
    }
    return $found
}

proc count_difference {first second} {
    set missing {}
    dict for {command count} $first {
        set other [expr {[dict exists $second $command] ? [dict get $second $command] : 0}]
        if {$other < $count} {
            lappend missing [string range $command 0 59]
        }
    }
    return $missing
}

set cell_tag [dict get {slow SS typical TT fast FF} $corner]
set kit_lib  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${cell_tag}_nldm_220122.lib.gz

foreach mode {func shift} {
    set name     ${level}_${mode}_$corner
    set sdc_file $sdc_dir/$name.sdc
    set resolved $resolved_dir/$name.resolved.sdc
    foreach path [list $sdc_file $resolved] {
        if {![file isfile $path]} {
            error "no file $path"
        }
    }

    # ========================================================================
    # Text of the file
    # ========================================================================

    set stream [open $sdc_file]
    set head   [read $stream 1024]
    close $stream
    set written "Written by flow/handoff/plain_sdc.tcl from constraints/${level}_$mode.sdc"
    set named   [expr {[string first $written $head] >= 0 && [string first "at the $corner corner" $head] >= 0}]
    judge $mode/header $named "[file tail $sdc_file] names its generator, inputs and corner"

    set commands [sdc_commands $sdc_file]
    set found    [not_plain $commands]
    judge $mode/plain [expr {[llength $commands] > 0 && ![llength $found]}] \
        "[llength $commands] commands, not plain SDC: [some $found]"

    # ========================================================================
    # Plain session
    # ========================================================================

    # OpenSTA with the unit's model and the kit cell that drives its inputs,
    # and no helper. It writes back what it read, and the port slacks. The
    # ports are timed at the model's nominal delays. Its arcs hold the clock
    # insertion, which sign-off derates on the reference register's side as
    # well, so derating the arcs alone would count about 5% of the insertion
    # against every output.
    set read_back $work/$name.read.sdc
    set slacks    $work/$name.slack
    set script    $work/$name.plain.tcl
    set log       $work/$name.plain.log
    file delete -force $read_back $slacks

    set stream [open $script w]
    puts $stream [string map [list @kit $kit_lib @liberty $liberty_file @wrapper $wrapper @top ${level}_wrapper \
                                   @sdc $sdc_file @read_back $read_back @slacks $slacks] {
        read_liberty @kit
        read_liberty @liberty
        read_verilog @wrapper
        link_design @top
        puts "read_sdc begins"
        read_sdc @sdc
        puts "read_sdc ends"
        write_sdc -no_timestamp @read_back
        unset_timing_derate
        set stream [open @slacks w]
        foreach port [get_ports *] {
            puts $stream "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
        }
        puts $stream done
        close $stream
    }]
    close $stream

    set status [catch {exec timeout 900 sta -no_init -no_splash -exit $script >& $log}]
    set stream [open $log]
    set messages {}
    set reading 0
    foreach line [split [read $stream] \n] {
        if {$line eq "read_sdc begins"} {
            set reading 1
        } elseif {$line eq "read_sdc ends"} {
            set reading 0
        } elseif {$reading && [regexp {^(Warning|Error)} $line]} {
            lappend messages $line
        }
    }
    close $stream

    set slack_lines {}
    if {[file isfile $slacks]} {
        set stream [open $slacks]
        set slack_lines [split [string trim [read $stream]] \n]
        close $stream
    }
    set complete [expr {!$status && [file isfile $read_back] && [lindex $slack_lines end] eq "done"}]
    judge $mode/session [expr {$complete && ![llength $messages]}] \
        "[expr {$complete ? "read in sta" : "sta stopped, see $log"}], messages while reading: [some $messages]"
    if {!$complete} continue

    # ========================================================================
    # Budgets against the final database
    # ========================================================================

    # The project's session resolves each budget against a reference register
    # and records each clock's mean arrival. Counted from the clock port, an
    # input's data leaves that much later and an output's is needed that much
    # earlier.
    set stream [open $resolved]
    set arrivals {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^# mean_clock_arrival (\S+) (\S+)$} $line -> clock arrival]} {
            dict set arrivals $clock $arrival
        }
    }
    close $stream

    set resolved_commands [sdc_commands $resolved]
    set expected {}
    set unresolved {}
    dict for {key value} [port_budgets $resolved_commands] {
        lassign $key port kind clock
        lassign $value delay reference options
        if {$reference} {
            if {![dict exists $arrivals $clock] || [dict get $arrivals $clock] <= 0} {
                lappend unresolved $port
                continue
            }
            set delay [expr {$delay + ($kind eq "input" ? 1 : -1) * [dict get $arrivals $clock]}]
        }
        dict set expected $key [list $delay $options]
    }

    set read_budgets [port_budgets [sdc_commands $read_back]]
    set missing   [lmap key [missing_from $expected $read_budgets] {join [lrange $key 0 1]}]
    set extra     [lmap key [missing_from $read_budgets $expected] {join [lrange $key 0 1]}]
    set differing {}
    dict for {key value} $read_budgets {
        if {![dict exists $expected $key]} continue
        lassign $value delay reference options
        lassign [dict get $expected $key] wanted wanted_options
        if {$reference || $options ne $wanted_options || abs($delay - $wanted) > 0.005} {
            lassign $key port kind clock edge side transition
            lappend differing [format "%s %s %s %.4f for %.4f" $port $side $transition $delay $wanted]
        }
    }
    judge $mode/budgets [expr {[dict size $expected] > 0 && ![llength $unresolved] && ![llength $missing] \
                                && ![llength $extra] && ![llength $differing]}] \
        [format "%d budgets, %s; unresolved %s; missing %s; extra %s; differing %s" [dict size $expected] \
             [join [lmap {clock arrival} $arrivals {format "%s from %.1f ps" $clock $arrival}] ", "] \
             [some [lsort -unique $unresolved]] [some [lsort -unique $missing]] [some [lsort -unique $extra]] \
             [some $differing]]

    # Everything else must read back as sign-off had it, apart from commands
    # on objects inside the unit
    set wanted {}
    set inside 0
    dict for {command count} [other_commands $resolved_commands] {
        if {[regexp {\[get_(pins|cells|nets|lib_cells|lib_pins)\M} $command]} {
            incr inside $count
            continue
        }
        dict set wanted $command $count
    }
    set read_others [other_commands [sdc_commands $read_back]]
    set missing     [count_difference $wanted $read_others]
    set extra       [count_difference $read_others $wanted]
    judge $mode/constraints [expr {[dict size $wanted] > 0 && ![llength $missing] && ![llength $extra]}] \
        "[dict size $wanted] other commands, $inside on objects inside the unit left out;\
         missing [some $missing]; extra [some $extra]"

    # ========================================================================
    # Port timing
    # ========================================================================

    # The models are written in functional mode, so shift is read back but
    # not timed. Ports held by case analysis have no paths.
    if {$mode ne "func"} continue

    set held {}
    foreach command $resolved_commands {
        if {[regexp {^set_case_analysis \S+ \[get_ports \{(.*)\}\]$} $command -> ports]} {
            lappend held {*}$ports
        }
    }

    set members {}
    set seen    {}
    foreach key [dict keys $expected] {
        set port [lindex $key 0]
        if {$port in $held || [dict exists $seen $port]} continue
        dict set seen $port 1
        regexp {^([^_\[]+)} $port -> group
        dict lappend members $group $port
    }

    set port_slack {}
    foreach line [lrange $slack_lines 0 end-1] {
        dict set port_slack [lindex $line 0] [lrange $line 1 2]
    }

    # Every budgeted bit needs an arc at both checks and a slack of at least
    # 0. An unconstrained bit reads as a slack beyond any period.
    dict for {group ports} $members {
        foreach {check index} {setup 0 hold 1} {
            set worst      ""
            set worst_port ""
            set untimed    {}
            foreach port $ports {
                set slack [expr {[dict exists $port_slack $port] ? [lindex [dict get $port_slack $port] $index] : ""}]
                if {![string is double -strict $slack] || abs($slack) > 1e6} {
                    lappend untimed $port
                    continue
                }
                if {$worst eq "" || $slack < $worst} {
                    set worst      $slack
                    set worst_port $port
                }
            }
            set ok [expr {![llength $untimed] && $worst ne "" && $worst >= 0}]
            set detail "[llength $ports] bits"
            if {$worst ne ""} {
                append detail [format ", worst %+.1f ps at %s" $worst $worst_port]
            }
            if {[llength $untimed]} {
                append detail ", no arc at [llength $untimed]: [some $untimed]"
            }
            judge $mode/$group/$check $ok $detail
        }
    }
}

puts "hand-off check at $corner: $failures failed"
exit [expr {$failures > 0}]
