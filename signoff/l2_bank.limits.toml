# Culion-L2 bank partition (l2_bank), one master placed eight times.
kind = "block"
kit = "asap7"

# planned size 22,000 cells; ceiling twice that
cells = 44000

[limits]
# static IR drop: 3% per rail in total, 1% of it inside the bank
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# every data macro counted as the enabled one: drop only grows with current,
# so this bounds any single enabled subarray per bank
macro_mw = { fakeram_256x128 = 1.0, fakeram7_64x28 = 0.2 }

[timing]
max_delay_ns = 1.0

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# core clock, 1.0 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: the rectangle that 52% utilization gives
# (31,671 um2 in the routed layout of commit 901237d), with 1% allowance
[[goal]]
figure = "die_area_um2"
max = 32000
