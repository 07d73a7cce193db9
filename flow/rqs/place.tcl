# ============================================================================
# place.tcl: guided placement, repair and legalisation of the rqs top
# ============================================================================

source flow/rqs/setup.tcl
source flow/common/scan.tcl
source flow/rqs/scan_loops.tcl
read_db build/rqs/3_pdn.odb
design_settings
read_sdc constraints/rqs_func.sdc

# Scan enable is left free here, so that its net is buffered and repaired
# like any other. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# Once the chains are stitched the enable reaches every flop's SE pin.
# Sign-off holds it constant in both modes, so those pins stay untimed here
# and the net is buffered for slew and load alone.
set_false_path -from [get_ports scan_en]

set block [ord::get_db_block]
proc dbu {microns} { return [ord::microns_to_dbu $microns] }
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

set_routing_layers -signal M2-M7 -clock M4-M7

proc report_setup {step} {
    estimate_parasitics -placement
    puts "setup after $step:"
    report_worst_slack -max -digits 1
    report_tns -digits 1
}

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Each port buffer is held at its pin during global placement, so that the
# outside driver and load see only the pin's stub. Left free, the buffers
# were drawn towards their logic, and a refill request bit then ran 150 um
# unbuffered from the pin (160 ps at the port).
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    if {![string match {input*} [$buffer getName]] && ![string match {output*} [$buffer getName]]} continue
    place_at_pin $buffer $bterm
    $buffer setPlacementStatus LOCKED
    lappend port_buffers $buffer
}
puts "[llength $port_buffers] port buffers held at their pins"

# An output driven from a register of the top, through at most two
# inverters or buffers, gets that register and those cells beside its port
# buffer too, so the register's weak output drives a stub and the port
# buffer takes the wire off chip. Left in its unit, the trav_stop
# register's SDFHx1 drove 18 fF and missed the 722 ps budget by 41.6 ps
# (rqs-route-3). The refill output stage is left out: it lines the west
# edge by itself.
set port_registers {}
foreach buffer $port_buffers {
    if {![string match {output*} [$buffer getName]]} continue
    set bterm [lindex [[[$buffer findITerm Y] getNet] getBTerms] 0]
    set chain {}
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [llength $chain] < 3} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend chain $inst
        if {![string match INVx* $master] && ![string match BUFx* $master]} break
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
    }
    set register [lindex $chain end]
    if {$register eq "" || ![string match SDFH* [[$register getMaster] getName]]} continue
    if {[string match u_refill_out/* [$register getName]]} continue
    foreach inst $chain {
        place_at_pin $inst $bterm
        $inst setPlacementStatus LOCKED
        lappend port_registers $inst
    }
}
puts "[llength $port_registers] output registers and their inverters held at their pins"

# Each clock port gets a root buffer at its pin, so the weak outside driver
# sees only the stub. Left to repair, the clk net got two wire buffers in
# the channel ahead of the tree, and the port's own edge took 92 ps. The
# root is a cell outside the tree builder's list, which otherwise takes the
# tree as built and skips it (CTS-0105).
set clock_roots {}
foreach clock {clk ring_clk} {
    set bterm [$block findBTerm $clock]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
        -buffer_name clkbuf_port_$clock -net_name ${clock}_root
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set pin    [[lindex [$bterm getBPins] 0] getBBox]
    set master [$buffer getMaster]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}] [$core yMin]
    $buffer setPlacementStatus LOCKED
    lappend clock_roots $buffer
}

# ============================================================================
# Unit stretches
# ============================================================================

# Each unit is held to its stretch of the spine during global placement
# only: the request and output stage at the west end, the push registers and
# reset unit in the middle, the ring and sensor interface west of the
# sensor, the landing FIFOs and crossbar at the east end. Left free, the
# reset unit was pulled apart by its die-wide fanout, and its own counter
# then missed by 295 ps. The stretches are taken from the
# partitions and the sensor, found by name.
proc inst_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [inst_box u_bank4]  - - - spine_bottom
lassign [inst_box u_bank0]  - spine_top - -
lassign [inst_box u_bank1]  bank1_west - bank1_east -
lassign [inst_box u_bank3]  bank3_west - - -
lassign [inst_box u_sensor] sensor_west sensor_south - sensor_north
set core_west [um [$core xMin]]
set core_east [um [$core xMax]]

set spine_low  [expr {$spine_bottom + 2}]
set spine_high [expr {$spine_top - 2}]
set ring_west  [expr {$sensor_west - 30}]
set regions [dict create \
    west   [list $core_west $spine_low $bank1_west $spine_high] \
    centre [list [expr {($bank1_west + $bank1_east) / 2}] $spine_low [expr {$ring_west - 2}] $spine_high] \
    ring   [list $ring_west [expr {$sensor_south - 20}] [expr {$sensor_west - 5}] [expr {$sensor_north + 20}]] \
    east   [list $bank3_west $spine_low $core_east $spine_high]]

set units [dict create \
    u_refill_alloc west   u_refill_delay west   u_refill_out west \
    u_push         centre u_reset        centre \
    u_sensor_if    ring   u_ring_top     ring \
    g_land*        east   u_hit_xbar     east]

dict for {name box} $regions {
    lassign $box x1 y1 x2 y2
    set region($name) [odb::dbRegion_create $block $name]
    $region($name) setRegionType INCLUSIVE
    odb::dbBox_create $region($name) [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set group($name) [odb::dbGroup_create $region($name) $name]
    set members($name) 0
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} continue
    set unit [lindex [split [$inst getName] /] 0]
    dict for {pattern name} $units {
        if {![string match $pattern $unit]} continue
        $group($name) addInst $inst
        incr members($name)
        break
    }
}
dict for {name box} $regions {
    puts [format "stretch %-7s %-40s %6d cells" $name [lmap value $box {format %.1f $value}] $members($name)]
}

# ============================================================================
# Global placement
# ============================================================================

# The spine is set by its wires, so the cells are spread thinly over their
# stretches to leave room for the buses between them.
global_placement -density 0.45 -pad_left 1 -pad_right 1

# The stretches and port buffers are released before repair, so that
# buffers may go wherever their nets need them and legalisation moves cells
# by a few sites only.
dict for {name box} $regions {
    odb::dbGroup_destroy $group($name)
    odb::dbRegion_destroy $region($name)
}
foreach inst [concat $port_buffers $port_registers] {
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Pin-access strips
# ============================================================================

# No top cell within 2.16 um (eight rows) of a
# partition's spine edge, where the router's vias reach the pins. Cells up
# against the edge left M2 shorts and M2 and M4 end-of-line markers along
# every pin row (rqs-route-3). The strips are made after global placement,
# which counts every blockage's area against each unit's small stretch and
# diverged in the ring's; legalisation moves the cells out.
set pin_strip 2.16
for {set bank 0} {$bank < 8} {incr bank} {
    set box [[$block findInst u_bank$bank] getBBox]
    if {$bank < 4} {
        set strip_y1 [expr {[$box yMin] - [dbu $pin_strip]}]
        set strip_y2 [$box yMin]
    } else {
        set strip_y1 [$box yMax]
        set strip_y2 [expr {[$box yMax] + [dbu $pin_strip]}]
    }
    odb::dbBlockage_create $block [$box xMin] $strip_y1 [$box xMax] $strip_y2
}

# ============================================================================
# Scan chains
# ============================================================================

# Every chain leaves from the mouth of the centre channel, where its pins
# are, and comes back to it. Hierarchical names put a slash ahead of each
# synchroniser's first stage.
lassign [inst_box u_bank5] - - bank5_east hub_y
lassign [inst_box u_bank6] bank6_west - - -
scan_stitch_loops {clk {0 1 2 3} ring_clk {4}} build/rqs/scan_chains.txt */stage1* \
    [expr {($bank5_east + $bank6_west) / 2}] $hub_y

# The top's own scan inputs reached no logic before stitching, so they have
# no port buffer yet. Each goes beside its pin, like the other port buffers.
foreach number {0 1 2 3 4} {
    set bterm [$block findBTerm scan_in\[$number\]]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
        -buffer_name input_scan_in_$number -net_name scan_in_buffered_$number
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set pin    [[lindex [$bterm getBPins] 0] getBBox]
    set master [$buffer getMaster]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}] [$core yMin]
    $buffer setPlacementStatus PLACED
}

