# culion_l2 B0: the wake scheduler grants demand wakes before hint wakes
# (u_wake_sched: candidates = eligible & (class_q | {8{~|(eligible & class_q)}}))

set ::clock_tree_built 1
set flow_input $::env(A0_ODB)
source [file dirname [info script]]/../load.tcl
source [file dirname [info script]]/eco.tcl

set reports $::env(REPORTS_DIR)
file mkdir $reports $::env(RESULTS_DIR)/final
set banks 8

# A0 timing, on A0's own parasitics
set a0_spef [file rootname $::env(A0_ODB)].spef
foreach corner $::corners {
  read_spef -corner $corner $a0_spef
}
puts "eco: A0"
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental

# Eligible requests
# A0 forms eligible[bank] = request_q & ~wake_grant & ~grant_held in one
# gate, the only functional load of grant_held besides its scan chain. The
# query takes that gate and checks that wake_grant drives it and that its
# remaining input is the inverted request flop. In A0 every use of the
# request passes through it, so its loads take the candidate in its place.
set eligible {}
set class {}
set places {}
for {set bank 0} {$bank < $banks} {incr bank} {
  set request [eco_register u_wake_sched.request_q\[$bank\]]
  set grant [eco_register u_wake_sched.wake_grant\[$bank\]]
  set held [eco_register u_wake_sched.grant_held\[$bank\]]
  dict set class $bank [eco_register u_wake_sched.class_q\[$bank\]]
  if {[eco_output_high $request] || [eco_output_high $grant] || [eco_output_high $held] || [eco_output_high [dict get $class $bank]]} {
    error "eco: the scheduler's flops of bank $bank are expected with QN outputs"
  }
  set gates [lmap iterm [eco_loads [eco_output $held]] {$iterm getInst}]
  if {[llength $gates] != 1 || ![eco_is_master [lindex $gates 0] AND3*]} {
    error "eco: grant_held\[$bank\] drives [lmap gate $gates {$gate getName}], not one AND3"
  }
  set gate [lindex $gates 0]
  set rest {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ni [list [eco_output $held] [eco_output $grant]]} {
      lappend rest [$iterm getNet]
    }
  }
  set inverter [eco_driver [lindex $rest 0]]
  if {[llength $rest] != 1 || $inverter eq "NULL" || ![eco_is_master $inverter INV*]
      || [[$inverter findITerm A] getNet] ne [eco_output $request]} {
    error "eco: [$gate getName] is not request_q & ~wake_grant & ~grant_held of bank $bank"
  }
  dict set eligible $bank [eco_output $gate]
  dict set places $bank [eco_centre $gate]
  puts "eco: eligible\[$bank\] is [[eco_output $gate] getName] from [$gate getName]"
}

# Paths through the scheduler before the change
report_checks -path_delay max -through [get_nets [lmap bank [dict keys $eligible] {[dict get $eligible $bank] getName}]] \
  -fields {fanout cap slew} -digits 1

# Loads of eligible
# Most banks' eligible drives an inverter besides the arbiter's gates. The
# first such inverter is kept for the arbiter: fed from ~candidate, it
# gives the candidate to the gates that took eligible, and the loads of
# every inverter on eligible take ~candidate directly. A bank without one
# gets a spare inverter.
set direct {}
set inverted {}
set keeper {}
for {set bank 0} {$bank < $banks} {incr bank} {
  dict set direct $bank {}
  dict set inverted $bank {}
  dict set keeper $bank NULL
  foreach iterm [eco_loads [dict get $eligible $bank]] {
    set inst [$iterm getInst]
    if {[eco_is_master $inst INV*]} {
      dict set inverted $bank [concat [dict get $inverted $bank] [eco_loads [eco_output $inst]]]
      if {[dict get $keeper $bank] eq "NULL"} {
        dict set keeper $bank $inst
      }
      continue
    }
    dict lappend direct $bank $iterm
  }
}

# Spares
# The gates nearest to the arbiter go to the masks, the tightest bank's
# first (A0 slack at its eligible gate), then to the demand tree. Each mask
# sits by the arbiter gates that it feeds.
set centres {}
set slacks {}
for {set bank 0} {$bank < $banks} {incr bank} {
  set insts [lmap iterm [concat [dict get $direct $bank] [dict get $inverted $bank]] {$iterm getInst}]
  dict set centres $bank [eco_mean $insts]
  set pin [get_pins [string map {\\ {}} [[eco_driver [dict get $eligible $bank]] getName]]/Y]
  dict set slacks $bank [get_property $pin slack_max]
}
set masks {}
set spare_inverters {}
foreach bank [lsort -command {apply {{a b} {expr {[dict get $::slacks $a] < [dict get $::slacks $b] ? -1 : 1}}}} [dict keys $slacks]] {
  dict set masks $bank [eco_reserve oai [dict get $centres $bank]]
  if {[dict get $keeper $bank] eq "NULL"} {
    dict set spare_inverters $bank [eco_reserve inv [dict get $centres $bank]]
  }
}
set pairs {}
for {set bank 0} {$bank < $banks} {incr bank 2} {
  set next [expr {$bank + 1}]
  lappend pairs [eco_reserve aoi [eco_mean [list [eco_driver [dict get $eligible $bank]] [eco_driver [dict get $eligible $next]]]]]
}
set halves {}
foreach {first second} $pairs {
  lappend halves [eco_reserve nand [eco_mean [list $first $second]]]
}

