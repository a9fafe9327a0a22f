# Culion-L2 top level (culion_l2): crossbars, muxes, APB registers, wake scheduler, eight l2_bank copies.
kind = "block"
kit = "asap7"

# planned size of the top's own logic 15,000 cells; ceiling twice that
cells = 30000

[limits]
# static IR drop: 3% per rail in total, 2% of it at the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

# scan shift, 100 MHz, every clock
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

# APB clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# core ports, west edge
[[timing.port]]
name = "core*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# memory side, south edge
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# snoop, south edge
[[timing.port]]
name = "snp_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# APB, south edge, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift, on the 100 MHz test clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained hits to awake subarrays in four different banks
[[goal]]
figure = "bench_beats_per_port_cycle"
min = 1.0

# first beat of a hit to an awake subarray, no contention
[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

# wake request to grant, across the top and back
[[goal]]
figure = "bench_wake_grant_cycles"
max = 3

# outline at RTL freeze: bounding box of the L-shaped die, eight banks
# with 12 um channels over the hub band (425,893 um2 in the routed layout
# of commit 75867c7), with 1% allowance
[[goal]]
figure = "die_area_um2"
max = 430000
