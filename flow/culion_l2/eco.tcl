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

# Scan order
# The chains are stitched again in the order of the clock tree, and the
# nets whose loads changed are routed and extracted before any repair, so
# that the repairs see their wires. Repaired on the old wires, setup read
# 10 ps better than after the route (run 138).
source [file dirname [info script]]/scan_order.tcl
remove_fillers
global_route -start_incremental
set rewired 0
foreach net [scan_order $block $::env(SCAN_DOMAINS)] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: $rewired scan nets routed again"
global_route -end_incremental
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_PASSES) -verbose 1
read_extraction
set touched {}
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


# Port buffers
# Timing repair after global route rebuilt a cone behind core0_req_addr[28]
# and took its port buffer with it, which the electrical check refused
# (run 130). An input port whose loads are not all buffers gets one again,
# next to its pin.
set restored 0
foreach port [get_ports -filter "direction == input"] {
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  set bare 0
  foreach pin $loads {
    if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $loads \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name port_buffer -net_name port_buffer
  puts "eco: [get_full_name $port] buffered again"
  incr restored
}
puts "eco: $restored input ports buffered again"

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# The hold repair may use the kit's delay cells, which the flow otherwise
# keeps out with the other xp sizes. With buffers alone it put 12,421
# cells on 4,918 endpoints (run 136), two or three BUFx2 a path.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# The hold repair stops at its cap of buffers, 13,059 in run 130, where 9
# scan inputs still missed hold by up to 7.3 ps. With the cap raised it put
# in 22,371 buffers. Each endpoint still short gets a delay cell at its pin.
set delayed 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max 0] {
  insert_buffer -buffer_cell $::env(HOLD_DELAY_CELL) -load_pins [get_property $path endpoint] \
    -buffer_name hold_delay -net_name hold_delay
  incr delayed
}
puts "eco: $delayed hold endpoints take a delay cell"
source [file dirname [info script]]/b0_margin.tcl
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

# Wires of every net on a new or moved cell are removed, and the router
# lays them again. As in the routing stage, decaps and fillers go in ahead
# of the detailed router.
proc route_changes {places touched} {
  set block [ord::get_db_block]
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
  filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
  check_placement -verbose
  global_connect
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_PASSES) -output_drc $::env(REPORTS_DIR)/6_eco.drc.rpt -verbose 1
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

route_changes $places $touched
read_extraction
puts "eco: after the first repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Last repair
# The repair above times the nets that it changes on global routes. Once
# routed, a long core response path from the egress registers to the west
# edge read 20 ps worse (run 139), and 158 pins, most of them north-row
# inputs and the buffers on their way, broke the slew limit by up to 173 ps
# (run 142). A second round repairs slew, setup and then hold again on the
# extracted wires.
set places [cell_places]
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
route_changes $places {}
check_antennas -report_file $reports/6_eco.antenna.rpt

write_db $::env(RESULTS_DIR)/6_eco.odb
write_def $::env(RESULTS_DIR)/6_eco.def
file mkdir $::env(RESULTS_DIR)/final
write_def $::env(RESULTS_DIR)/final/culion_l2.def

# Routed timing
read_extraction
puts "eco: after the last repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
