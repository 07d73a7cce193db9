# ============================================================================
# check_placed.tcl: legal macros, supplies and constraints of a placed block
# ============================================================================
# Run by openroad with ODB and SDC in the environment.

source flow/common/platform.tcl

# Hardened blocks and black boxes need their timing views, or every path
# through them reads as unconstrained. Their slow views serve both corners,
# since only the constraints are judged here.
if {[info exists ::env(EXTRA_LIBS)]} {
    foreach view $::env(EXTRA_LIBS) {
        foreach corner {slow fast} {
            read_liberty -corner $corner $view
        }
    }
}

read_db $::env(ODB)
setup_linked_design

set block    [ord::get_db_block]
set failures 0

proc judge {name ok detail} {
    global failures
    puts [format "%s  %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

# ============================================================================
# Constraints
# ============================================================================

# A constraint that matches nothing only warns in OpenSTA, so the warnings
# are caught and counted.
set unmatched 0
set sdc_log [file join [file dirname $::env(ODB)] check_placed_sdc.log]
sta::redirect_file_begin $sdc_log
read_sdc $::env(SDC)
sta::redirect_file_end
set handle [open $sdc_log]
foreach line [split [read $handle] \n] {
    if {[regexp {not found|matches nothing|no objects} $line]} {
        incr unmatched
        puts "  $line"
    }
}
close $handle
judge sdc/matches [expr {$unmatched == 0}] "$unmatched constraints match nothing"

set setup_log [file join [file dirname $::env(ODB)] check_placed_setup.log]
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
sta::redirect_file_end
set handle [open $setup_log]
set setup_lines [split [string trim [read $handle]] \n]
close $handle

# An endpoint that only a set_max_delay bounds (an asynchronous input's first
# synchroniser stage) counts as constrained, as sign-off counts it.
set findings {}
foreach line $setup_lines {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning:*unconstrained endpoint*" $line]} continue
    set pins [get_pins -quiet $line]
    if {[llength $pins] == 1 && [llength [find_timing_paths -to $pins -path_delay max]] > 0} continue
    lappend findings $line
}
judge sdc/check_setup [expr {[llength $findings] == 0}] \
    [expr {[llength $findings] == 0 ? "no unconstrained endpoint, unclocked register or loop" : [lrange $findings 0 5]}]

# ============================================================================
# Macros
# ============================================================================

set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}
        || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
        || [$box xMin] % $grid || [$box yMin] % $grid} {
        lappend illegal [$inst getName]
    }
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second || [$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend illegal "[$first getName]/[$second getName]"
        }
    }
}
judge macros/legal [expr {[llength $illegal] == 0}] "[llength $macros] macros, illegal: $illegal"

set placement_ok [expr {![catch {check_placement} message]}]
judge cells/legal $placement_ok [expr {$placement_ok ? "check_placement clean" : $message}]

# ============================================================================
# Supplies
# ============================================================================

set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies [$net getName]
    }
}
judge supplies/present [expr {[llength $supplies] >= 2}] "supply nets: $supplies"

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
judge supplies/pins [expr {[llength $floating] == 0}] \
    "[llength $floating] supply pins on no net [lrange $floating 0 3]"

foreach net $supplies {
    set connected [expr {![catch {check_power_grid -net $net} message]}]
    judge grid/$net $connected [expr {$connected ? "every shape and pin connected" : $message}]
}

# ============================================================================
# Register file checks
# ============================================================================

# The register file's typical-only view takes 10% on its setup and hold
# checks as well as on its delays. Each check's margin under the SDC is
# held against the Liberty's own, taken again once the derates are removed.
set regfile_factor 1.10
set regfile_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set regfile_pins [list [$inst getName]/wen_in [$inst getName]/wdata_in\[0\]]
        break
    }
}

proc check_margins {pins} {
    set margins {}
    foreach pin $pins {
        foreach side {min max} {
            set path_end [lindex [find_timing_paths -to [get_pins $pin] -path_delay $side] 0]
            lappend margins [expr {$path_end eq "" ? 0.0 : [$path_end margin]}]
        }
    }
    return $margins
}

if {[llength $regfile_pins]} {
    set derated [check_margins $regfile_pins]
    unset_timing_derate
    set library [check_margins $regfile_pins]
    set first [format "%s hold %.1f ps and setup %.1f ps against %.1f ps and %.1f ps" \
        [lindex $regfile_pins 0] [expr {[lindex $derated 0] * 1e12}] [expr {[lindex $derated 1] * 1e12}] \
        [expr {[lindex $library 0] * 1e12}] [expr {[lindex $library 1] * 1e12}]]
    set wrong {}
    foreach pin $regfile_pins {
        foreach side {hold setup} {
            set with    [lindex $derated 0]
            set without [lindex $library 0]
            set derated [lrange $derated 1 end]
            set library [lrange $library 1 end]
            if {$without <= 0.0 || abs($with / $without - $regfile_factor) > 0.001} {
                lappend wrong [format "%s %s %.1f ps against %.1f ps" $pin $side [expr {$with * 1e12}] \
                    [expr {$without * 1e12}]]
            }
        }
    }
    judge regfile/check_derate [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] == 0 ? "$regfile_factor times the library's, $first" : [lrange $wrong 0 1]}]
} else {
    puts "NONE  regfile/check_derate       no register file in this block"
}

puts "placed check: $failures failed"
exit [expr {$failures > 0}]