report_setup "global placement"

# ============================================================================
# Repair
# ============================================================================

# Long wires are buffered even where no pin limit binds: a partition's input
# has no transition limit in its view, and a scan input 250 um away was left
# unbuffered with a 1.9 ns transition. Below 150 um, the limit added 7,300
# buffers for nothing.
# The clock nets are left to the tree builder
set clock_nets {}
foreach buffer $clock_roots {
    lappend clock_nets [get_nets [[[$buffer findITerm Y] getNet] getName]]
}
set_dont_touch $clock_nets
estimate_parasitics -placement
repair_design -max_wire_length 150
report_setup "repair_design"

repair_timing -setup -setup_margin 10 -skip_last_gasp -repair_tns 100 \
    -sequence "unbuffer,sizeup,swap,buffer,clone,split"
report_setup "repair_timing"

# ============================================================================
# Legalisation
# ============================================================================

unset_dont_touch $clock_nets
foreach buffer $clock_roots {
    $buffer setPlacementStatus PLACED
}

# Repair puts its buffers at the drivers of the long push broadcast, and
# legalisation packed them with the push registers into 84% to 105% of the
# rows below the centre channel's mouth, where 96 of the router's last 132
# markers lay (rqs-route-6). Every cell in a 5 um square over 60% full is
# padded by four sites a side, so legalisation spreads it into the rows
# around.
set bin_size [dbu 5.0]
set bin_area [expr {double($bin_size) * $bin_size}]
set bin_cells [dict create]
set bin_fill  [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "LOCKED"} continue
    set box [$inst getBBox]
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin_size}] \
                  [expr {([$box yMin] + [$box yMax]) / 2 / $bin_size}]]
    dict lappend bin_cells $key $inst
    dict incr bin_fill $key [expr {[$master getWidth] * [$master getHeight]}]
}
set padded 0
dict for {key fill} $bin_fill {
    if {$fill < 0.6 * $bin_area} continue
    foreach inst [dict get $bin_cells $key] {
        dpl::set_padding_inst $inst 4 4
        incr padded
    }
}
puts "cells padded in full squares: $padded"
detailed_placement -max_displacement {20 10}
optimize_mirroring
check_placement -verbose

# New port and repair buffers get their supply pins
global_connect

# ============================================================================
# Reports
# ============================================================================

file mkdir build/rqs/reports
estimate_parasitics -placement
set report build/rqs/reports/4_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

report_setup "legalisation"

# As signed off in functional mode, with scan enable held low
set_case_analysis 0 [get_ports scan_en]
report_setup "legalisation, scan_en held low"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > build/rqs/reports/4_place_timing_func.rpt
report_design_area

set vt_count [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        dict incr vt_count $vt
        incr cells
    }
}
dict for {vt count} $vt_count {
    puts [format "vt %-2s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}

write_db build/rqs/4_place.odb
write_def build/rqs/4_place.def
