# Culion-L2 top clock tree: clk from the south edge to the top's registers
# and the eight bank pins, pclk to the APB block, then timing repair

set flow_input $::env(RESULTS_DIR)/3_spares.odb
source [file dirname [info script]]/../load.tcl

estimate_parasitics -placement

# Port buffers
# Setup repair rebuilt the logic behind core1_rsp_ready and took its input
# buffer into it, and every port must keep a buffer of its own, so the
# port buffers of the placement are kept as they are.
set_dont_touch [get_cells -quiet {input* output*}]

# Bank clock drivers
# Each bank's clk pin gets a large driver of its own at the top of the hub
# band, straight under the pin. A north-row pin stands in the channel,
# where no cell can go, so its wire climbs over the south-row bank below
# on M7. The tree builder prices these wires by placement, which read them
# up to 100 ps slower than their global routes, and then delayed the whole
# tree to meet them. The pins are therefore taken off clk while the tree is
# built for the top's registers and clock gates, and each driver is hung on
# the tree afterwards.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l2_bank"} {
    set bank_bottom [expr {min($bank_bottom, [lindex [$inst getLocation] 1])}]
  }
}
set driver_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set bank_drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "l2_bank"} {
    continue
  }
  set name [$inst getName]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  $pin disconnect
  set net [odb::dbNet_create $block ${name}_clock]
  $pin connect $net
  set driver [odb::dbInst_create $block $driver_master ${name}_clock_driver]
  [$driver findITerm Y] connect $net
  $driver setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$bank_bottom - 3 * $dbu}]
  $driver setPlacementStatus PLACED
  lappend bank_drivers $driver
}
global_connect
detailed_placement

# Tree
# The response-buffer clock gates are balanced with the registers. The
# root nets get no wider rule, which the repairs after the tree stumble on
# (ODB-0445).
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -apply_ndr none \
  {*}$::env(CTS_ARGS)

# Spare flops
# The tree gives the spare flops, which stand alone at the group centres,
# leaf buffers of their own. A spare joins the leaf net of the nearest
# register instead where that register is within SPARE_LEAF_REACH um and
# the leaf has taken fewer than sixteen spares, and the clock buffers left
# without a load go. Joining every spare to its nearest leaf put 77 flops on
# one west-band leaf, with 730 ps of slew, and a reach of 30 um left 124 of
# 206 on leaves of their own (run 125). The driver of a leaf that takes
# spares becomes the largest tree buffer. The rest keep their own leaves.
set leaves {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [string match clknet_*_clk [$net getName]]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $net $x $y]
  }
}
set emptied {}
set joined {}
set reach [expr {$::env(SPARE_LEAF_REACH) * $dbu}]
foreach spare $spare_flops {
  lassign [$spare getLocation] x y
  set best $reach
  set nearest ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best && (![dict exists $joined [$net getName]] || [dict get $joined [$net getName]] < 16)} {
      set nearest $net
      set best $distance
    }
  }
  if {$nearest eq ""} {
    continue
  }
  dict incr joined [$nearest getName]
  set clock_pin [$spare findITerm CLK]
  lappend emptied [[$clock_pin getNet] getName]
  $clock_pin disconnect
  $clock_pin connect $nearest
}
set removed 0
while {[llength $emptied]} {
  set net [$block findNet [lindex $emptied 0]]
  set emptied [lrange $emptied 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      set driver [$iterm getInst]
    }
  }
  if {$loads || $driver eq "" || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  lappend emptied [[[$driver findITerm A] getNet] getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
set largest [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
foreach name [dict keys $joined] {
  foreach iterm [[$block findNet $name] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      $driver swapMaster $largest
    }
  }
}
puts "cts: [tcl::mathop::+ 0 {*}[dict values $joined]] of [llength $spare_flops] spare flops joined register leaves, $removed clock buffers removed"

# Register tree delay
# A bank's clk pin must see the clock its insertion delay (about 230 ps)
# ahead of the top's registers, and the farthest bank driver lies about
# 500 um from the root. With taps on the tree alone, that driver's repeater
# chain came 150 ps late (run 124). CLOCK_ROOT_STAGES buffers therefore go
# in after the root buffer, ahead of the registers' tree only, and the bank
# branches below hang on the root net ahead of them.
set root_net [[[[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst] findITerm Y] getNet]
set root_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set root_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
lassign [$root_buffer getLocation] root_x root_y
for {set stage 0} {$stage < $::env(CLOCK_ROOT_STAGES)} {incr stage} {
  insert_buffer -buffer_cell $::env(CLOCK_REPEATER) -load_pins $root_loads \
    -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
    -buffer_name register_clock_delay -net_name register_clock_delay
  set root_loads [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $root_loads 0]] -filter "direction == output"]] -filter "direction == input"]
}
puts "cts: [$root_net getName] feeds the register tree through $::env(CLOCK_ROOT_STAGES) buffers"
detailed_placement

# Port budgets
# The constraints count the ports from the mean clock arrival of the
# registers once the tree stands, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -include_internal_latency
report_clock_latency -include_internal_latency -clock clk

