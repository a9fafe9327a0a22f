# Culion-L2 top routing: global route with repair on its wires, detailed
# route on M2 to M7, antennas, fill, and the final database

# The tree stands, so the constraints propagate the clocks and count the
# port budgets from the registers' mean arrival.
set ::clock_tree_built 1
set flow_input $::env(RESULTS_DIR)/4_cts.odb
source [file dirname [info script]]/../load.tcl

set reports $::env(REPORTS_DIR)
file mkdir $reports

# Global route
# Signals stay on M2 to M7 (the loader's layer range). M8 and M9 hold only
# the supply mesh. Overflow stops the stage. Part of M7 is held back
# (M7_ADJUSTMENT): the north row's links climb over the south row on M7
# from pins 0.1 um apart, and with the whole layer offered the detailed
# router left pairs of them on one track, its markers growing from 80 to
# 900 over six passes. With the wider spacing below, holding back half of
# M7 sent some of those nets round by up to 120 um, so 0.3 is held back.
set_global_routing_layer_adjustment M7 $::env(M7_ADJUSTMENT)

# North-row link wires
# Every signal net of a north-row bank climbs about 235 um of M7 over the
# south row, where the router packed them at the minimum pitch: 90% of such
# a wire's capacitance was coupling to its neighbours (u_bank6/in_data[71]:
# 56 of 63 fF, 3.1 kOhm), and 95 pins reached up to 0.45 ns of slew at SS
# against 0.32 (run 130). These nets take NORTH_LINK_SPACING times the M7
# spacing.
create_ndr -name north_link -spacing [list M7 *$::env(NORTH_LINK_SPACING)]
set block [ord::get_db_block]
set bank_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l2_bank"} {
    set bank_bottom [expr {min($bank_bottom, [lindex [$inst getLocation] 1])}]
  }
}
set spaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "l2_bank" || [lindex [$inst getLocation] 1] <= $bank_bottom} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $spaced [$net getName]]} {
      continue
    }
    assign_ndr -ndr north_link -net [$net getName]
    dict set spaced [$net getName] 1
  }
}
puts "route: [dict size $spaced] north-row nets take the wider M7 spacing"
source [file dirname [info script]]/channels.tcl
close_link_channels $block
set congestion $reports/5_route.congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion

# Repair on global routes
# As at the global-route trial, the north row's wires cross the south-row
# banks on M7 with no cell on the way, so slew and setup are repaired on
# the routes before the detailed router fixes them. Extraction read the
# slews of these wires far above their global-route estimate (up to 550 ps
# against the 320 ps limit), so the design repair keeps SLEW_MARGIN percent
# of each limit in hand. scan_en is
# freed for it, as after the tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Antennas
# The kit's LEF has no antenna rules and no diode cell, so this only shows
# that there is nothing to repair.
check_antennas

# Fill
# Most of the band's rows stay empty. Decap cells fill them, and plain
# fillers the gaps between, ahead of the detailed router, which then sees
# the decaps' first-metal shapes. Decaps laid after routing can break
# spacing to its wires, and plain fillers alone took over two million
# instances. The taps stay where the floorplan put them.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Detailed route
# A clean route of the top closes within about 15 passes. After the pass
# limit the router starts again from the wires it has, which cleared the
# last 143 markers of run 120 within ten passes.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_PASSES) -output_drc $reports/5_route.drc.rpt -verbose 1
check_antennas -report_file $reports/5_route.antenna.rpt

write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def

# Routed timing
# Extraction drops the router's patches, so it follows the writes. It
# refuses a layout with shorts, which the ECO stage routes again, and the
# stage then ends with the markers as its report.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "route: no extraction, $message; the ECO stage routes the nets with markers again"
  return
}
set spef $::env(RESULTS_DIR)/5_route.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -include_internal_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
