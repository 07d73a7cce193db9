# ============================================================================
# sta_common.tcl: libraries and annotation shared by the STA checks
# ============================================================================

# Cell libraries of one corner and the register file's typical view, by
# the releases that the platform uses
proc cell_libraries {corner} {
    set cell_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set libraries {}
    foreach flavour {LVT RVT SLVT} {
        foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend libraries $cell_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${release}.lib.gz
        }
        lappend libraries $cell_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    lappend libraries $cell_dir/fakeregfile_128x64.lib
    return $libraries
}

# Drivers of a loaded net without their whole net annotated, keyed by
# {copy section}: a partition copy's instance name or top. The clock tree's
# dummy loads drive no net and are left out.
proc unannotated_drivers {top} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [split [sta::redirect_string_end] \n]

    set missing [dict create]
    set section ""
    set listed 0
    foreach line $annotation {
        if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
            set section [expr {$partial eq "" ? "unannotated" : "partially annotated"}]
            incr listed $count
            continue
        }
        if {$section eq "" || ![regexp {^ (\S.*)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} continue
        set copy [expr {[regexp {^(u_bank[0-7])/} $name -> bank] ? $bank : $top}]
        dict lappend missing [list $copy $section] $name
    }
    if {$listed == 0 && [llength $annotation] < 2} {
        error "no parasitic annotation report"
    }
    return $missing
}
