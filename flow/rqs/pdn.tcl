# ============================================================================
# pdn.tcl: bump-fed grid and quiet sensor supply of the rqs top
# ============================================================================

source flow/rqs/setup.tcl
read_db build/rqs/2_floorplan.odb
design_settings

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
proc dbu {microns} { return [ord::microns_to_dbu $microns] }
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD     -inst_pattern .*       -pin_pattern {^VDD$}     -power
add_global_connection -net VSS     -inst_pattern .*       -pin_pattern {^VSS$}     -ground
add_global_connection -net VDD_SNS -inst_pattern u_sensor -pin_pattern {^VDD_SNS$} -power
add_global_connection -net VSS_SNS -inst_pattern u_sensor -pin_pattern {^VSS_SNS$} -ground
global_connect

# ============================================================================
# Bump map
# ============================================================================

# The quiet pair is placed first: one column just west of the sensor, where
# its supply pins are, with the two bumps 40 um apart and the sensor centred
# between them. The digital bumps continue that 40 um grid as a checkerboard.
set sensor     [$block findInst u_sensor]
set sensor_box [$sensor getBBox]
set sensor_x   [um [$sensor_box xMin]]
set sensor_cy  [expr {([um [$sensor_box yMin]] + [um [$sensor_box yMax]]) / 2}]

set bump_pitch  40.0
set pad_size    16.0
set quiet_x     [expr {$sensor_x - 2.0}]
set quiet_south [expr {$sensor_cy - $bump_pitch / 2}]
set quiet_north [expr {$sensor_cy + $bump_pitch / 2}]

set die        [$block getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]
set edge_clear [expr {$pad_size / 2 + 1.0}]

set columns {}
for {set x [expr {$quiet_x - $bump_pitch * floor(($quiet_x - $edge_clear) / $bump_pitch)}]} \
    {$x <= $die_width - $edge_clear} {set x [expr {$x + $bump_pitch}]} {
    lappend columns $x
}
set rows {}
for {set y [expr {$quiet_south - $bump_pitch * floor(($quiet_south - $edge_clear) / $bump_pitch)}]} \
    {$y <= $die_height - $edge_clear} {set y [expr {$y + $bump_pitch}]} {
    lappend rows $y
}

# ============================================================================
# Digital grid
# ============================================================================

set core    [$block getCoreArea]
set core_x  [um [$core xMin]]
set core_y  [um [$core yMin]]

# M8 and M9 are a mesh of 2 um straps, VDD and VSS alternating 3 um
# apart, so each net covers a third of both layers (specification, section
# 11.1). A strap of each net lies under every bump's footprint.
set mesh_width   2.0
set mesh_spacing 1.0
set mesh_pitch   6.0
set mesh_offset  2.0

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 5.4 -spacing 2.58  -offset 1.2
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
    -spacing $m7_strap_spacing -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
    -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
    -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 4 -max_columns 4

# Partitions bring their supply up to M6 and are joined from the M7 straps.
# The wider cut pitch keeps V6 clear of the spacing rule that the default breaks.
define_pdn_grid -name banks -macro -cells qbank -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}

# Untrimmed, the M7 straps reach the M5 pieces in the margins beyond the last M8 row
pdngen -skip_trim
puts "pdngen done [clock format [clock seconds] -format %T]"

# M5 and M7 straps run on top of each other, with no M6 strap through the
# spine's bus band, so pdngen finds no crossing to join them. Each pair is
# joined here every 5.4 um by a V5 cut, an M6 landing pad and two V6 cuts
# 0.34 um apart, the V6 pitch that the spacing rule needs.
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set landing_step [dbu 5.4]
foreach net_name {VDD VSS} {
    set m5_boxes {}
    set m7_boxes {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            if {[$box getTechLayer] eq $m5} { lappend m5_boxes [list $wire $box] }
            if {[$box getTechLayer] eq $m7} { lappend m7_boxes $box }
        }
    }
    foreach pair $m5_boxes {
        lassign $pair wire lower
        set x [expr {([$lower xMin] + [$lower xMax]) / 2}]
        foreach upper $m7_boxes {
            if {$x < [$upper xMin] || $x > [$upper xMax]} continue
            set x7 [expr {([$upper xMin] + [$upper xMax]) / 2}]
            set pad_west [expr {min($x, $x7 - [dbu 0.17]) - [dbu 0.1]}]
            set pad_east [expr {max($x, $x7 + [dbu 0.17]) + [dbu 0.1]}]
            set bottom [expr {max([$lower yMin], [$upper yMin]) + [dbu 0.5]}]
            set top    [expr {min([$lower yMax], [$upper yMax]) - [dbu 0.5]}]
            for {set y $bottom} {$y <= $top} {incr y $landing_step} {
                odb::dbSBox_create $wire $m6 $pad_west [expr {$y - [dbu 0.144]}] \
                    $pad_east [expr {$y + [dbu 0.144]}] STRIPE
                odb::dbSBox_create $wire $via56 $x $y STRIPE
                odb::dbSBox_create $wire $via67 [expr {$x7 - [dbu 0.17]}] $y STRIPE
                odb::dbSBox_create $wire $via67 [expr {$x7 + [dbu 0.17]}] $y STRIPE
            }
        }
    }
}

