# ============================================================================
# sensor_interface.tcl: paths at the sensor's pins in a sign-off database
# ============================================================================
# Run by scripts/sensor_interface, one session a corner. Reads the sign-off
# run's final database and parasitics under the functional constraints and
# writes one line per sensor pin and check: the worst path that ends at an
# input pin or starts at an output pin, with its slack in ps.

set run      $::env(SENSOR_IF_RUN)
set corner   $::env(SENSOR_IF_CORNER)
set instance $::env(SENSOR_IF_INSTANCE)
set out      $::env(SENSOR_IF_OUT)
set sdc      $::env(SENSOR_IF_SDC)

set role [dict get {SS slow TT typical FF fast} $corner]

# ============================================================================
# Timing views
# ============================================================================

set cell_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $cell_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${release}.lib.gz
    }
    read_liberty $cell_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $cell_dir/fakeregfile_128x64.lib
read_liberty $::env(SENSOR_IF_LIB)
read_liberty $::env(SENSOR_IF_QBANK_VIEWS)/qbank_$role.lib

read_db $run/layout/final.odb

# The sign-off SPEF divides hierarchy with its own character, while the
# flat database's names hold '/'
set spef $run/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        set_propagated_clock $clock
    }
}

# ============================================================================
# Paths at the sensor's pins
# ============================================================================

set stream [open $out w]
foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {[string match */clk $name] || $direction ni {input output}} continue
    foreach side {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -to $pin -path_delay $side]
        } else {
            set paths [find_timing_paths -from $pin -path_delay $side]
        }
        if {[llength $paths] == 0} {
            puts $stream [join [list none $side $direction $name] \t]
            continue
        }
        set path [lindex $paths 0]
        set slack [expr {[sta::time_ui_sta [get_property $path slack]] * 1e12}]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $stream [join [list path $side $direction $name $slack $start $end] \t]
    }
}
puts $stream done
close $stream
