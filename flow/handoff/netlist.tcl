# Netlist of a routed layout, from its DEF or a database

set platform $::env(PLATFORM_DIR)
set layout $::env(NETLIST_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VT_TAGS) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_def $layout
}

# physical-only cells
# Taps, fillers and decaps have supply pins alone. The hand-off netlist
# leaves them out, and the netlist for the spare comparison keeps them, so
# that a missing or swapped filler shows there too.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "netlist: [llength $physical] physical-only masters"

if {$::env(NETLIST_PHYSICAL)} {
  write_verilog $::env(NETLIST_OUT)
} else {
  write_verilog -remove_cells $physical $::env(NETLIST_OUT)
}
