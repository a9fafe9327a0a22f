# culion_l2 B0: the wake scheduler grants demand wakes before hint wakes
# (u_wake_sched: demand_pending <= rst_n & |(wake_req & wake_class) beside
# the input register, candidates = eligible & (class_q | {8{~demand_pending}}))

set ::clock_tree_built 1
set flow_input $::env(A0_ODB)
source [file dirname [info script]]/../load.tcl
source [file dirname [info script]]/eco.tcl

set reports $::env(REPORTS_DIR)
file mkdir $reports $::env(RESULTS_DIR)/final
set banks 8
set spare_limit 30

# A0 timing, on A0's own parasitics
set a0_spef [file rootname $::env(A0_ODB)].spef
foreach corner $::corners {
  read_spef -corner $corner $a0_spef
}
puts "eco: A0"
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental

# The net that a net copies through buffers and inverters, and 1 where it
# arrives inverted
proc eco_source {net} {
  set inverted 0
  while {[set driver [eco_driver $net]] ne "NULL"} {
    if {[eco_is_master $driver INV*]} {
      set inverted [expr {!$inverted}]
    } elseif {![eco_is_master $driver BUF*]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list $net $inverted]
}

# A net from the gate FROM to the gate TO that runs further than REACH um
# passes through spare buffers spaced along the way, so that its slew
# stays in bounds.
proc eco_relay {net from to reach} {
  lassign [eco_centre $from] x0 y0
  lassign [eco_centre $to] x1 y1
  set steps [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / ($reach * double($::eco_dbu))))}]
  for {set step 1} {$step < $steps} {incr step} {
    set along [list [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
    set net [eco_gate buf [list A $net] "[$net getName]_$step" $along]
  }
  return $net
}

# The instance and pin that drive a net
proc eco_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

# Eligible requests
# A0 forms eligible[bank] = request_q & ~wake_grant & ~grant_held in one
# AND3 on grant_held or a buffered copy of it. The query traces each input
# of the AND3s there back to its flop: bank 5's wake_grant has come
# through an inverter pair and every request through one inverter. The
# request input takes the bank's masked request instead, so that the AND3
# gives the candidate to every load of eligible and the arbitration gains
# no gate level.
set requests {}
set classes {}
set gates {}
set request_pins {}
for {set bank 0} {$bank < $banks} {incr bank} {
  set request [eco_register u_wake_sched.request_q\[$bank\]]
  set grant [eco_register u_wake_sched.wake_grant\[$bank\]]
  set held [eco_register u_wake_sched.grant_held\[$bank\]]
  set class [eco_register u_wake_sched.class_q\[$bank\]]
  foreach flop [list $request $grant $held $class] {
    if {[eco_output_high $flop]} {
      error "eco: [$flop getName] is expected with a QN output"
    }
  }
  set found {}
  foreach copy [eco_copies [eco_output $held]] {
    foreach load [eco_loads $copy] {
      set gate [$load getInst]
      if {![eco_is_master $gate AND3*]} {
        continue
      }
      set inputs {}
      foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set source [eco_source [$iterm getNet]]
        if {$source eq [list [eco_output $held] 0]} {
          dict set inputs held $iterm
        } elseif {$source eq [list [eco_output $grant] 0]} {
          dict set inputs grant $iterm
        } elseif {$source eq [list [eco_output $request] 1]} {
          dict set inputs request $iterm
        }
      }
      if {[lsort [dict keys $inputs]] eq {grant held request}} {
        dict set found $gate [dict get $inputs request]
      }
    }
  }
  if {[dict size $found] != 1} {
    error "eco: bank $bank has [dict size $found] AND3s of request_q & ~wake_grant & ~grant_held, not one"
  }
  set gate [lindex [dict keys $found] 0]
  dict set requests $bank $request
  dict set classes $bank $class
  dict set gates $bank $gate
  dict set request_pins $bank [dict get $found $gate]
  puts "eco: eligible\[$bank\] is [[eco_output $gate] getName] from [$gate getName]"
}
set eligible [lmap gate [dict values $gates] {[eco_output $gate] getName}]

