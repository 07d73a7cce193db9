# rqs: ray-task queue scheduler top, holding eight qbank partitions
kind = "block"
kit = "asap7"
cells = 36000                      # ceiling for the top's own logic: twice the estimate of 18,000 cells

[limits]
ir_drop_pct = 2.0                  # top share of the 3% per rail; each qbank holds the other 1%

[routing]
top_layer = "M7"                   # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw.tdsensor = 0.84           # the sensor's 1.2 mA at 0.7 V, drawn from its quiet pair; its Liberty states no power

# Core clock, 900 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

# Configuration ring clock, asynchronous to the core clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# Refill, west edge (warp scheduler)
[[timing.port]]
name = ["refill_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# Ray push and hit drain, north edge
[[timing.port]]
name = ["push_*", "drain_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Traversal return and credits, east edge
[[timing.port]]
name = ["trav_*"]
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]

# Configuration ring, south edge
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports, timed against the core clock in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Every port in scan shift, at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads outside the unit
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: eight tasks per cycle while the queues hold work
[[goal]]
figure = "bench_refill_tasks_per_cycle"
min = 8.0

# Sustained refill follows two pushes per cycle
[[goal]]
figure = "bench_sustained_tasks_per_cycle"
min = 1.98

# Refill request to tasks out, uncontended
[[goal]]
figure = "bench_refill_latency_cycles"
max = 6

# Droop alert blocks new reservations
[[goal]]
figure = "bench_droop_block_cycles"
max = 2

# Outline fixed at RTL freeze: 416.616 x 298.240 um (1.40 : 1), from the
# partition outline, 10 um channels, 8 um margins and the 120 um spine
[[goal]]
figure = "die_area_um2"
max = 124300
