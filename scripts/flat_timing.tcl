# ============================================================================
# flat_timing.tcl: one corner of flat rqs timing in OpenSTA
# ============================================================================
# Run by scripts/flat_timing, which sets the FLAT_TIMING_* variables.

proc setting {name default} {
    set key FLAT_TIMING_$name
    if {[info exists ::env($key)] && $::env($key) ne ""} {
        return $::env($key)
    }
    return $default
}

set level  [setting LEVEL rqs]
set corner [setting CORNER SS]
set out    [setting OUT build/checks/flat_timing/$corner/$level]
file mkdir $out

source [file join [file dirname [info script]] sta_common.tcl]
sta::set_thread_count [setting THREADS 4]
suppress_msg 1212

# ============================================================================
# Results
# ============================================================================

set failures {}
set figures  [dict create level $level corner $corner]
set started  [clock seconds]

proc fail {message} {
    lappend ::failures $message
    puts "flat_timing: FAIL: $message"
}

proc figure {key value} {
    dict set ::figures $key $value
    puts [format "  %-28s %s" $key $value]
}

proc finish {} {
    figure runtime_s [expr {[clock seconds] - $::started}]
    set handle [open [file join $::out figures.txt] w]
    dict for {key value} $::figures {
        puts $handle "$key $value"
    }
    foreach message $::failures {
        puts $handle "failure $message"
    }
    puts $handle "status [expr {[llength $::failures] ? "fail" : "pass"}]"
    close $handle
    puts "flat_timing: $::level $::corner [expr {[llength $::failures] ? "FAIL" : "PASS"}]"
    exit [expr {[llength $::failures] ? 1 : 0}]
}

# Runs a script with the tool's messages sent to a log, and returns the
# warnings and errors found there. STA-1010 (clk and ring_clk share no
# period) is expected, since the crossings are bounded by set_max_delay.
proc logged {name script} {
    set log [file join $::out $name.log]
    sta::redirect_file_begin $log
    set code [catch {uplevel 1 $script} result options]
    sta::redirect_file_end
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {$code} {
        return -options $options $result
    }
    set messages {}
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line] && ![regexp {^Warning:? 1010\M} $line]} {
            lappend messages [string trim $line]
        }
    }
    return $messages
}

proc step {name} {
    puts [format "flat_timing: %-12s at %4d s" $name [expr {[clock seconds] - $::started}]]
}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc require_file {label path} {
    if {![file isfile $path]} {
        fail "$label: no file $path"
        finish
    }
}

# ============================================================================
# Inputs
# ============================================================================

set bank_netlist [setting BANK_NETLIST build/qbank/6_final.v]
set bank_spef    [setting BANK_SPEF build/signoff-runs/qbank/parasitics/$corner.spef]
if {$level eq "rqs"} {
    set top_netlist [setting TOP_NETLIST build/rqs/6_final.v]
    set top_spef    [setting TOP_SPEF build/signoff-runs/rqs/parasitics/$corner.spef]
    set sdc         [setting SDC constraints/rqs_func.sdc]
    set reference   [setting REFERENCE build/checks/flat_timing/$corner/qbank/endpoints.txt]
    set design      rqs
} elseif {$level eq "qbank"} {
    set sdc    [setting SDC constraints/qbank_func.sdc]
    set design qbank
} else {
    fail "level $level is neither rqs nor qbank"
    finish
}
if {$corner ni {SS TT FF}} {
    fail "corner $corner is none of SS, TT and FF"
    finish
}

