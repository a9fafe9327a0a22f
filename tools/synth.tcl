# gatesyn: one level at the slow corner, from the environment that tools.mk sets

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries
# The first file sets the units (ps, fF), so the standard cells go ahead of
# the macros' views, which are in ns and pF.
foreach vt $::env(VT_TAGS) {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops come only from the
# scan swap after the floorplan, and the small xp and x1p cells are left
# out as the kit's own flow does, to ease routing.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Vt mix
# SLVT must end at no more than 35% of the cells. SYNTH_LEAK_PRICE raises
# the price of its leakage should the share come near that.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# registers
# Every register of the RTL keeps its name and its polarity, so that the
# layout can be compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set rtl_options [list -top $top]
foreach dir $::env(SYNTH_INCLUDE) {
  lappend rtl_options -include $dir
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# port budgets
# The budgets count from the registers' mean clock arrival, which is the
# ideal edge until the tree is built. Without a latency, gatesyn would count
# them from the clock's source and give every input the depth of the tree.
set_clock_latency 0 [all_clocks]

# clock gates
# The RTL places its own clock gates. An always-open one would be removed
# without dont_touch.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

# results
write_netlist $out/$top.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference.found $out/reference.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_self_check > $out/self_check.txt

# Vt mix
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set standard [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set mix [open $out/vt_mix.txt w]
dict for {vt count} $counts {
  puts $mix [format "%-6s %7d" $vt $count]
}
puts $mix [format "SLVT share %.1f%% of %d standard cells" [expr {100.0 * [dict get $counts SL] / max(1, $standard)}] $standard]
close $mix
