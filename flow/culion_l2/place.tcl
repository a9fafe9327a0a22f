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

# North-row link inputs
# A north-row input whose driver stands outside its bank's column, the
# bank's width and a channel on each side, gets a repeater in the band
# straight under its pin. In run 133 such pins were driven along the band
# and the channel from up to 380 um away, and u_bank6/in_header[39] broke
# the bank's slew limit.
set channel 12.0
set repeaters 0
foreach inst $north_banks {
  set left [expr {[lindex [$inst getLocation] 0] / double($dbu) - $channel}]
  set right [expr {$left + [[$inst getMaster] getWidth] / double($dbu) + 2 * $channel}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver_x ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set box [[$other getInst] getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    if {$driver_x eq "" || ($driver_x >= $left && $driver_x <= $right)} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R \
      -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -location [list $x $driver_y] \
      -buffer_name north_repeater -net_name north_repeater]
    set_dont_touch $buffer
    incr repeaters
  }
}
puts "place: $repeaters north-row repeaters"
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
