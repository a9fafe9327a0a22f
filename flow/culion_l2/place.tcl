# Culion-L2 top placement: the common placement, then north-row drivers and
# setup repair

# The common script swaps and stitches the scan flops, places and repairs
# slew and load, which is where a bank stops. The top's crossbar, link and
# scan paths cross the hub band and the bank rows, so here setup repair
# follows before the placement is written again.
source [file dirname [info script]]/../place.tcl

# North-row broadcast inputs
# No cell can stand over a bank, so every wire to u_bank5..u_bank7 crosses
# the south-row bank below unbuffered. Configuration, reset and scan enable
# fan out from one register to all eight banks, and repair builds their
# trees with branches along the channel between the rows, where the slew at
# the north row then breaks the bank's limit. Each such pin of the north row
# gets its own driver in the band under its column, so that its wire climbs
# straight over the south-row bank on M7. The link bits are left to repair,
# since a driver in their path costs the link's budget more than it saves.
set bank_bottom 1e9
set north_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l2_bank"} {
    set bank_bottom [expr {min($bank_bottom, [lindex [$inst getLocation] 1] / double($dbu))}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l2_bank" && [lindex [$inst getLocation] 1] / double($dbu) > $bank_bottom} {
    lappend north_banks $inst
  }
}
set driver_y [expr {$bank_bottom - 3.0}]
set drivers 0
foreach inst $north_banks {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set name [get_name $pin]
    if {![string match cfg_* $name] && $name ne "rst_n" && $name ne "scan_en"} {
      continue
    }
    set box [[$inst findITerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pin -location [list $x $driver_y] \
      -buffer_name north_driver -net_name north_link]
    set_dont_touch $buffer
    incr drivers
  }
}
puts "place: $drivers north-row drivers"
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