# Bank clock pins
# A bank pin must see the clock its own insertion delay ahead of the top's
# registers, so that the bank's registers line up with them. Each driver
# takes its clock from the tree buffer nearest to it among those that
# reach it CLOCK_TAP_MARGIN ahead of that time, counting CLOCK_WIRE_DELAY
# ps a um for the repeated wire on the way (about 0.62 in run 125). Without
# that count, the far banks took early but distant taps and came up to
# 131 ps late. On global routes at the
# slow corner, buffers then go in ahead of the driver, next to it, one at
# a time, until the pin's arrival plus the insertion delay is no more than
# CLOCK_TOLERANCE from the registers' mean. A late pin is reported and left.
set library [open [lindex $::env(MACRO_LIBS) 0]]
set text [read $library]
close $library
set start [string first {pin("clk")} $text]
set clock_pin [string range $text $start [string first {pin(} $text [expr {$start + 5}]]]
regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $clock_pin -> template insertions
regexp "lu_table_template\\($template\\)\\s*\\{\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> slews
set insertions [split $insertions ,]
set slews [split $slews ,]
puts "cts: bank insertion delay $insertions ps at input slews $slews ps"

# insertion delay of the bank at the slew on its clk pin
proc insertion {slew} {
  set slews $::slews
  set delays $::insertions
  for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
  set low [lindex $slews [expr {$index - 1}]]
  set high [lindex $slews $index]
  set share [expr {($slew - $low) / double($high - $low)}]
  return [expr {[lindex $delays [expr {$index - 1}]] + $share * ([lindex $delays $index] - [lindex $delays [expr {$index - 1}]])}]
}

proc register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

estimate_parasitics -placement
set mean [register_mean]
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_.*_clk$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend taps [list $inst $x $y [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
  }
}
foreach driver $bank_drivers {
  lassign [$driver getLocation] x y
  set latest [expr {$mean - [insertion 0] - $::env(CLOCK_TAP_MARGIN)}]
  set tap $root_net
  set best [expr {abs($root_x - $x) + abs($root_y - $y)}]
  set from [list $root_x $root_y]
  foreach candidate $taps {
    lassign $candidate inst tap_x tap_y arrival
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set reach [expr {$distance / double($dbu) * $::env(CLOCK_WIRE_DELAY)}]
    if {$arrival + $reach <= $latest && $distance < $best} {
      set tap [[$inst findITerm Y] getNet]
      set best $distance
      set from [list $tap_x $tap_y]
    }
  }
  [$driver findITerm A] connect $tap
  puts [format "cts: %s hangs on %s, %.0f um away" [$driver getName] [$tap getName] [expr {$best / double($dbu)}]]

  # Repeaters
  # The early taps lie high in the tree, up to about 200 um from the driver,
  # and the bare wire gave the driver's input over 500 ps of slew (run 200).
  # A repeater goes in every CLOCK_REPEAT_PITCH um along the way, the first
  # next to the driver.
  set repeaters [expr {int($best / ($::env(CLOCK_REPEAT_PITCH) * $dbu))}]
  set load [get_pins [$driver getName]/A]
  lassign $from tap_x tap_y
  for {set index 1} {$index <= $repeaters} {incr index} {
    set share [expr {($index - 0.5) / double($repeaters + 1)}]
    set location [list [expr {($x + $share * ($tap_x - $x)) / double($dbu)}] [expr {($y + $share * ($tap_y - $y)) / double($dbu)}]]
    insert_buffer -buffer_cell $::env(CLOCK_REPEATER) -load_pins $load -location $location \
      -buffer_name bank_clock_repeater -net_name bank_clock_repeater
    set load [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]] -filter "direction == input"]
  }
}

global_route -allow_congestion
estimate_parasitics -global_routing
set mean [register_mean]
foreach driver $bank_drivers {
  set driver [get_cells [$driver getName]]
  set pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]] -filter "direction == input"]
  set added 0
  while {$added < 24} {
    set offset [expr {[get_property $pin arrival_max_rise] + [insertion [get_property $pin slew_max_rise]] - $mean}]
    if {$offset > -$::env(CLOCK_TOLERANCE)} {
      break
    }
    lassign [[$block findInst [get_full_name $driver]] getLocation] x y
    set input [get_pins -of_objects $driver -filter "direction == input"]
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $input \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name bank_clock_delay -net_name bank_clock_delay
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    estimate_parasitics -global_routing
    incr added
  }
  puts [format "cts: %s %.1f ps from the register mean, %d delay buffers" [get_full_name $pin] $offset $added]
}
set_dont_touch [get_cells {u_bank*_clock_driver bank_clock_delay* bank_clock_repeater* register_clock_delay*}]
detailed_placement
report_clock_skew -include_internal_latency

# Timing repair
# Setup is repaired at the slow corner on the global routes, for the same
# reason as above. Hold waits for the ECO stage and the extracted wires:
# repaired here on estimates, it put in 12,851 buffers (run 127), which
# crowded the band's north edge and left 13,000 M7 shorts in the detailed
# route. scan_en is freed for the design repair, because the spare flops
# hang on its nets and a port under case analysis gets no buffers.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -include_internal_latency

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