if {[catch {

# ============================================================================
# Timing views
# ============================================================================

# The partitions are read from their netlists, so qbank has no Liberty view
# here. The register file has one typical view, derated below.
set libraries [cell_libraries $corner]
if {$level eq "rqs"} {
    lappend libraries views/tdsensor_[string tolower $corner].lib
}

step liberty
foreach library $libraries {
    require_file liberty $library
}
set messages [logged liberty {
    foreach library $libraries {
        read_liberty $library
    }
}]
foreach message $messages {
    if {[string match Error* $message]} {
        fail "liberty: $message"
    }
}

# ============================================================================
# Netlists
# ============================================================================

step netlists
require_file netlist $bank_netlist
if {$level eq "rqs"} {
    require_file netlist $top_netlist
}
set messages [logged link {
    read_verilog $bank_netlist
    if {$level eq "rqs"} {
        read_verilog $top_netlist
    }
    link_design $design
}]
if {[llength $messages]} {
    fail "link: [llength $messages] messages, first: [lindex $messages 0]"
}

set leaves 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    incr leaves
    if {[get_property $instance liberty_cell] in {"" NULL}} {
        lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
    }
}
figure instances $leaves
if {[llength $unlinked]} {
    fail "[llength $unlinked] instances without a Liberty cell, first: [join [lrange $unlinked 0 4] {, }]"
}

set banks {}
if {$level eq "rqs"} {
    for {set bank 0} {$bank < 8} {incr bank} {
        set instance [get_cells -quiet u_bank$bank]
        if {$instance eq "" || ![get_property $instance is_hierarchical]
            || [get_property $instance ref_name] ne "qbank"} {
            fail "u_bank$bank is not an instance of the qbank netlist"
        } else {
            lappend banks $bank
        }
    }
    set sensor [get_cells -quiet u_sensor]
    if {$sensor eq "" || [get_property $sensor ref_name] ne "tdsensor"} {
        fail "u_sensor is not an instance of tdsensor"
    }
    if {[llength [get_lib_cells -quiet */qbank]]} {
        fail "a Liberty view of qbank is loaded"
    }
}

# ============================================================================
# Parasitics
# ============================================================================

# The top's SPEF goes first. A partition's SPEF read with -path then joins
# each boundary net at the partition pin; read before the top's, that side
# of the net would be replaced.
proc read_parasitics {label path args} {
    if {![file isfile $path]} {
        fail "$label parasitics: no file $path"
        return
    }
    if {[catch {logged spef_$label [list read_spef {*}$args $path]} messages]} {
        fail "$label parasitics: $messages"
        return
    }
    if {[llength $messages]} {
        fail "$label parasitics: [llength $messages] messages reading $path, first: [lindex $messages 0]"
    }
}

step parasitics
if {$level eq "rqs"} {
    read_parasitics top $top_spef
    foreach bank $banks {
        read_parasitics u_bank$bank $bank_spef -path u_bank$bank
    }
} else {
    read_parasitics qbank $bank_spef
}

# Every driver of a net with a load must have its whole net annotated
if {[catch {unannotated_drivers $level} missing]} {
    fail $missing
    set missing [dict create]
}
set unannotated 0
dict for {key names} $missing {
    lassign $key copy section
    incr unannotated [llength $names]
    fail "$copy: [llength $names] $section drivers, first: [join [lrange $names 0 2] {, }]"
}
figure drivers_not_annotated $unannotated

# ============================================================================
# Constraints
# ============================================================================

# The SDC measures its port budgets on the propagated tree, so it is read
# once the netlists and parasitics are in.
step constraints
require_file constraints $sdc
set ::clock_tree_built 1
set messages [logged sdc {read_sdc $sdc}]
if {[llength $messages]} {
    fail "sdc: [llength $messages] messages, first: [lindex $messages 0]"
}

# The register files inside the partitions have one typical view. The top's
# SDC cannot name them, so their 10% derate comes from the partition's SDC.
if {$level eq "rqs"} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -cell_check -late  1.10 [get_lib_cells */fakeregfile_128x64]
}

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        set_propagated_clock $clock
    }
}

sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked [string trim [sta::redirect_string_end]]
if {$unclocked ne ""} {
    fail "registers without a clock: [join [lrange [split $unclocked \n] 0 4] {, }]"
}

# ============================================================================
# Worst slack by clock
# ============================================================================

step slack
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {abs($worst) > 1e-3} {
        fail "no $check path at all"
        figure ${check}_wns_ps none
    } else {
        figure ${check}_wns_ps [ps $worst]
    }
    figure ${check}_tns_ps [ps [sta::total_negative_slack_cmd $side]]
    if {$worst < 0} {
        fail "$check slack [ps $worst] ps"
    }

    if {$level ne "rqs"} continue
    foreach group {clk ring_clk} {
        set ends [find_timing_paths -path_group $group -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            fail "no $check path captured by $group"
            figure ${check}_wns_${group}_ps none
            figure ${check}_tns_${group}_ps none
            continue
        }
        figure ${check}_wns_${group}_ps [ps [[lindex $ends 0] slack]]
        set total 0.0
        foreach end [find_timing_paths -path_group $group -path_delay $side \
                         -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
            set total [expr {$total + min(0.0, [$end slack])}]
        }
        figure ${check}_tns_${group}_ps [ps $total]
    }
}

set report [file join $out timing.rpt]
set handle [open $report w]
puts $handle "Flat timing of $design at $corner: worst 20 setup and hold paths of each group"
close $handle
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

# ============================================================================
# Paths by partition
# ============================================================================

step classes

# Register clock pins by owner: a partition copy's number, or top
set launches [dict create]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {$level eq "rqs" && [regexp {^u_bank([0-7])/} $name -> bank]} {
        dict lappend launches $bank $pin
    } else {
        dict lappend launches top $pin
    }
}
figure register_clock_pins [llength [all_registers -clock_pins]]

