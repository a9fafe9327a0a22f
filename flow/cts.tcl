# Clock tree: one balanced tree from clk, the port budgets against it,
# then timing repair at the slow and fast corners and legalisation

set flow_input $::env(RESULTS_DIR)/3_spares.odb
source [file dirname [info script]]/load.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# spare flops
# They stay off the clock while the tree is built, since it would give
# their groups leaves of their own, and join the leaf of the nearest
# register afterwards.
set spare_flops {}
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_*_flop* [$inst getName]]} {
    lappend spare_flops $inst
    [$inst findITerm CLK] disconnect
  } else {
    lappend registers $inst
  }
}

# tree
# Flops and tag macros hang on the tree directly, and each
# data macro behind its own sleep clock gate, whose branch the tree
# balances against the rest. The root nets get no wider rule, which the
# repairs after the tree stumble on (ODB-0445). CTS_ARGS carries the
# bounds on skew and slew, which are options of the tree builder.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -apply_ndr none \
  {*}$::env(CTS_ARGS)

set joined {}
foreach spare $spare_flops {
  lassign [$spare getLocation] x y
  set nearest ""
  foreach register $registers {
    lassign [$register getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $register
      set best $distance
    }
  }
  [$spare findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  dict set joined [[$nearest findITerm CLK] getNet] 1
}

# Leaves that took spares
# Their extra wire put 12 spare clock pins at 69 ps of slew at the typical
# corner, over the 60 ps limit (run 012), so the driver of each such leaf
# becomes the largest tree buffer.
set largest [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
set resized 0
dict for {net flag} $joined {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getType] eq "CORE" && [[$driver getMaster] getName] ne [$largest getName]
          && [string match BUF* [[$driver getMaster] getName]]} {
        $driver swapMaster $largest
        incr resized
      }
    }
  }
}
puts "cts: [dict size $joined] leaves took spare flops, $resized of their drivers resized"

# port budgets
# The constraints count the ports from the mean clock arrival of the
# registers once the tree stands, so they are read again. The mark on the
# block has later stages read them so too.
set ::clock_tree_built 1
odb::dbBoolProperty_create [ord::get_db_block] clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# timing repair
# Both corners are loaded, so hold is repaired where it is worst (FF). The
# SI pins keep their hold checks while scan_en is held at 0, so the chains
# are repaired here too.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