# ============================================================================
# Quiet supply of the sensor
# ============================================================================

# Each quiet rail is a pair of 2 um M9 straps (M9 allows no wider wire) from
# its bump down to a via stack in the sensor's halo, then an M4 bar into the
# sensor's west pin. The digital grid is cut back around all of it.
proc pin_end {inst pin_name} {
    if {[$inst getOrient] ne "R0"} {
        error "pin_end: [$inst getName] must stand unrotated"
    }
    set mterm [[$inst getMaster] findMTerm $pin_name]
    set box   [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set origin [$inst getBBox]
    set x [expr {[$origin xMin] + [$box xMax]}]
    set y [expr {[$origin yMin] + ([$box yMin] + [$box yMax]) / 2}]
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc add_box {wire layer x1 y1 x2 y2} {
    odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2] STRIPE
}

proc add_cuts {wire via_name xs ys} {
    set via [[ord::get_db_tech] findVia $via_name]
    foreach x $xs {
        foreach y $ys {
            odb::dbSBox_create $wire $via [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] STRIPE
        }
    }
}

proc spread {centre half step} {
    set values {}
    for {set value [expr {$centre - $half}]} {$value <= $centre + $half + 1e-6} \
        {set value [expr {$value + $step}]} {
        lappend values [format %.3f $value]
    }
    return $values
}

set quiet_straps [list [expr {$quiet_x - 1.5}] [expr {$quiet_x + 1.5}]]
set quiet_bars   [list [expr {$quiet_x - 1.5}] $quiet_x [expr {$quiet_x + 1.5}]]
set keepouts     {}

foreach {net_name use bump_y} [list VDD_SNS POWER $quiet_north VSS_SNS GROUND $quiet_south] {
    set net [$block findNet $net_name]
    $net setSpecial
    $net setSigType $use
    set wire [odb::dbSWire_create $net ROUTED]
    lassign [pin_end $sensor $net_name] pin_x stack_y

    # M9 straps from the bump footprint to the stack
    set low  [expr {min($bump_y - $pad_size / 2, $stack_y - 1.0)}]
    set high [expr {max($bump_y + $pad_size / 2, $stack_y + 1.0)}]
    foreach x $quiet_straps {
        add_box $wire M9 [expr {$x - 1.0}] $low [expr {$x + 1.0}] $high
        add_cuts $wire VIA89 [spread $x 0.8 0.2] [spread $stack_y 0.8 0.2]
    }

    # Via stack, M8 down to M4, inside the sensor's halo
    add_box $wire M8 [expr {$quiet_x - 2.5}] [expr {$stack_y - 1.0}] [expr {$quiet_x + 2.5}] [expr {$stack_y + 1.0}]
    add_box $wire M6 [expr {$quiet_x - 2.0}] [expr {$stack_y - 0.272}] [expr {$quiet_x + 2.0}] [expr {$stack_y + 0.272}]
    add_box $wire M4 [expr {$quiet_x - 2.0}] [expr {$stack_y - 0.204}] $pin_x [expr {$stack_y + 0.204}]
    foreach x $quiet_bars {
        add_box $wire M7 [expr {$x - 0.272}] [expr {$stack_y - 1.0}] [expr {$x + 0.272}] [expr {$stack_y + 1.0}]
        add_box $wire M5 [expr {$x - 0.252}] [expr {$stack_y - 0.5}] [expr {$x + 0.252}] [expr {$stack_y + 0.5}]
        add_cuts $wire VIA78 [spread $x 0.2 0.2] [spread $stack_y 0.8 0.2]
        add_cuts $wire VIA67 [spread $x 0.2 0.2] [spread $stack_y 0.2 0.2]
        add_cuts $wire VIA56 [spread $x 0.15 0.15] [spread $stack_y 0.2 0.2]
        add_cuts $wire VIA45 [spread $x 0.15 0.15] [spread $stack_y 0.1 0.2]
    }

    # Block pin on the bump footprint
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $use
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    foreach x $quiet_straps {
        odb::dbBox_create $bpin [$tech findLayer M9] [dbu [expr {$x - 1.0}]] [dbu [expr {$bump_y - $pad_size / 2}]] \
            [dbu [expr {$x + 1.0}]] [dbu [expr {$bump_y + $pad_size / 2}]]
    }
    $bpin setPlacementStatus FIRM

    lappend keepouts [list {M5 M6 M7} [expr {$quiet_x - 3.5}] [expr {$stack_y - 2.0}] \
                                      [expr {$quiet_x + 2.0}] [expr {$stack_y + 2.0}]]
    lappend keepouts [list {M8 M9} [expr {$quiet_x - $pad_size / 2 - 1.0}] [expr {$low - 2.0}] \
                                   [expr {$quiet_x + $pad_size / 2 + 1.0}] [expr {$high + 2.0}]]
}

# Push window: every other M7 strap pair stops below the north row's spine
# edge, so that the push wires find their tracks (setup.tcl). A pair stops
# at the bottom of the pin-access strip, where no cell stands, and not at the
# edge: a wire that comes down over the partition on the track of a stopped
# strap must leave that track before the strap's end, and over the partition
# it has no horizontal layer for the jog. With the straps stopped at the
# edge, rqs-route-8 ended with such jogs on M6 shorted to the partition.
set spine_top [[[$block findInst u_bank0] getBBox] yMin]
set strap_stop [expr {[um $spine_top] - 2.16}]
set core_x_dbu [$core xMin]
set thinned 0
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne [$tech findLayer M7]} continue
            if {[$box yMax] <= $spine_top} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set offset_x [expr {$centre - $core_x_dbu - [dbu $m7_strap_offset]}]
            if {$net_name eq "VSS"} {
                set offset_x [expr {$offset_x - [dbu [expr {$m7_strap_spacing + $m7_strap_width}]]}]
            }
            set pair [expr {int(round([um $offset_x] / $m7_strap_pitch))}]
            if {[m7_strap_kept_north $pair]} continue
            lappend keepouts [list {M7} [expr {[um [$box xMin]] - 0.01}] $strap_stop \
                                        [expr {[um [$box xMax]] + 0.01}] [um [$box yMax]]]
            incr thinned
        }
    }
}
puts "M7 straps stopped below the spine edge in the push window: $thinned"