proc owner {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    if {$::level eq "rqs" && [regexp {^u_bank([0-7])/} [get_full_name $pin] -> bank]} {
        return $bank
    }
    return top
}

# Class of a path from its start and end owners
proc path_class {start end} {
    if {$start eq "port" || $end eq "port"} {
        return port
    }
    if {$::level eq "qbank"} {
        return inside
    }
    if {$start eq "top"} {
        return [expr {$end eq "top" ? "top" : "into"}]
    }
    if {$end eq "top"} {
        return out
    }
    return [expr {$start eq $end ? "inside" : "across"}]
}

set classes  {inside into out across top}
set worst    [dict create]
set internal [dict create]
dict for {start pins} $launches {
    foreach side {max min} {
        foreach end [find_timing_paths -from $pins -path_delay $side \
                         -group_path_count 10000000 -endpoint_path_count 1] {
            set endpoint [get_property $end endpoint]
            set class [path_class $start [owner $endpoint]]
            if {$class eq "port"} continue
            set slack [$end slack]
            if {![dict exists $worst $class,$side] || $slack < [lindex [dict get $worst $class,$side] 0]} {
                dict set worst $class,$side [list $slack [get_property $end startpoint] $endpoint]
            }
            if {$class eq "inside" && $side eq "min"} {
                set name [get_full_name $endpoint]
                regsub {^u_bank[0-7]/} $name {} name
                if {![dict exists $internal $start $name] || $slack < [dict get $internal $start $name]} {
                    dict set internal $start $name $slack
                }
            }
        }
    }
}

set handle [open $report a]
puts $handle "\nWorst path of each class (inside one partition, into or out of a partition from or to a top register, across partitions, top only)"
close $handle
foreach class $classes {
    foreach {check side} {setup max hold min} {
        if {![dict exists $worst $class,$side]} {
            figure ${check}_${class}_ps none
            continue
        }
        lassign [dict get $worst $class,$side] slack from to
        figure ${check}_${class}_ps [ps $slack]
        set handle [open $report a]
        puts $handle "\n$class, $check: [ps $slack] ps"
        close $handle
        report_checks -through $from -to $to -path_delay $side \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    }
}
foreach class [expr {$level eq "rqs" ? {inside into out} : {inside}}] {
    if {![dict exists $worst $class,max] || ![dict exists $worst $class,min]} {
        fail "no path of class $class"
    }
}

# ============================================================================
# Hold inside a partition, flat against alone
# ============================================================================

step comparison
if {$level eq "qbank"} {
    set handle [open [file join $out endpoints.txt] w]
    dict for {name slack} [dict get $internal top] {
        puts $handle "$name [ps $slack]"
    }
    close $handle
} else {
    set alone [dict create]
    if {[file isfile $reference]} {
        set handle [open $reference]
        foreach line [split [read $handle] \n] {
            if {[llength $line] == 2} {
                dict set alone {*}$line
            }
        }
        close $handle
    }
    if {![dict size $alone]} {
        fail "no hold slacks of the partition alone in $reference"
    } else {
        set alone_worst [tcl::mathfunc::min {*}[dict values $alone]]
        figure hold_inside_alone_ps $alone_worst
    }

    set compared 0
    set unmatched 0
    set loss ""
    foreach bank $banks {
        if {![dict exists $internal $bank]} continue
        set bank_worst ""
        dict for {name slack} [dict get $internal $bank] {
            set slack [ps $slack]
            if {$bank_worst eq "" || $slack < $bank_worst} {
                set bank_worst $slack
            }
            if {![dict exists $alone $name]} {
                incr unmatched
                continue
            }
            incr compared
            set shift [expr {$slack - [dict get $alone $name]}]
            if {$loss eq "" || $shift < [lindex $loss 0]} {
                set loss [list $shift u_bank$bank/$name $slack [dict get $alone $name]]
            }
        }
        figure hold_inside_u_bank${bank}_ps $bank_worst
    }
    figure endpoints_compared $compared
    figure endpoints_unmatched $unmatched
    if {$compared == 0 || $loss eq ""} {
        fail "no partition endpoint matched the partition alone"
        figure hold_endpoint_loss_ps none
    } else {
        figure hold_endpoint_loss_ps [format %.1f [lindex $loss 0]]
        figure hold_endpoint_loss_pin [lindex $loss 1]
        figure hold_endpoint_loss_flat_ps [lindex $loss 2]
        figure hold_endpoint_loss_alone_ps [lindex $loss 3]
        if {[dict exists $worst inside,min] && [dict size $alone]} {
            figure hold_inside_shift_ps [format %.1f [expr {[ps [lindex [dict get $worst inside,min] 0]] - $alone_worst}]]
        }
    }
}

} error]} {
    fail "session error: $error"
}

finish
