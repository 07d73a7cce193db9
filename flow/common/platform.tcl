# ============================================================================
# platform.tcl: ASAP7 libraries, corners and wire parasitics
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set threshold_flavours {LVT RVT SLVT}

# ============================================================================
# Physical views
# ============================================================================

# Read only in a session that starts from a netlist; a database holds them.
proc read_physical_views {} {
    global platform_dir
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeregfile_128x64.lef
}

# ============================================================================
# Timing views
# ============================================================================

# Output pins with timing groups in the SIMPLE libraries
suppress_message STA 1212

# The register file ships one typical view, which serves every corner under
# the SDC's 10% derate. A session that writes one corner's views names it
# in timing_corners before sourcing this file.
if {![info exists timing_corners]} {
    set timing_corners {slow fast}
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach flavour $threshold_flavours {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${release}.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# ============================================================================
# Linked design
# ============================================================================

# Cell choice and wire parasitics need a linked design. The dont-use list is
# the one given to synthesis. DFFHQx4 has no scan twin.
proc setup_linked_design {} {
    global platform_dir
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
    source $platform_dir/setRC.tcl
}

# ============================================================================
# Flow constraints
# ============================================================================

# The functional SDC with scan_en left free, so that the shift paths into
# every SI pin are timed at the core clock and get hold repair. Sign-off
# holds scan_en by case analysis in each mode. Fanout is held to 32 in the
# flow alone: a select net of 66 loads, repaired on estimated wires, came
# out of detailed routing with 375 ps of slew against the 320 ps limit.
proc read_flow_constraints {} {
    uplevel #0 {read_sdc constraints/qbank_func.sdc}
    unset_case_analysis [get_ports scan_en]
    set_max_fanout 32 [current_design]
}

source flow/common/stages.tcl