# ~any goes out from two NOR2, each to the four masks on its side.
set order [lsort -command {apply {{a b} {
  expr {[lindex [eco_centre [dict get $::masks $a]] 0] < [lindex [eco_centre [dict get $::masks $b]] 0] ? -1 : 1}}}} [dict keys $masks]]
set sides [list [lrange $order 0 3] [lrange $order 4 7]]
set nones {}
foreach side $sides {
  lappend nones [eco_reserve nor [eco_mean [lmap bank $side {dict get $masks $bank}]]]
}

# Class
# A class flop far from its bank's eligible gate reaches the scheduler
# through a chain of buffers, too late for the arbiter (class_q[0]: 1.12 ns
# at SS in A0, against 0.87 for eligible). Such a flop is copied by a spare
# flop beside the gate, which takes the same data input. The copy's clock
# and scan chain are those that the spare stage gave it.
set far [expr {30 * $::eco_dbu}]
set class_high {}
set class_low {}
for {set bank 0} {$bank < $banks} {incr bank} {
  set flop [dict get $class $bank]
  set point [dict get $places $bank]
  lassign [eco_centre $flop] x y
  lassign $point gx gy
  set low [eco_output $flop]
  if {abs($x - $gx) + abs($y - $gy) > $far} {
    set low [eco_clone $flop $point 80]
  }
  dict set class_low $bank $low
  set users [list [dict get $masks $bank] [lindex $pairs [expr {$bank / 2}]]]
  dict set class_high $bank [eco_gate inv [list A $low] eco_class_$bank [eco_mean $users]]
}

# Demand present
# AOI22 pairs of eligible & class_q, NAND2 halves, NOR2 to ~any.
set index 0
foreach inst $pairs {
  set bank [expr {2 * $index}]
  set next [expr {$bank + 1}]
  lset pairs $index [eco_wire $inst [list A1 [dict get $eligible $bank] A2 [dict get $class_high $bank] \
    B1 [dict get $eligible $next] B2 [dict get $class_high $next]] eco_pair_n_$bank$next]
  incr index
}
lset halves 0 [eco_wire [lindex $halves 0] [list A [lindex $pairs 0] B [lindex $pairs 1]] eco_demand_0123]
lset halves 1 [eco_wire [lindex $halves 1] [list A [lindex $pairs 2] B [lindex $pairs 3]] eco_demand_4567]
set none {}
foreach inst $nones side $sides {
  set net [eco_wire $inst [list A [lindex $halves 0] B [lindex $halves 1]] eco_no_demand_[join $side {}]]
  foreach bank $side {
    dict set none $bank $net
  }
}

# Candidates
# ~candidate = OAI22(class_q, ~any, eligible, eligible)
#            = ~(eligible & (class_q | ~any))
for {set bank 0} {$bank < $banks} {incr bank} {
  set candidate_low [eco_wire [dict get $masks $bank] [list A1 [dict get $class_high $bank] A2 [dict get $none $bank] \
    B1 [dict get $eligible $bank] B2 [dict get $eligible $bank]] eco_candidate_n_$bank]
  set inverter [dict get $keeper $bank]
  if {$inverter eq "NULL"} {
    set candidate [eco_wire [dict get $spare_inverters $bank] [list A $candidate_low] eco_candidate_$bank]
  } else {
    eco_connect [$inverter findITerm A] $candidate_low
    set candidate [eco_output $inverter]
  }
  eco_move_loads [dict get $inverted $bank] $candidate_low
  eco_move_loads [dict get $direct $bank] $candidate
}
eco_report_spares

eco_route $reports

write_db $::env(RESULTS_DIR)/6_eco.odb
write_def $::env(RESULTS_DIR)/6_eco.def
file copy -force $::env(RESULTS_DIR)/6_eco.def $::env(RESULTS_DIR)/final/culion_l2.def

eco_timing "routed B0 top" $::env(RESULTS_DIR)/6_eco.spef
report_checks -path_delay max -through [get_nets [lmap bank [dict keys $eligible] {[dict get $eligible $bank] getName}]] \
  -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
