# Culion-L2 top timing ECO on the routed database: repair on the extracted
# wires, an incremental route of what moved, fill, and the final database

set ::clock_tree_built 1
set flow_input $::env(RESULTS_DIR)/5_route.odb
source [file dirname [info script]]/../load.tcl

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Nets with routing markers
# Their wires go first, since extraction refuses shorts, and the router
# lays them again below. In run 127 two pairs of north-row link nets shared
# an M7 track over 220 um, and the routing stage's later passes did not
# part them.
set touched {}
set markers $reports/5_route.drc.rpt
if {[file exists $markers]} {
  set report [open $markers]
  foreach name [regexp -all -inline {net:[^ \t\n]+} [read $report]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  close $report
}
puts "eco: [dict size $touched] nets with routing markers"
if {[dict size $touched]} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_PASSES) -verbose 1
}

# Parasitics of the routed wires
proc read_extraction {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/6_eco.spef
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
read_extraction
puts "eco: before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
# Fill goes first, so that repair cells find room. Slew comes first, on the
# extracted wires, which read long link wires up to 200 ps slower than their
# global routes did (run 125). Hold comes before setup, since the hold
# buffers land on setup paths too. scan_en is freed for the design repair,
# as in the earlier stages.
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

# Wires of every net on a new or moved cell are removed, and the router
# lays them again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rewired 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: [dict size $touched] nets touched, $rewired wires removed"
global_route -end_incremental

# Fill and route
# As in the routing stage, decaps and fillers go in ahead of the detailed
# router.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
check_placement -verbose
global_connect
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_PASSES) -output_drc $reports/6_eco.drc.rpt -verbose 1
check_antennas -report_file $reports/6_eco.antenna.rpt

write_db $::env(RESULTS_DIR)/6_eco.odb
write_def $::env(RESULTS_DIR)/6_eco.def
file mkdir $::env(RESULTS_DIR)/final
write_def $::env(RESULTS_DIR)/final/culion_l2.def

# Routed timing
read_extraction
puts "eco: after the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
