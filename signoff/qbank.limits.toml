# qbank: queue-bank partition, placed eight times in rqs
kind = "block"
kit = "asap7"
cells = 40000                      # ceiling: twice the estimate of 20,000 cells

[limits]
ir_drop_pct = 1.0                  # partition share of the 3% per rail; the top holds the other 2%

[routing]
top_layer = "M6"                   # partitions route on M1 to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.8  # estimate per SRAM macro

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

# Outline fixed at RTL freeze from 52% utilization: 92.654 x 81.120 um as derived
[[goal]]
figure = "die_area_um2"
max = 7521
