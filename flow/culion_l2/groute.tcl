# Culion-L2 top global route with the bank abstracts

set flow_input $::env(RESULTS_DIR)/3_place.odb
source [file dirname [info script]]/../load.tcl

# Global route
# Congestion is allowed to remain so that the run always leaves its map and
# segments for reading. The router writes its report only when gcells
# overflow, so an old one is removed first.
set congestion $::env(RESULTS_DIR)/4_congestion.rpt
file delete $congestion
global_route -verbose -allow_congestion -congestion_report_file $congestion

# Repair on routed wires
# Placement prices every wire at the kit's average, but the links and
# configuration wires of u_bank5..u_bank7 cross the south row on M7, which
# has a third of that resistance, and no cell can stand over a bank to
# break them. Slew and setup are repaired again on the global routes, and
# the cells that moved are routed once more.
estimate_parasitics -global_routing
repair_design
repair_timing -setup
global_route -start_incremental
detailed_placement
file delete $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
check_placement -verbose
write_global_route_segments $::env(RESULTS_DIR)/4_groute.segments
write_guides $::env(RESULTS_DIR)/4_groute.guide

# Timing on global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 40 -format end -slack_max 0
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary

write_db $::env(RESULTS_DIR)/4_groute.odb
write_def $::env(RESULTS_DIR)/4_groute.def
