# ============================================================================
# views.tcl: qbank abstract and timing model at one corner
# ============================================================================

# One corner a session: with several loaded, every model takes the slow
# corner's clock-to-output, which hides hold at the top.
set timing_corners [list $::env(QBANK_VIEW_CORNER)]
set corner         [lindex $timing_corners 0]
source flow/common/platform.tcl
read_db build/qbank/6_final.odb
setup_linked_design

# ============================================================================
# Constraints
# ============================================================================

# The functional SDC without its driving cells, which write_timing_model
# would count into every arc
file mkdir build/qbank/views
set source_file [open constraints/qbank_func.sdc]
set view_sdc    [open build/qbank/views/qbank_views_$corner.sdc w]
foreach line [split [read $source_file] \n] {
    if {[string match "*set_driving_cell*" $line]} continue
    puts $view_sdc $line
}
close $source_file
close $view_sdc

set ::clock_tree_built 1
read_sdc build/qbank/views/qbank_views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef build/qbank/6_final.spef

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name qbank_$corner -cell_name qbank build/qbank/views/qbank_$corner.lib

# The partition routes on M1 to M6, so those layers are closed over it
if {$corner ne "typical"} {
    exit
}
write_abstract_lef -bloat_occupied_layers build/qbank/views/qbank_whole.lef

# ============================================================================
# Supply pins cut at their current entries
# ============================================================================

# The top's IR analysis draws a partition's current from the centre of each
# supply pin shape. The abstract gives every M6 strap as one shape, while in
# the layout the current enters M6 at the strap's V5 vias, so each strap is
# cut midway between its V5 vias into one piece per via.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set entries {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne "M5"} continue
            lassign [$sbox getViaXY] x y
            lappend entries [list $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
}

proc strap_pieces {entries net_name x1 y1 x2 y2} {
    set xs {}
    foreach entry $entries {
        lassign $entry entry_net x y
        if {$entry_net eq $net_name && $y > $y1 && $y < $y2 && $x > $x1 && $x < $x2} {
            lappend xs $x
        }
    }
    set xs [lsort -real -unique $xs]
    set cuts [list $x1]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        lappend cuts [format %.3f [expr {([lindex $xs [expr {$i - 1}]] + [lindex $xs $i]) / 2.0}]]
    }
    lappend cuts $x2
    set pieces {}
    for {set i 1} {$i < [llength $cuts]} {incr i} {
        lappend pieces [list [lindex $cuts [expr {$i - 1}]] $y1 [lindex $cuts $i] $y2]
    }
    return $pieces
}

set whole_lef [open build/qbank/views/qbank_whole.lef]
set cut_lef   [open build/qbank/views/qbank.lef w]
set pin       ""
set layer     ""
set strap_count 0
set piece_count 0
foreach line [split [string trimright [read $whole_lef] \n] \n] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set pin $name
    } elseif {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {[regexp {^\s+LAYER (\S+) ;$} $line -> name]} {
        set layer $name
    }
    set is_strap [regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x1 y1 x2 y2]
    if {!($is_strap && $pin in {VDD VSS} && $layer eq "M6" && $x2 - $x1 > 5.4)} {
        puts $cut_lef $line
        continue
    }
    set pieces [strap_pieces $entries $pin $x1 $y1 $x2 $y2]
    if {[llength $pieces] < 2} {
        error "views: no V5 vias found on the $pin strap at y $y1"
    }
    incr strap_count
    foreach piece $pieces {
        puts $cut_lef "${indent}RECT  [join $piece { }] ;"
        incr piece_count
    }
}
close $whole_lef
close $cut_lef
puts "views: $strap_count M6 supply straps cut into $piece_count pieces"
if {$strap_count == 0} {
    error "views: no M6 supply straps found in the abstract"
}
