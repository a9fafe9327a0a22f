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

# constraints, as after the clock tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# parasitics
# Each bank instance takes the bank's own extraction under its path.
read_spef $::env(TOP_SPEF)
set banks [get_cells -filter "ref_name == l2_bank" *]
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
}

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
foreach path $paths {
  puts $out [format "%9.1f  %s -> %s" [$path slack] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $out
puts [format "flat %s %s %s: worst slack %.1f ps" $::env(FLAT_CHECK) $mode $corner $worst]
if {$worst < 0} {
  error "flat timing: $::env(FLAT_CHECK) slack in mode $mode at $corner is negative"
}
