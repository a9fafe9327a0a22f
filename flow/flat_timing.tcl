# Flat timing of the top and its eight banks, each level with the
# parasitics extracted from its own final layout

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set platform $::env(PLATFORM_DIR)
set report $::env(FLAT_REPORT)

# libraries of the corner
foreach vt $::env(VT_TAGS) {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# netlists
# The bank's netlist defines l2_bank, so the top links through it.
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design culion_l2

# parasitics
# Each bank instance takes the bank's own extraction under its path.
read_spef $::env(TOP_SPEF)
set banks [get_cells -filter "ref_name == l2_bank" *]
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
}

# constraints of the top's run, written in ns, with propagated clocks
set_cmd_units -time ns
read_sdc $::env(FLAT_SDC)
set_cmd_units -time ps

# checks
set out [open $report w]
if {$::env(FLAT_CHECK) eq "setup"} {
  set worst [worst_slack -max]
  set paths [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack]
} else {
  set worst [worst_slack -min]
  set paths [find_timing_paths -path_delay min -group_path_count 20 -sort_by_slack]
}
puts $out "flat $::env(FLAT_CHECK) mode $mode corner $corner banks [llength $banks]"
puts $out [format "worst_slack_ps %.1f" $worst]
# A path's slack comes in seconds, the worst slack in the libraries' ps.
foreach path $paths {
  puts $out [format "%9.1f  %s -> %s" [expr {[$path slack] * 1e12}] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

# clock arrival at the registers of each level
# The top's tree clocks each bank's clk pin early by the bank's own
# insertion delay, so the registers of both levels should share one mean
# arrival. A difference beyond the 30 ps port window is a miss.
set top_arrivals {}
set bank_arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    continue
  }
  if {[string match u_bank* [get_full_name $pin]]} {
    lappend bank_arrivals $arrival
  } else {
    lappend top_arrivals $arrival
  }
}
if {[llength $top_arrivals] == 0 || [llength $bank_arrivals] == 0} {
  error "flat timing: no clock arrival found at the registers of one level"
}
set spread 0.0
foreach {level arrivals} [list top $top_arrivals bank $bank_arrivals] {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set sorted [lsort -real $arrivals]
  set mean_$level $mean
  puts $out [format "clock_arrival_ps %s registers %d min %.1f mean %.1f max %.1f" $level [llength $arrivals] \
    [lindex $sorted 0] $mean [lindex $sorted end]]
}
set spread [expr {abs($mean_bank - $mean_top)}]
puts $out [format "clock_mean_difference_ps %.1f" $spread]
close $out

puts [format "flat %s %s %s: worst slack %.1f ps, mean clock arrival top %.1f ps, banks %.1f ps" \
  $::env(FLAT_CHECK) $mode $corner $worst $mean_top $mean_bank]
if {$worst < 0} {
  error "flat timing: $::env(FLAT_CHECK) slack in mode $mode at $corner is negative"
}
if {$spread > 30.0} {
  error [format "flat timing: the banks' mean clock arrival is %.1f ps from the top's" $spread]
}
