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

puts "placed check: $failures failed"
exit [expr {$failures > 0}]
