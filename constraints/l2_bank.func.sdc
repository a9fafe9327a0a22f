# l2_bank, functional mode (ps, fF)

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test mode
# scan_en is held low in functional operation, which leaves the scan
# multiplexers and the clock gates' test enables at rest.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterised at the typical corner only, so their
# arcs get twice the window of the standard cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# The north-row banks' outputs drive about 35 fF of M7 at the top, spread
# over 235 um of wire across the south row with no room for a repeater. A
# driver sized for a lumped 40 fF left 550 ps of slew at the far end (run
# 125), so the outputs are also held to 100 ps at the pin.
set_load 40 [all_outputs]
set_max_transition 100 [all_outputs]

# bank link
# Every bank port is registered at the bank edge. The top takes 650 ps of
# each link cycle, so 350 ps are left inside the bank in both directions.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 650 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 650 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
