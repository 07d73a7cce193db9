# ============================================================================
# groute_layers.tcl: rqs global routing capacities
# ============================================================================
# Sourced by the global route stage and by the ECO stage's global route.

# Capacity left after what the router's grid does not see (specification,
# section 8.3): cell pins and their access on M2, and via landings and
# end-of-line spacing at the partitions' pin rows on M3 and M4. Straps and
# partition obstructions are deducted by the router itself. Heavier
# reductions (50, 30, 30, 15, 15% and 15% of M7 in the spine alone) left
# 349 overflow after 50 passes (rqs-groute-13), in routing cells that
# straddle a partition's spine edge, and the region adjustment on M7
# raised the layer's reported resource from about 1.6 to 13.9 million, so
# it is not used.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
set_global_routing_layer_adjustment M8 1.00

# ============================================================================
# Partition master seen by the global router
# ============================================================================

# The global router closes more than half of the tracks of the layer just
# above a macro's highest obstruction. Over the partitions, obstructed up
# to M6, it left 3 of 9 M7 tracks in a routing cell, so the drain nets of
# both rows went round the north partitions (rqs-groute-25). For the global
# route alone the partitions take a copy of their master without the M6
# obstruction, and a region adjustment closes M6 over them instead. The
# copy is made from the partition views in use, and every placement
# returns to the true master before the database is written, so the
# detailed router and every later stage see the partition's own abstract.

set groute_master_dir build/rqs/groute_master

# The region adjustment closes only the routing cells wholly inside its
# box, so the cells across a partition's west and east edges kept M6, and
# three push wires jogged on M6 into u_bank2 from such a cell, which the
# detailed router could not mend (rqs-route-12). The box reaches 1.2 um,
# two routing cells, beyond those edges. Its north and south edges stay on
# the partition's, since pins are reached on M6 along the spine edge.
set groute_m6_margin 1.2

proc write_groute_master {} {
    global groute_master_dir
    file mkdir $groute_master_dir

    set source_lef [open $::env(RQS_VIEWS)/qbank.lef]
    set copy_lef   [open $groute_master_dir/qbank_groute.lef w]
    set in_obstruction 0
    set skip_layer 0
    foreach line [split [read $source_lef] \n] {
        if {[regexp {^  OBS} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^  END} $line]} {
            set in_obstruction 0
            set skip_layer 0
        } elseif {$in_obstruction && [regexp {LAYER (\S+) ;} $line -> layer]} {
            set skip_layer [expr {$layer eq "M6"}]
        }
        if {$in_obstruction && $skip_layer} continue
        regsub {^MACRO qbank$} $line {MACRO qbank_groute} line
        regsub {^END qbank$}   $line {END qbank_groute} line
        puts $copy_lef $line
    }
    close $source_lef
    close $copy_lef

    foreach corner $::timing_corners {
        set source_lib [open $::env(RQS_VIEWS)/qbank_$corner.lib]
        set copy_lib   [open $groute_master_dir/qbank_groute_$corner.lib w]
        set text [read $source_lib]
        regsub {library \(qbank_} $text {library (qbank_groute_} text
        regsub {cell \("qbank"\)} $text {cell ("qbank_groute")} text
        puts -nonewline $copy_lib $text
        close $source_lib
        close $copy_lib
    }
}

# Every placement of one master moved to another, the moved ones returned
proc swap_partition_master {from to} {
    set db          [ord::get_db]
    set from_master [$db findMaster $from]
    set to_master   [$db findMaster $to]
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getMaster] ne $from_master} continue
        $inst swapMaster $to_master
        lappend moved $inst
    }
    return $moved
}

# Liberty copies come first, because the timer follows every master swap
proc use_groute_master {} {
    global groute_master_dir groute_m6_margin
    write_groute_master
    foreach corner $::timing_corners {
        read_liberty -corner $corner $groute_master_dir/qbank_groute_$corner.lib
    }
    read_lef -library $groute_master_dir/qbank_groute.lef

    set moved [swap_partition_master qbank qbank_groute]
    foreach inst $moved {
        set box [$inst getBBox]
        set_global_routing_region_adjustment [list \
            [expr {[ord::dbu_to_microns [$box xMin]] - $groute_m6_margin}] \
            [ord::dbu_to_microns [$box yMin]] \
            [expr {[ord::dbu_to_microns [$box xMax]] + $groute_m6_margin}] \
            [ord::dbu_to_microns [$box yMax]]] \
            -layer M6 -adjustment 1.0
    }
    puts "partitions on the global routing master: [llength $moved]"
}

proc restore_partition_master {} {
    set routing_master [[ord::get_db] findMaster qbank_groute]
    set moved [swap_partition_master qbank_groute qbank]
    odb::dbLib_destroy [$routing_master getLib]
    puts "partitions back on their own master: [llength $moved]"
}
