# l2_bank B0: a subarray with a hint pending does not go to sleep
# (sleep_allowed gains & ~hint_pending in every g_subarray[*].u_sleep_ctrl)

set flow_input $::env(A0_ODB)
source [file dirname [info script]]/../load.tcl
source [file dirname [info script]]/eco.tcl

set reports $::env(REPORTS_DIR)
file mkdir $reports $::env(RESULTS_DIR)/final
set subarrays 8

global_route -start_incremental

# Sleep enable at each subarray
# In the RTL the register sleep_enable reaches each sleep controller only
# through sleep_allowed, so the pin where it enters one subarray's logic,
# and no other, can take sleep_enable & ~hint_pending in its place. The
# walk follows the register's output through inverters and buffers and
# keeps the polarity of each net.
proc endpoints {net depth} {
  set ends {}
  foreach iterm [eco_loads $net] {
    set inst [$iterm getInst]
    if {[eco_is_register $inst] || $depth == 0} {
      dict set ends [string map {\\ {}} [$inst getName]] 1
      continue
    }
    set out [eco_output $inst]
    if {$out ne "NULL"} {
      set ends [dict merge $ends [endpoints $out [expr {$depth - 1}]]]
    }
  }
  return $ends
}

set enable [eco_register sleep_enable]
set polarity [dict create [eco_output $enable] [eco_output_high $enable]]
set entries {}
set queue [list [eco_output $enable]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set high [dict get $polarity $net]
  foreach iterm [eco_loads $net] {
    set inst [$iterm getInst]
    if {[eco_is_master $inst INV*] || [eco_is_master $inst BUF*]} {
      set out [eco_output $inst]
      dict set polarity $out [expr {[eco_is_master $inst INV*] ? !$high : $high}]
      lappend queue $out
      continue
    }
    set ends [dict keys [endpoints [eco_output $inst] 12]]
    if {[llength $ends] != 1 || ![regexp {^g_subarray\[([0-9]+)\]\.u_sleep_ctrl\.sleeping\$} [lindex $ends 0] -> index]} {
      error "eco: sleep_enable reaches [join $ends {, }] through [$inst getName]"
    }
    dict lappend entries $index [list $iterm $high]
  }
}
set enable_high {}
set enable_low {}
dict for {net high} $polarity {
  if {$high} {
    lappend enable_high $net
  } else {
    lappend enable_low $net
  }
}

# Drivers of the gates
# The gates are spread over the logic band. Hung on the enable flop's own
# output they saw 0.35 ns of slew at SS (limit 0.32), so a spare buffer in
# their midst drives them.
set sources {}
foreach high {1 0} {
  set users {}
  dict for {index list} $entries {
    foreach entry $list {
      if {[lindex $entry 1] == $high} {
        lappend users [[lindex $entry 0] getInst]
      }
    }
  }
  if {![llength $users]} {
    continue
  }
  set nets [expr {$high ? $enable_low : $enable_high}]
  if {![llength $nets]} {
    error "eco: sleep_enable is not found in the polarity that the gates need"
  }
  set point [eco_mean $users]
  dict set sources $high [eco_gate buf [list A [eco_nearest_copy [lindex $nets 0] $point]] eco_sleep_enable_drive_$high $point]
}

# Gates
# A pin that sees sleep_enable high gets NOR2(~sleep_enable, hint_pending),
# one that sees it low NAND2(sleep_enable, ~hint_pending). Where a gate
# needs the flag in the polarity that its flop lacks, an inverter that A0
# already has on the flop serves, else a spare one.
for {set index 0} {$index < $subarrays} {incr index} {
  if {![dict exists $entries $index]} {
    error "eco: sleep_enable does not reach g_subarray\[$index\]"
  }
  set flag [eco_register g_subarray\[$index\].u_sleep_ctrl.hint_pending]
  set loads {}
  foreach entry [dict get $entries $index] {
    lassign $entry iterm high
    dict lappend loads $high $iterm
  }
  set point [eco_mean [lmap iterm [concat {*}[dict values $loads]] {$iterm getInst}]]
  set flag_out [eco_output $flag]
  if {[dict exists $loads 1]} {
    set flag_high $flag_out
    if {![eco_output_high $flag]} {
      set flag_high [eco_complement $flag_out eco_hint_pending_$index $point]
    }
    set gated [eco_gate nor [list A [dict get $sources 1] B $flag_high] eco_sleep_enable_$index $point]
    eco_move_loads [dict get $loads 1] $gated
  }
  if {[dict exists $loads 0]} {
    set flag_low $flag_out
    if {[eco_output_high $flag]} {
      set flag_low [eco_complement $flag_out eco_hint_pending_n_$index $point]
    }
    set gated [eco_gate nand [list A [dict get $sources 0] B $flag_low] eco_sleep_enable_n_$index $point]
    eco_move_loads [dict get $loads 0] $gated
  }
}
eco_report_spares

eco_route $reports

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
file copy -force $::env(RESULTS_DIR)/6_final.def $::env(RESULTS_DIR)/final/l2_bank.def

eco_timing "routed B0 bank" $::env(RESULTS_DIR)/6_final.spef
