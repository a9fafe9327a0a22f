# culion_l2, scan shift (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode
# scan_en is held high for the whole shift, which also opens every clock
# gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# clk and pclk
# The tester runs both clocks at 10 ns but not in phase, so they stay
# asynchronous. The scan chains never cross between them, and the
# functional crossings keep their bound of one clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets
# rst_n and presetn are asserted asynchronously and released through
# synchronizers, so they get the crossing bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# port budgets
# Chain 81 and the APB run on pclk, every other port on clk.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set core_inputs [get_ports -filter "direction == input" {core* mem_* snp_* scan_en}]
set core_outputs [get_ports -filter "direction == output" {core* mem_* snp_*}]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 81} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}

set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_input_delay {*}$core_clock -max 4000 [get_ports $clk_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_output_delay {*}$core_clock -max 4000 [get_ports $clk_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $clk_scan_out]

set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_input_delay {*}$apb_clock -max 4000 [get_ports {scan_in[81]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[81]}]
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[81]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[81]}]