# Under each digital bump's footprint, and 1 um round it, M9 carries only
# the bump's own rail, so the pad can land on nothing else
set bump_sites {}
for {set column 0} {$column < [llength $columns]} {incr column} {
    for {set row 0} {$row < [llength $rows]} {incr row} {
        set x [lindex $columns $column]
        set y [lindex $rows $row]
        if {abs($x - $quiet_x) < 1 && (abs($y - $quiet_north) < 1 || abs($y - $quiet_south) < 1)} {
            set net_name [expr {abs($y - $quiet_north) < 1 ? "VDD_SNS" : "VSS_SNS"}]
        } else {
            set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
            set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
            set reach [expr {$pad_size / 2 + 1.0}]
            lappend keepouts [list {M9} [expr {$x - $reach}] [expr {$y - $reach}] \
                                        [expr {$x + $reach}] [expr {$y + $reach}] $other]
        }
        lappend bump_sites [list $x $y $net_name]
    }
}

# Cut the digital grid back from the keep-outs: vias in one go, and straps
# through one keep only the parts outside it. The parts are checked again,
# since a strap can pass several bump footprints.
set keep_layers_all {}
foreach keepout $keepouts {
    foreach layer_name [lindex $keepout 0] {
        if {$layer_name ni $keep_layers_all} { lappend keep_layers_all $layer_name }
    }
}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        set work [$wire getWires]
        for {set index 0} {$index < [llength $work]} {incr index} {
            set box [lindex $work $index]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer_names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layer_names [list [[$box getTechLayer] getName]]
            }
            set relevant 0
            foreach layer_name $layer_names {
                if {$layer_name in $keep_layers_all} { set relevant 1 }
            }
            if {!$relevant} continue
            foreach keepout $keepouts {
                lassign $keepout keep_layers x1 y1 x2 y2 keep_net
                if {$keep_net ne "" && $keep_net ne $net_name} continue
                set hit 0
                foreach layer_name $layer_names {
                    if {$layer_name in $keep_layers} { set hit 1 }
                }
                if {!$hit} continue
                if {[$box xMax] <= [dbu $x1] || [$box xMin] >= [dbu $x2] ||
                    [$box yMax] <= [dbu $y1] || [$box yMin] >= [dbu $y2]} continue
                if {![$box isVia]} {
                    set layer [$box getTechLayer]
                    if {[$layer getDirection] eq "VERTICAL"} {
                        if {[$box yMin] < [dbu $y1]} {
                            lappend work [odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] \
                                [$box xMax] [dbu $y1] STRIPE]
                        }
                        if {[$box yMax] > [dbu $y2]} {
                            lappend work [odb::dbSBox_create $wire $layer [$box xMin] [dbu $y2] \
                                [$box xMax] [$box yMax] STRIPE]
                        }
                    } else {
                        if {[$box xMin] < [dbu $x1]} {
                            lappend work [odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] \
                                [dbu $x1] [$box yMax] STRIPE]
                        }
                        if {[$box xMax] > [dbu $x2]} {
                            lappend work [odb::dbSBox_create $wire $layer [dbu $x2] [$box yMin] \
                                [$box xMax] [$box yMax] STRIPE]
                        }
                    }
                }
                odb::dbSBox_destroy $box
                break
            }
        }
    }
}

