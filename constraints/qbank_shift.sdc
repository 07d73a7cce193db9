# ============================================================================
# qbank_shift.sdc: qbank partition constraints, scan shift mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# Both clocks shift at 100 MHz.
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file macro has a typical view only, so it takes 10% on its
# delays and on its setup and hold checks. The hold check takes the early
# factor, which must exceed 1 to raise the requirement.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Mode
# ============================================================================

# Scan shift is on throughout this mode.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Core clock ports
# ============================================================================

# The top's ports have 3000 ps in shift. Chains run straight from the south
# pins, 317 um from banks 0 to 3, which adds 270 ps at 0.7 ps/um with 20%
# margin. The other core ports take the same budget, since it exceeds their
# functional one.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set core_inputs  [get_ports {drain_ready grant stall hit_valid hit_data* push_* core_reset ring_reset_core
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {task_data* drain_valid drain_hit* hit_free hit_stop
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

set_input_delay  {*}$core_outside -max 3300 $core_inputs
set_input_delay  {*}$core_outside -min 15   $core_inputs
set_output_delay {*}$core_outside -max 3300 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ============================================================================
# Ring clock ports
# ============================================================================

# Ring hops keep their functional budgets, which sum to a period plus the
# longest hop, so that node pairs stay consistent.
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 5500 [get_ports {ring_in_valid ring_in_frame*}]
set_input_delay  {*}$ring_outside -min 15   [get_ports {ring_in_valid ring_in_frame*}]
set_output_delay {*}$ring_outside -max 5500 [get_ports {ring_out_valid ring_out_frame*}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_valid ring_out_frame*}]

set_input_delay {*}$ring_outside -max 5500 [get_ports {ring_reset core_reset_ring bank_index*}]
set_input_delay {*}$ring_outside -min 15   [get_ports {ring_reset core_reset_ring bank_index*}]

set_input_delay  {*}$ring_outside -max 3300 [get_ports {scan_in[4]}]
set_input_delay  {*}$ring_outside -min 15   [get_ports {scan_in[4]}]
set_output_delay {*}$ring_outside -max 3300 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[4]}]

# ============================================================================
# Crossings
# ============================================================================

# The status counters cross by request and acknowledge toggles with held
# data, so each crossing is bounded to one core functional period rather
# than timed between the unrelated clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The toggles pass two-flop synchronisers, so hold has no meaning across
# the crossings.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
