# ============================================================================
# rqs_func.sdc: functional mode constraints of the rqs top
# ============================================================================
# Times in ps, loads in fF.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 1111  [get_ports clk]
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

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads outside the unit
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ============================================================================
# clk: refill, west edge
# ============================================================================

set refill_inputs  [get_ports {refill_req_valid refill_req_mask[*] refill_task_ready}]
set refill_outputs [get_ports {refill_req_ready refill_beat_valid refill_task_valid[*] refill_task_lane[*] refill_task_data[*] refill_task_last}]

set_input_delay  {*}$core_outside -max 444 $refill_inputs
set_input_delay  {*}$core_outside -min 0   $refill_inputs
set_output_delay {*}$core_outside -max 444 $refill_outputs
set_output_delay {*}$core_outside -min 0   $refill_outputs

# ============================================================================
# clk: push and drain, north edge
# ============================================================================

set north_inputs  [get_ports {push_valid[*] push_task[*] drain_ready[*]}]
set north_outputs [get_ports {push_ready[*] drain_valid[*] drain_hit[*]}]

set_input_delay  {*}$core_outside -max 500 $north_inputs
set_input_delay  {*}$core_outside -min 0   $north_inputs
set_output_delay {*}$core_outside -max 500 $north_outputs
set_output_delay {*}$core_outside -min 0   $north_outputs

# ============================================================================
# clk: traversal return, east edge
# ============================================================================

set east_inputs  [get_ports {trav_valid[*] trav_class[*] trav_hit[*]}]
set east_outputs [get_ports {trav_credit[*] trav_stop[*]}]

set_input_delay  {*}$core_outside -max 722 $east_inputs
set_input_delay  {*}$core_outside -min 0   $east_inputs
set_output_delay {*}$core_outside -max 722 $east_outputs
set_output_delay {*}$core_outside -min 0   $east_outputs

# ============================================================================
# clk: core scan chains and scan enable
# ============================================================================

# The ring chains (the top's chain 4 and the fifth chain of each partition)
# are clocked by ring_clk and are timed with the ring ports below.
set ring_chains {4 9 14 19 24 29 34 39 44}
set scan_inputs  [get_ports scan_en]
set scan_outputs {}
for {set chain 0} {$chain < 45} {incr chain} {
    if {$chain in $ring_chains} continue
    lappend scan_inputs  [get_ports scan_in\[$chain\]]
    lappend scan_outputs [get_ports scan_out\[$chain\]]
}

set_input_delay  {*}$core_outside -max 500 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 500 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

# ============================================================================
# ring_clk: configuration ring, south edge
# ============================================================================

set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_frame[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_frame[*]}]
foreach chain $ring_chains {
    lappend ring_inputs  [get_ports scan_in\[$chain\]]
    lappend ring_outputs [get_ports scan_out\[$chain\]]
}

set_input_delay  {*}$ring_outside -max 5000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ============================================================================
# Asynchronous inputs and crossings
# ============================================================================

# The core reset is asynchronous and enters a two-flop synchroniser, so it is
# bounded to one core period instead of being timed against a clock edge.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Ring and core values cross as held data behind request and acknowledge
# toggles, so each direction is bounded to one core period and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
