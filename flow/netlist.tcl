# Netlist of a stage's checkpoint, for the equivalence check

set stage $::env(NETLIST_STAGE)
set flow_input $::env(RESULTS_DIR)/$stage.odb
source [file dirname [info script]]/load.tcl

# physical-only cells
# Taps, fillers and the like have no timing model, and the check would
# take them for black boxes, so they stay out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {![llength [get_lib_cells -quiet */$master]]} {
    lappend physical $master
  }
}
puts "netlist: left out [llength $physical] physical-only masters: $physical"

write_verilog -remove_cells $physical $::env(RESULTS_DIR)/$stage.v
