# ============================================================================
# rqs_shift.sdc: scan shift mode constraints of the rqs top
# ============================================================================
# Times in ps, loads in fF.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The sensor's three views carry the same figures, so it is derated as a
# block with a typical view only. The derate names the instance, which is
# there whether or not its Liberty is loaded.
set_timing_derate -early 0.90 -cell_delay [get_cells u_sensor]
set_timing_derate -late  1.10 -cell_delay [get_cells u_sensor]

# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers and loads outside the unit
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ============================================================================
# clk: functional ports and core scan chains
# ============================================================================

# Chain 4 of the top and chain 4 of each bank's five are on ring_clk.
set ring_chains {4}
for {set bank 0} {$bank < 8} {incr bank} {
    lappend ring_chains [expr {9 + 5 * $bank}]
}
set core_chain_inputs  {}
set core_chain_outputs {}
set ring_chain_inputs  {}
set ring_chain_outputs {}
for {set chain 0} {$chain < 45} {incr chain} {
    if {$chain in $ring_chains} {
        lappend ring_chain_inputs  [get_ports scan_in[$chain]]
        lappend ring_chain_outputs [get_ports scan_out[$chain]]
    } else {
        lappend core_chain_inputs  [get_ports scan_in[$chain]]
        lappend core_chain_outputs [get_ports scan_out[$chain]]
    }
}

set core_inputs [get_ports {refill_req_valid refill_req_mask[*] refill_task_ready
                            push_valid[*] push_task[*] drain_ready[*]
                            trav_valid[*] trav_class[*] trav_hit[*] scan_en}]
set core_outputs [get_ports {refill_req_ready refill_beat_valid refill_task_valid[*] refill_task_lane[*]
                             refill_task_data[*] refill_task_last push_ready[*] drain_valid[*] drain_hit[*]
                             trav_credit[*] trav_stop[*]}]

set_input_delay  {*}$core_outside -max 3000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_input_delay  {*}$core_outside -max 3000 $core_chain_inputs
set_input_delay  {*}$core_outside -min 0    $core_chain_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs
set_output_delay {*}$core_outside -max 3000 $core_chain_outputs
set_output_delay {*}$core_outside -min 0    $core_chain_outputs

# ============================================================================
# ring_clk: configuration ring and ring scan chains
# ============================================================================

set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_frame[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_frame[*]}]

set_input_delay  {*}$ring_outside -max 3000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_input_delay  {*}$ring_outside -max 3000 $ring_chain_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_chain_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs
set_output_delay {*}$ring_outside -max 3000 $ring_chain_outputs
set_output_delay {*}$ring_outside -min 0    $ring_chain_outputs

# ============================================================================
# Asynchronous inputs and crossings
# ============================================================================

# The core reset is asynchronous and enters a two-flop synchroniser, so it is
# bounded to one shift period instead of being timed against a clock edge.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Shift leaves the two clocks unrelated, so paths between them keep
# the functional crossing bound and no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