# Paths through the scheduler before the change
report_checks -path_delay max -through [get_nets $eligible] -fields {fanout cap slew} -digits 1

# Input register
# A0 folds the synchronous reset into each flop's D logic: one AND2,
# behind buffers, of the bank's wake_req or wake_class pin and a copy of
# the reset net. The query checks that every such gate takes the same
# reset at the same polarity, and keeps each gate's data input.
set data {}
set data_gates {}
set resets {}
set reset_source ""
foreach {field pin} {requests wake_req classes wake_class} {
  for {set bank 0} {$bank < $banks} {incr bank} {
    set flop [dict get [set $field] $bank]
    lassign [eco_source [[$flop findITerm D] getNet]] net inverted
    set gate [eco_driver $net]
    if {$inverted || $gate eq "NULL" || ![eco_is_master $gate AND2*]} {
      error "eco: the D logic of [$flop getName] is not one AND2"
    }
    set found {}
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set source [eco_source [$iterm getNet]]
      if {[eco_driver_pin [lindex $source 0]] eq "u_bank$bank/$pin" && ![lindex $source 1]} {
        dict set found data [$iterm getNet]
      } elseif {$reset_source eq "" || $source eq $reset_source} {
        set reset_source $source
        dict set found reset [$iterm getNet]
      }
    }
    if {[lsort [dict keys $found]] ne {data reset}} {
      error "eco: [$gate getName] is not u_bank$bank/$pin and the scheduler's reset"
    }
    dict set data $field $bank [dict get $found data]
    dict set data_gates $field $bank $gate
    dict set resets $gate [dict get $found reset]
  }
}
puts "eco: the input register's reset is [[lindex $reset_source 0] getName], [expr {[lindex $reset_source 1] ? "inverted" : "direct"}]"

