# ============================================================================
# setup.tcl: libraries, views and parasitics of the rqs top
# ============================================================================

set_thread_count 4
suppress_message STA 1212
source flow/common/stages.tcl

set platform $::env(FLOW_HOME)/platforms/asap7

# Partition views as chosen by flow.mk: the routed partition's, or the
# placed-partition abstract until those exist
set views [expr {[info exists ::env(RQS_VIEWS)] ? $::env(RQS_VIEWS) : "build/rqs/qbank"}]
puts "qbank views: $views"

# ============================================================================
# Physical views
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef views/tdsensor.lef
read_lef $views/qbank.lef

# ============================================================================
# Timing views
# ============================================================================

# A stage that repairs hold names its corners in timing_corners before
# sourcing this file. Without them, the slow corner alone is loaded. Each
# library is named by the release that the platform uses, since the kit
# ships two releases of some views.
proc read_cell_libraries {corner} {
    set tag    [dict get {slow SS typical TT fast FF} $corner]
    set sensor [dict get {slow ss typical tt fast ff} $corner]
    set lib    $::platform/lib/NLDM
    set scene  [expr {$::corner_scenes ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
        foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty {*}$scene $lib/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${release}.lib.gz
        }
        read_liberty {*}$scene $lib/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty {*}$scene views/tdsensor_$sensor.lib
    read_liberty {*}$scene $::views/qbank_$corner.lib
}

if {![info exists timing_corners]} {
    set corner_scenes 0
    read_cell_libraries slow
} else {
    set corner_scenes 1
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        read_cell_libraries $corner
    }
}

# ============================================================================
# Grid straps shared with the pins
# ============================================================================

# M7 straps of the core grid: a VDD strap centred at the offset from the
# core's west edge, then a VSS strap one spacing further east, every pitch.
# North pins stand clear of them, because over a partition M7 is the only
# vertical layer left.
set m7_strap_width   0.544
set m7_strap_spacing 2.156
set m7_strap_pitch   5.4
set m7_strap_offset  1.2

# North pin windows. The global router leaves 4 of 9 M7 tracks in each
# routing cell over a partition (groute.tcl), about 4.5 a micron between
# the straps, so each column's 260 drain pins spread over most of its
# partition, the north bank's west half and the south bank's east half.
# Columns 1 and 2 leave the push window between them, from 75 um into
# u_bank1 to 17 um into u_bank2, over the push registers, the channel
# between them and the partitions' edges beside it.
set north_drain_span {{2.0 90.0} {2.0 75.0} {17.0 90.0} {2.0 90.0}}

proc north_drain_windows {column bank_x} {
    global north_drain_span
    lassign [lindex $north_drain_span $column] west east
    set middle [expr {($west + $east) / 2}]
    return [list [list [expr {$bank_x + $west}] [expr {$bank_x + $middle}]] \
                 [list [expr {$bank_x + $middle}] [expr {$bank_x + $east}]]]
}

proc north_push_window {} {
    global north_drain_span
    set block [ord::get_db_block]
    set west_bank [ord::dbu_to_microns [[[$block findInst u_bank1] getBBox] xMin]]
    set east_bank [ord::dbu_to_microns [[[$block findInst u_bank2] getBBox] xMin]]
    return [list [expr {$west_bank + [lindex $north_drain_span 1 1]}] \
                 [expr {$east_bank + [lindex $north_drain_span 2 0]}]]
}

# Over the push window every other M7 strap pair stops at the spine's
# edge, which leaves 13.6 free M7 tracks a micron instead of 11.3, and M8
# above carries the current across.
proc m7_strap_kept_north {pair} {
    global m7_strap_offset m7_strap_pitch
    set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
    set x [expr {$core_x + $m7_strap_offset + $pair * $m7_strap_pitch}]
    lassign [north_push_window] west east
    return [expr {$x < $west || $x > $east || $pair % 2 == 0}]
}

# ============================================================================
# Parasitics and cell choice, once a design is loaded
# ============================================================================

proc design_settings {} {
    source $::platform/setRC.tcl

    # The platform leaves M8 and M9 without resistance, which stops grid analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # Clock wires on M5 instead of the platform's pessimistic average
    set_wire_rc -clock -layer M5

    # Cells that the flow must not add
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}
