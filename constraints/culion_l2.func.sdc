# culion_l2, functional mode (ps, fF)

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode
# scan_en is held low in functional operation, which leaves the scan
# multiplexers and the clock gates' test enables at rest.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# clk and pclk
# The two clocks are asynchronous. Configuration and status cross by a
# request/acknowledge handshake whose flag passes a two-flop synchronizer,
# and the data registers load only while the flag says the data are stable.
# One clk period bounds the data against the flag, and hold is meaningless
# between unrelated edges.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets
# rst_n and presetn are asserted asynchronously (the readies fall at once)
# and released through synchronizers, so they get the crossing bound and no
# hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# core ports, west edge
set_input_delay {*}$core_clock -max 400 [get_ports -filter "direction == input" core*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" core*]
set_output_delay {*}$core_clock -max 400 [get_ports -filter "direction == output" core*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" core*]

# memory side, south edge
set_input_delay {*}$core_clock -max 500 [get_ports -filter "direction == input" mem_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" mem_*]
set_output_delay {*}$core_clock -max 500 [get_ports -filter "direction == output" mem_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" mem_*]

# snoop, south edge
set_input_delay {*}$core_clock -max 550 [get_ports -filter "direction == input" snp_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" snp_*]
set_output_delay {*}$core_clock -max 550 [get_ports -filter "direction == output" snp_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" snp_*]

# APB, south edge
set_input_delay {*}$apb_clock -max 4000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb_clock -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb_clock -max 4000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb_clock -min 0 [get_ports -filter "direction == output" apb_*]

# scan ports, south edge
# Chains 0 to 80 run on clk and chain 81 on pclk. They carry nothing in
# functional operation, where the tester holds them still, and keep 200 ps
# of external delay there only so that they stay timed. A north-row bank's
# scan input lies about 450 um from its pin and needs the rest of the cycle
# (run 125 missed by 82 ps with the memory side's 500 ps). Shift timing is
# in its own mode.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 81} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 500 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$core_clock -max 200 [get_ports $clk_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$core_clock -max 200 [get_ports $clk_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$apb_clock -max 4000 [get_ports {scan_in[81]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[81]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[81]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[81]}]
