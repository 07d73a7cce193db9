# ============================================================================
# qbank_func.sdc: qbank partition constraints, functional mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 1111  [get_ports clk]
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

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Core clock ports
# ============================================================================

# Budgets count from the mean clock arrival at the registers. Each -max is
# the top's share for the bank placed farthest from the top unit at the
# other end: flight at 0.7 ps/um of buffered wire, a top register's 60 ps
# clock-to-output or 30 ps setup, and 20% on top for detours. Each -min is
# a top register's fastest clock-to-output, with no flight.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Task return to the refill output register at the west edge: 405 um from
# bank 3, through the 8-way skid mux (20 ps).
set_output_delay {*}$core_outside -max 400 [get_ports task_data*]
set_output_delay {*}$core_outside -min 0   [get_ports task_data*]

# Drain to the north pins, whose own budget is 500 ps: 267 um from bank 4
# to 7, and the port buffer.
set_output_delay {*}$core_outside -max 750 [get_ports {drain_valid drain_hit*}]
set_output_delay {*}$core_outside -min 0   [get_ports {drain_valid drain_hit*}]
set_input_delay  {*}$core_outside -max 750 [get_ports drain_ready]
set_input_delay  {*}$core_outside -min 15  [get_ports drain_ready]

# Grant from the allocator at the west end of the spine: 398 um to bank 3.
set_input_delay {*}$core_outside -max 410 [get_ports grant]
set_input_delay {*}$core_outside -min 15  [get_ports grant]

# Stall from the refill output stage at the west edge: 416 um to bank 3,
# and 40 ps for its fanout to every bank and the allocator.
set_input_delay {*}$core_outside -max 470 [get_ports stall]
set_input_delay {*}$core_outside -min 15  [get_ports stall]

# Hit input from the crossbar registers at the east end: 432 um to bank 0.
set_input_delay {*}$core_outside -max 440 [get_ports {hit_valid hit_data*}]
set_input_delay {*}$core_outside -min 15  [get_ports {hit_valid hit_data*}]

# Hit credits and stop to the crossbar's counters at the east end: 434 um
# from bank 0, and 40 ps of counter logic.
set_output_delay {*}$core_outside -max 450 [get_ports {hit_free hit_stop}]
set_output_delay {*}$core_outside -min 0   [get_ports {hit_free hit_stop}]

# Push broadcast from the register at the spine centre: 266 um to bank 3,
# and 40 ps for the fanout to eight banks.
set_input_delay {*}$core_outside -max 350 [get_ports push_*]
set_input_delay {*}$core_outside -min 15  [get_ports push_*]

# Resets into the core domain from the reset unit at the spine centre:
# 300 um to the far end of bank 3.
set_input_delay {*}$core_outside -max 330 [get_ports {core_reset ring_reset_core}]
set_input_delay {*}$core_outside -min 15  [get_ports {core_reset ring_reset_core}]

# Core scan chains run straight to the south pins, whose own budget is
# 500 ps: 317 um to bank 0 to 3.
set_input_delay  {*}$core_outside -max 770 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay  {*}$core_outside -min 15  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max 770 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# ============================================================================
# Ring clock ports
# ============================================================================

# A ring hop joins two node registers, at most 200 um apart. Input and
# output budgets sum to a period plus that flight with margin, so any two
# nodes that meet their own budgets meet the hop.
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 5500 [get_ports {ring_in_valid ring_in_frame*}]
set_input_delay  {*}$ring_outside -min 15   [get_ports {ring_in_valid ring_in_frame*}]
set_output_delay {*}$ring_outside -max 5500 [get_ports {ring_out_valid ring_out_frame*}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_valid ring_out_frame*}]

# Ring resets and the bank strap come from top registers or ties, each
# registered in the ring domain, and take the ring budget.
set_input_delay {*}$ring_outside -max 5500 [get_ports {ring_reset core_reset_ring bank_index*}]
set_input_delay {*}$ring_outside -min 15   [get_ports {ring_reset core_reset_ring bank_index*}]

set_input_delay  {*}$ring_outside -max 5500 [get_ports {scan_in[4]}]
set_input_delay  {*}$ring_outside -min 15   [get_ports {scan_in[4]}]
set_output_delay {*}$ring_outside -max 5500 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[4]}]

# ============================================================================
# Crossings
# ============================================================================

# The status counters cross by request and acknowledge toggles with held
# data, so each crossing is bounded to one core period rather than timed
# between the unrelated clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The toggles pass two-flop synchronisers, so hold has no meaning across
# the crossings.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
