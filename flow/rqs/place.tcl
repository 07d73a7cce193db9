# ============================================================================
# place.tcl: logic regions, placement and repair of the rqs top
# ============================================================================

source flow/rqs/setup.tcl
read_db build/rqs/3_pdn.odb
design_settings
read_sdc constraints/rqs_func.sdc

# Scan enable is left free here, so that its net is buffered and repaired
# like any other. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
proc dbu {microns} { return [ord::microns_to_dbu $microns] }
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Logic regions
# ============================================================================

# Each unit of the top is kept to its stretch of the spine, so that the grant
# and return buses start at the west end, the push broadcast in the middle and
# the hit feeds at the east end. The stretches follow the partitions and the
# sensor, found by name.
proc inst_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [inst_box u_bank4] - - bank4_east spine_bottom
lassign [inst_box u_bank0] - spine_top - -
lassign [inst_box u_bank1] bank1_west - bank1_east -
lassign [inst_box u_bank2] bank2_west - - -
lassign [inst_box u_bank3] bank3_west - - -
lassign [inst_box u_sensor] sensor_west sensor_south - sensor_north
set die_east [um [[$block getDieArea] xMax]]

set spine_low  [expr {$spine_bottom + 2}]
set spine_high [expr {$spine_top - 2}]
set regions [dict create \
    west   [list 1.08 $spine_low $bank1_west $spine_high] \
    centre [list [expr {$bank1_east - 40}] $spine_low [expr {$bank2_west + 20}] $spine_high] \
    east   [list $bank3_west $spine_low [expr {$die_east - 1.08}] $spine_high] \
    sensor [list [expr {$sensor_west - 44}] [expr {$sensor_south - 24}] \
                 [expr {$sensor_west - 4}] [expr {$sensor_north + 24}]]]

# Units by their instance names in the top RTL
set units [dict create \
    u_refill_alloc west   u_refill_delay west   u_refill_out west \
    u_push         centre \
    g_land*        east   u_hit_xbar     east \
    u_sensor_if    sensor u_ring_top     sensor]

dict for {region_name box} $regions {
    lassign $box x1 y1 x2 y2
    set region($region_name) [odb::dbRegion_create $block $region_name]
    $region($region_name) setRegionType INCLUSIVE
    odb::dbBox_create $region($region_name) [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set group($region_name) [odb::dbGroup_create $region($region_name) $region_name]
    set members($region_name) 0
}
foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] /] 0]
    dict for {pattern region_name} $units {
        if {![string match $pattern $unit]} continue
        $group($region_name) addInst $inst
        incr members($region_name)
        break
    }
}
dict for {region_name box} $regions {
    puts [format "region %-7s %s: %d cells" $region_name $box $members($region_name)]
    if {$members($region_name) == 0} {
        odb::dbGroup_destroy $group($region_name)
        odb::dbRegion_destroy $region($region_name)
    }
}

# ============================================================================
# Placement
# ============================================================================

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Timing- and routability-driven modes diverged with the four regions (GPL-0305)
global_placement -density 0.6 -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -sequence "unbuffer,sizeup,swap,buffer,clone,split"

detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

file mkdir build/rqs/reports
estimate_parasitics -placement
set report build/rqs/reports/4_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

report_worst_slack -max -digits 1
report_tns -digits 1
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
