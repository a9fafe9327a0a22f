# Report of a stage's checkpoint at the slow corner: timing, area, cells
# and a trial global route

set stage $::env(REPORT_STAGE)
set flow_input $::env(RESULTS_DIR)/$stage.odb
source [file dirname [info script]]/load.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/$stage.rpt
set summary $::env(REPORTS_DIR)/$stage.summary

# cells by kind and Vt
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 taps 0 macros 0 L 0 R 0 SL 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    dict incr counts $vt
  }
  if {[string match SDFH* $name]} {
    dict incr counts scan_flops
  }
  if {[string match DFF* $name] || [string match SDF* $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
  if {[string match BUF* $name]} {
    dict incr counts buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]

# trial global route
# The clock has no tree yet, so nets of over 1,000 pins are left out.
set congestion $::env(REPORTS_DIR)/$stage.congestion.rpt
file delete $congestion
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_report_file $congestion
set overflow 0
if {[file exists $congestion]} {
  set file [open $congestion]
  set overflow [regexp -all -line {^violation type} [read $file]]
  close $file
}

# figures
set worst [expr {[worst_slack -max] / 1000.0}]
set wns [expr {min(0.0, $worst)}]
set tns [expr {[total_negative_slack -max] / 1000.0}]
set hold [expr {[worst_slack -min] / 1000.0}]
set out [open $summary w]
puts $out "stage $stage"
puts $out [format "worst_slack_ns %.3f" $worst]
puts $out [format "wns_ns %.3f" $wns]
puts $out [format "tns_ns %.3f" $tns]
puts $out [format "hold_ns %.3f" $hold]
puts $out "overflow $overflow"
puts $out [format "area_um2 %.0f" $cell_area]
puts $out [format "core_um2 %.0f" $core_area]
puts $out [format "utilization_pct %.1f" $utilization]
puts $out [format "slvt_pct %.1f" $slvt]
dict for {kind count} $counts {
  puts $out "$kind $count"
}
close $out

# paths
set out [open $report w]
puts $out [exec cat $summary]
close $out
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
