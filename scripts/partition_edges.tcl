# ============================================================================
# partition_edges.tcl: edges at the partition inputs in OpenSTA
# ============================================================================
# Run by scripts/partition_edges, which sets the EDGES_* variables.

proc setting {name} {
    if {![info exists ::env(EDGES_$name)] || $::env(EDGES_$name) eq ""} {
        error "EDGES_$name is not set"
    }
    return $::env(EDGES_$name)
}

set session [setting SESSION]
set corner  [setting CORNER]
set out     [setting OUT]
file mkdir $out
source [file join [file dirname [info script]] sta_common.tcl]
sta::set_thread_count [setting THREADS]
suppress_msg 1212

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "partition_edges: FAIL: $message"
}

proc finish {} {
    set handle [open [file join $::out status.txt] w]
    foreach message $::failures {
        puts $handle "failure $message"
    }
    puts $handle "status [expr {[llength $::failures] ? "fail" : "pass"}]"
    close $handle
    exit [expr {[llength $::failures] ? 1 : 0}]
}

proc require_file {path} {
    if {![file isfile $path]} {
        fail "no file $path"
        finish
    }
}

# Warnings and errors of a step, apart from STA-1010 (clk and ring_clk
# share no period)
proc logged {name script} {
    set log [file join $::out $name.log]
    sta::redirect_file_begin $log
    set code [catch {uplevel 1 $script} result options]
    sta::redirect_file_end
    if {$code} {
        return -options $options $result
    }
    set handle [open $log]
    set messages {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^(Warning|Error)} $line] && ![regexp {^Warning:? 1010\M} $line]} {
            lappend messages [string trim $line]
        }
    }
    close $handle
    return $messages
}

proc edge {pin} {
    format %.1f [get_property $pin slew_max]
}

if {[catch {

# ============================================================================
# Libraries and netlists
# ============================================================================

set libraries [cell_libraries $corner]
if {$session ne "budget"} {
    lappend libraries views/tdsensor_[string tolower $corner].lib
}
if {$session eq "pins"} {
    lappend libraries [setting BANK_VIEW]
}
set netlists {}
if {$session ne "pins"} {
    lappend netlists [setting BANK_NETLIST]
}
if {$session ne "budget"} {
    lappend netlists [setting TOP_NETLIST]
}
foreach path [concat $libraries $netlists] {
    require_file $path
}

set messages [logged read {
    foreach library $libraries {
        read_liberty $library
    }
    foreach netlist $netlists {
        read_verilog $netlist
    }
    link_design [expr {$session eq "budget" ? "qbank" : "rqs"}]
}]
if {[llength $messages]} {
    fail "reading: [llength $messages] messages, first: [lindex $messages 0]"
}

# ============================================================================
# Parasitics
# ============================================================================

# The top's SPEF goes first, so that each partition copy's SPEF joins its
# boundary nets at the partition pins
set spefs {}
if {$session ne "budget"} {
    lappend spefs [list [setting TOP_SPEF] {}]
}
if {$session eq "budget"} {
    lappend spefs [list [setting BANK_SPEF] {}]
} elseif {$session eq "flat"} {
    for {set bank 0} {$bank < 8} {incr bank} {
        lappend spefs [list [setting BANK_SPEF] [list -path u_bank$bank]]
    }
}
foreach entry $spefs {
    lassign $entry path options
    require_file $path
    set messages [logged spef [list read_spef {*}$options $path]]
    if {[llength $messages]} {
        fail "parasitics $path: [llength $messages] messages, first: [lindex $messages 0]"
    }
}

if {[catch {unannotated_drivers top} missing]} {
    fail $missing
} else {
    dict for {key names} $missing {
        lassign $key copy section
        fail "$copy: [llength $names] $section drivers, first: [join [lrange $names 0 2] {, }]"
    }
}

# ============================================================================
# Constraints
# ============================================================================

# The budget's driving cell takes an edge at the slew limit at its own
# input, the slowest that the sign-off allows there
set ::clock_tree_built 1
set sdc [setting SDC]
require_file $sdc
set messages [logged sdc {read_sdc $sdc}]
if {[llength $messages]} {
    fail "constraints: [llength $messages] messages, first: [lindex $messages 0]"
}
if {$session eq "budget"} {
    set limit [setting SLEW_LIMIT]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
        -input_transition_rise $limit -input_transition_fall $limit [all_inputs]
}
set_propagated_clock [all_clocks]

# ============================================================================
# Edges
# ============================================================================

# budget: the partition's input ports and their loads
# pins:   the partition pins of the top, timed with the partition's view
# flat:   the partition cells on each input net, in every placement
set handle [open [file join $out edges.txt] w]
if {$session eq "budget"} {
    foreach port [all_inputs] {
        set name [get_full_name $port]
        puts $handle "port $name [edge $port]"
        set net [get_nets -quiet [list $name]]
        if {$net eq ""} {
            fail "input $name has no net"
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            puts $handle "load $name [get_full_name $pin] [edge $pin]"
        }
    }
} else {
    for {set bank 0} {$bank < 8} {incr bank} {
        set instance [get_cells -quiet u_bank$bank]
        if {$instance eq ""} {
            fail "no partition u_bank$bank"
            continue
        }
        foreach pin [get_pins -quiet u_bank$bank/*] {
            if {[get_property $pin direction] ne "input"} continue
            set name [get_full_name $pin]
            regsub {^u_bank[0-7]/} $name {} port
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL}} {
                puts $handle "open $bank $port"
                continue
            }
            if {$session eq "pins"} {
                set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
                set tied [expr {[llength $drivers] == 1 &&
                    [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]}]
                puts $handle "pin $bank $port [edge $pin] [expr {$tied ? "tied" : "driven"}]"
            }
        }
    }
    if {$session eq "flat"} {
        set loads [open [setting LOADS]]
        foreach line [split [read $loads] \n] {
            if {[llength $line] != 2} continue
            lassign $line port load
            for {set bank 0} {$bank < 8} {incr bank} {
                set pin [get_pins -quiet u_bank$bank/$load]
                if {$pin eq ""} {
                    puts $handle "missing $bank $port $load"
                } else {
                    puts $handle "load $bank $port $load [edge $pin]"
                }
            }
        }
        close $loads
    }
}
close $handle

} error]} {
    fail "session error: $error"
}

finish