# The reset net of the D gate nearest to POINT
proc eco_reset_near {point} {
  lassign $point x y
  set best ""
  dict for {gate net} $::resets {
    lassign [eco_centre $gate] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  return $nearest
}

# Spares
# The wake lines of the far banks reach the scheduler late (bank 5's
# wake_class at 1.12 ns at SS on run 142), which leaves the tree about
# 240 ps. The pair with the least A0 slack at its D pins therefore takes
# its AOI22 before the masks, by the D gate of the least slack, and its
# NAND2 sits beside it.
set pair_gates {}
set pair_order {}
foreach bank {0 2 4 6} {
  set members [list $bank [expr {$bank + 1}]]
  set flops {}
  foreach member $members {
    foreach field {requests classes} {
      dict lappend pair_gates $bank [dict get $data_gates $field $member]
      lappend flops [dict get [set $field] $member]
    }
  }
  set slacks [lmap flop $flops {get_property [get_pins [string map {\\ {}} [$flop getName]]/D] slack_max}]
  set latest [lindex [lsort -real -index 0 [lmap slack $slacks gate [dict get $pair_gates $bank] {list $slack $gate}]] 0]
  lappend pair_order [list {*}$latest $bank]
}
lassign [lindex [lsort -real -index 0 $pair_order] 0] slack latest critical
set pair_spares [dict create $critical [eco_reserve aoi [eco_centre $latest]]]

# Masks
# Each mask stands between its bank's AND3 and request flop. AOI22 spares
# are one a group, so the masks take them by a bottleneck match: the
# farthest mask from its place is as near as it can be. Taken nearest
# first in order of slack, they left one mask 35 um out, and the worst
# path through a mask read 13 ps of slack in this stage's timing against
# 55 ps when matched.
set order {}
for {set bank 0} {$bank < $banks} {incr bank} {
  set pin [get_pins [string map {\\ {}} [[dict get $gates $bank] getName]]/Y]
  lappend order [list [get_property $pin slack_max] $bank]
}
set places {}
for {set bank 0} {$bank < $banks} {incr bank} {
  dict set places $bank [eco_mean [list [dict get $gates $bank] [dict get $requests $bank]]]
}
set masks {}
dict for {bank inst} [eco_match $places aoi] {
  lappend ::eco_used $inst
  dict set masks $bank $inst
}

# demand_pending
# Three spare flops nearest to the request flops hold it, each for at
# most three masks, the tightest bank's first to the nearest flop. On run 142 one flop for all eight masks drove
# 37 fF at a slew of 566 ps and missed setup by 173 ps, and two left 4 ps.
set pending_flops {}
for {set copy 0} {$copy < 3} {incr copy} {
  set flop [eco_reserve flop [eco_mean [dict values $requests]]]
  if {[eco_output_high $flop]} {
    error "eco: [$flop getName] is expected with a QN output"
  }
  lappend pending_flops $flop
}

# Class
# A class flop more than 45 um from its bank's mask (class_q[0] and [1]
# stand about 80 um west of theirs) is copied by a spare flop beside the
# mask, which takes the same data input. The copy's clock and scan chain
# are those that the spare stage gave it.
set far [expr {45 * $::eco_dbu}]
set class_low {}
for {set bank 0} {$bank < $banks} {incr bank} {
  set flop [dict get $classes $bank]
  set point [eco_centre [dict get $masks $bank]]
  lassign [eco_centre $flop] x y
  lassign $point mx my
  set low [eco_output $flop]
  if {abs($x - $mx) + abs($y - $my) > $far} {
    set low [eco_clone $flop $point 80]
  }
  dict set class_low $bank $low
}

# Demand present
# ~demand_pending's next state = OAI22(NAND2(u01, u23), NAND2(u45, u67), reset, reset),
# one OAI22 for each of the three copies, with
# u01 = AOI22(wake_req[0], wake_class[0], wake_req[1], wake_class[1]) and
# so on, each pair by its four D gates. An AOI22x1 drove 97 um at a slew
# of 504 ps on run 142, so a pair's output is relayed every 40 um.
foreach bank {0 2 4 6} {
  if {![dict exists $pair_spares $bank]} {
    dict set pair_spares $bank [eco_reserve aoi [eco_mean [dict get $pair_gates $bank]]]
  }
}
set pairs [lmap bank {0 2 4 6} {dict get $pair_spares $bank}]
# The half with the critical pair has a NAND2 for each copy, between the
# pair's AOI22 and the copy, so that each drives one OAI22. One NAND2x1
# for the three copies drove 12.1 fF at a slew of 199 ps, and bank 5's
# wake line then missed the copies' setup by 2 ps at sign-off.
# The other half's NAND2 stands among the copies that it drives, and its
# pairs' outputs are relayed to it: at the mean of its two AOI22s, 60 um
# from the copies, it left their OAI22 inputs at a slew of 0.375 ns.
set critical_half [expr {$critical / 4}]
set critical_aoi [dict get $pair_spares $critical]
set halves {}
foreach {first second} $pairs {
  if {$critical_aoi in [list $first $second]} {
    lappend halves {}
  } else {
    lappend halves [eco_reserve nand [eco_mean $pending_flops]]
  }
}

set index 0
foreach inst $pairs {
  set bank [expr {2 * $index}]
  set next [expr {$bank + 1}]
  set net [eco_wire $inst [list \
    A1 [dict get $data requests $bank] A2 [dict get $data classes $bank] \
    B1 [dict get $data requests $next] B2 [dict get $data classes $next]] eco_no_demand_$bank$next]
  set half [expr {$index / 2}]
  lset pairs $index [eco_relay $net $inst [expr {$half == $critical_half ? $critical_aoi : [lindex $halves $half]}] 40]
  incr index
}
set half_inputs [list [list A [lindex $pairs 0] B [lindex $pairs 1]] [list A [lindex $pairs 2] B [lindex $pairs 3]]]
set half_names {eco_demand_0123 eco_demand_4567}
set other_half [expr {1 - $critical_half}]
lset halves $other_half [eco_wire [lindex $halves $other_half] [lindex $half_inputs $other_half] [lindex $half_names $other_half]]
set critical_nets {}
set copy 0
foreach flop $pending_flops {
  lappend critical_nets [eco_gate nand [lindex $half_inputs $critical_half] \
    [lindex $half_names $critical_half]_$copy [eco_mean [list $critical_aoi $flop]]]
  incr copy
}
# Each copy takes its D from an OAI22 of its own, beside it. One OAI22x1
# for the three copies drove 10.3 fF at a slew of 127 ps, and with bank
# 5's wake_class behind five repair buffers of run 148's A0 the copies
# missed setup by 12 ps in the stage's timing (sign-off read +3.8 ps).
set copy 0
foreach flop $pending_flops {
  set none [eco_reserve oai [eco_centre $flop]]
  set reset [eco_reset_near [eco_centre $none]]
  set inputs $halves
  lset inputs $critical_half [lindex $critical_nets $copy]
  set none [eco_wire $none [list A1 [lindex $inputs 0] A2 [lindex $inputs 1] B1 $reset B2 $reset] eco_no_demand_$copy]
  eco_connect [$flop findITerm D] $none
  eco_touch [eco_output $flop]
  incr copy
}
set pending {}
set served [dict create {*}[concat {*}[lmap flop $pending_flops {list $flop {}}]]]
foreach pair [lsort -real -index 0 $order] {
  set bank [lindex $pair 1]
  lassign [eco_centre [dict get $masks $bank]] mx my
  set nearest [lindex [lsort -real -index 0 [lmap flop $pending_flops {
    if {[llength [dict get $served $flop]] >= 3} {
      continue
    }
    lassign [eco_centre $flop] x y
    list [expr {abs($x - $mx) + abs($y - $my)}] $flop}]] 0 1]
  dict set pending $bank [eco_output $nearest]
  dict lappend served $nearest $bank
}
foreach flop $pending_flops {
  lassign [eco_centre $flop] x y
  puts [format "eco: %-22s %-24s at (%.2f, %.2f) is demand_pending for banks %s" [$flop getName] [[$flop getMaster] getName] \
    [expr {double($x) / $::eco_dbu}] [expr {double($y) / $::eco_dbu}] [join [lsort [dict get $served $flop]] {, }]]
}

# Candidates
# masked = AOI22(~class_q, demand_pending, ~request_q, ~request_q)
#        = request_q & (class_q | ~demand_pending)
# The inverter that fed the AND3 stays in place with its other loads.
for {set bank 0} {$bank < $banks} {incr bank} {
  set request_low [eco_output [dict get $requests $bank]]
  set masked [eco_wire [dict get $masks $bank] [list A1 [dict get $class_low $bank] A2 [dict get $pending $bank] \
    B1 $request_low B2 $request_low] eco_masked_request_$bank]
  eco_connect [dict get $request_pins $bank] $masked
}
eco_report_spares
if {[llength $::eco_used] > $spare_limit} {
  error "eco: [llength $::eco_used] spare cells used, above the $spare_limit that a B0 change may take"
}

eco_route $reports

write_db $::env(RESULTS_DIR)/6_eco.odb
write_def $::env(RESULTS_DIR)/6_eco.def
file copy -force $::env(RESULTS_DIR)/6_eco.def $::env(RESULTS_DIR)/final/culion_l2.def

eco_timing "routed B0 top" $::env(RESULTS_DIR)/6_eco.spef
report_checks -path_delay max -through [get_nets $eligible] -fields {fanout cap slew} -digits 1
report_checks -path_delay max -to [get_pins [lmap flop $pending_flops {string cat [$flop getName] /D}]] -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
