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

# Each spare joins the leaf whose driving buffer stands nearest to it,
# among leaves that drive fewer than SPARE_LEAF_LOADS pins and have taken
# fewer than SPARE_LEAF_SPARES spares. A spare within
# SPARE_LEAF_REACH um of that buffer hangs on the leaf net itself; a group
# farther away shares a repeater on it, placed SPARE_REPEATER_SHARE of the
# way from the buffer to the group. Joining the leaf of the nearest register
# put spares on leaves of up to 69 pins (run 012), and spares far from
# their leaf's buffer reached 69 to 77 ps of clock slew at the typical
# corner, over the 60 ps limit (runs 013 and 014): a leaf can span 70 um,
# and the strip above the data macros has no register within 85 um.
set loads {}
set drivers {}
foreach register $registers {
  set net [[$register findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $loads $net]} {
    continue
  }
  set count 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    dict set loads $net $count
    dict set drivers $net [$driver getLocation]
  }
}
set reach [expr {$::env(SPARE_LEAF_REACH) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set joined 0
set far {}
set spares_on {}
foreach spare $spare_flops {
  lassign [$spare getLocation] x y
  set nearest ""
  dict for {net location} $drivers {
    if {[dict get $loads $net] >= $::env(SPARE_LEAF_LOADS)
        || ([dict exists $spares_on $net] && [dict get $spares_on $net] >= $::env(SPARE_LEAF_SPARES))} {
      continue
    }
    lassign $location dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf of fewer than $::env(SPARE_LEAF_LOADS) pins for [$spare getName]"
  }
  dict incr loads $nearest
  dict incr spares_on $nearest
  incr joined
  if {$best > $reach} {
    regexp {^(spare_[0-9]+)_} [$spare getName] -> group
    dict lappend far $group [list $spare $nearest]
  } else {
    [$spare findITerm CLK] connect $nearest
  }
}
# The flops of one group share the repeater, on the leaf of the first.
set repeater_master [[ord::get_db] findMaster $::env(SPARE_CLOCK_REPEATER)]
dict for {group members} $far {
  lassign [lindex $members 0] spare leaf
  lassign [dict get $drivers $leaf] dx dy
  lassign [$spare getLocation] sx sy
  set share $::env(SPARE_REPEATER_SHARE)
  set repeater [odb::dbInst_create $block $repeater_master clkrep_${group}_0]
  set output [odb::dbNet_create $block clknet_${group}_0]
  $output setSigType CLOCK
  [$repeater findITerm A] connect $leaf
  [$repeater findITerm Y] connect $output
  foreach member $members {
    [[lindex $member 0] findITerm CLK] connect $output
  }
  $repeater setLocation [expr {round($dx + $share * ($sx - $dx))}] [expr {round($dy + $share * ($sy - $dy))}]
  $repeater setPlacementStatus PLACED
}
puts "cts: [dict size $far] spare groups reach their leaf through a repeater"
puts "cts: $joined spare flops joined leaves of fewer than $::env(SPARE_LEAF_LOADS) pins"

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
# scan_en is freed for repair_design, since a port under case analysis
# gets no repair and the spare flops joined its nets after placement: 22
# spare SE pins had 0.337 ns of slew, over the 0.32 ns limit (run 013).
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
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
