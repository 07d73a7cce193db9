# ============================================================================
# qbank_views.tcl: partition abstract and timing model for one corner
# ============================================================================

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold at the top.
set_thread_count 4
suppress_message STA 1212

set corner $::env(CORNER)
set tag    [dict get {slow SS typical TT fast FF} $corner]
set views  build/rqs/qbank
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_db $::env(QBANK_DB)

foreach flavour {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${release}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The partition's SDC without its driving cells: write_timing_model would
# count the outside driver into every arc, 25 ps that flat timing never sees.
file mkdir $views
set source_file [open constraints/qbank_func.sdc]
set view_sdc    [open $views/qbank_views.sdc w]
foreach line [split [read $source_file] \n] {
    if {[string match "*set_driving_cell*" $line]} continue
    puts $view_sdc $line
}
close $source_file
close $view_sdc
read_sdc $views/qbank_views.sdc

estimate_parasitics -placement
write_timing_model -library_name qbank_$corner -cell_name qbank $views/qbank_$corner.lib

if {$corner eq "slow"} {
    # The partition routes on M1 to M6, so those layers are closed over it
    write_abstract_lef -bloat_occupied_layers $views/qbank.lef
}
