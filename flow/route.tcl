# Routing: global route with repair on its wires, antennas, detailed
# route, then fill cells in every row

set flow_input $::env(RESULTS_DIR)/4_cts.odb
source [file dirname [info script]]/load.tcl

set reports $::env(REPORTS_DIR)
file mkdir $reports

# global route
# A quarter of each layer is held back for the detailed router, as in the
# kit's own settings. Overflow stops the stage.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $reports/5_route.congestion.rpt

# repair on global routes
# scan_en is freed for the design repair, since a net under case analysis is
# not repaired, and sign-off judges the slew of the scan enable tree in
# every mode. Extraction read slews above their global-route estimate (the
# enable tree at 0.40 ns against the 0.32 ns limit), so SLEW_MARGIN percent
# of each limit is kept in hand.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route.congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# antennas
# The kit's LEF has no antenna rules and no diode cell, so this only
# proves that there is nothing to repair.
check_antennas

# detailed route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/5_route.drc.rpt -verbose 1
check_antennas -report_file $reports/5_route.antenna.rpt

write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def

# fill
# Plain fillers only: decap cells laid after routing can break spacing to
# the wires. The taps stay where the floorplan put them.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def

# parasitics of the routed bank, for the reports and the views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