puts "cut-outs done [clock format [clock seconds] -format %T]"

# ============================================================================
# Digital bumps
# ============================================================================

# Checkerboard of VDD and VSS. Each bump is a block pin on the parts of
# its net's M9 straps that lie under its footprint; the straps end 0.1 um
# short of the top row's footprint.
foreach net_name {VDD VSS} {
    set bump_term($net_name) [odb::dbBTerm_create [$block findNet $net_name] $net_name]
    $bump_term($net_name) setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bump_term($net_name) setIoType INOUT
    set m9_straps($net_name) {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne [$tech findLayer M9]} continue
            lappend m9_straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set bump_file [open build/rqs/bumps.txt w]
puts $bump_file "# net x_um y_um straps (M9, $pad_size um footprint)"
foreach site $bump_sites {
    lassign $site x y net_name
    if {$net_name in {VDD_SNS VSS_SNS}} {
        puts $bump_file [format "%-8s %9.3f %9.3f" $net_name $x $y]
        continue
    }
    set pad_x1 [dbu [expr {$x - $pad_size / 2}]]
    set pad_x2 [dbu [expr {$x + $pad_size / 2}]]
    set pad_y1 [dbu [expr {$y - $pad_size / 2}]]
    set pad_y2 [dbu [expr {$y + $pad_size / 2}]]
    set bpin [odb::dbBPin_create $bump_term($net_name)]
    set straps 0
    foreach strap $m9_straps($net_name) {
        lassign $strap x1 y1 x2 y2
        set low  [expr {max($y1, $pad_y1)}]
        set high [expr {min($y2, $pad_y2)}]
        if {$x1 < $pad_x1 || $x2 > $pad_x2 || $high - $low < [dbu [expr {$pad_size - 1}]]} continue
        odb::dbBox_create $bpin [$tech findLayer M9] $x1 $low $x2 $high
        incr straps
    }
    if {$straps == 0} {
        error "no $net_name M9 strap under the bump at $x $y"
    }
    $bpin setPlacementStatus FIRM
    puts $bump_file [format "%-8s %9.3f %9.3f %d" $net_name $x $y $straps]
}
close $bump_file

# ============================================================================
# Checks and save
# ============================================================================

foreach net_name {VDD VSS VDD_SNS VSS_SNS} {
    catch {check_power_grid -net $net_name} result
    puts "check_power_grid $net_name: $result"
}

write_db build/rqs/3_pdn.odb
