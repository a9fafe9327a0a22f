# Culion-L2 top: the channels beside the south-row banks are closed to
# signal routing below M7
#
# The north row's links climb about 235 um past the south row, where no
# cell can stand to break them. Over a bank they can only take M7, but the
# 11.6 um channels between the south-row banks offer M2 to M6 as well, and
# the router sent some climbs up a channel on M3 or M5, which have 1.5 to 3
# times M7's resistance per um.
# Those were the pins over the slew limit in run 143: in the sign-off
# extraction u_bank7/in_data[121] (234 um of M5, 4.46 kOhm) read 0.361 ns
# against 0.32, while the 589 north-row nets that climb on M7 alone read at
# most 0.196 ns. Nothing else runs in these regions: the channels have no
# rows, the supply mesh there is M7 to M9, and the links to the south row
# enter it from the hub band below. Closing M2 to M6 there leaves every
# climb on M7. The west band above its rows stays open: u_bank5's links to
# the core ports come down it to the band's rows, and with it closed they
# crowded its M7, lost their wider spacing and went round by up to 400 um
# (run 147).
#
# The closure is a routing obstruction on each of those layers, which both
# routers keep to and the database carries into the ECO stages. A capacity
# cut in the global router alone was not enough: the nets that the repair
# after global routing added went up the channels again in the incremental
# route, and 123 north-row nets still took over 60 um there (run 146).
# Sourced once, by the routing stage, ahead of its global route.

proc close_link_channels {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "l2_bank"} {
      lappend banks [$inst getBBox]
    }
  }
  set south_bottom 1e12
  foreach box $banks {
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
  }
  set south {}
  foreach box $banks {
    if {[$box yMin] == $south_bottom} {
      lappend south [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set south [lsort -integer -index 0 $south]
  if {[llength $south] != 5} {
    error "channels: expected 5 south-row banks, found [llength $south]"
  }
  # The regions start 5 um above the banks' bottom edge, so that the
  # south row's own pins stay reachable from the band, and end at the top
  # edge, below the channel that leads to the north row's pins.
  set bottom [expr {$south_bottom / double($dbu) + 5.0}]
  set top [expr {[lindex $south 0 3] / double($dbu)}]
  set regions {}
  for {set index 0} {$index < 4} {incr index} {
    set left [expr {[lindex $south $index 1] / double($dbu)}]
    set right [expr {[lindex $south [expr {$index + 1}] 0] / double($dbu)}]
    lappend regions [list $left $bottom $right $top]
  }
  set tech [ord::get_db_tech]
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    foreach layer {M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    puts [format "channels: M2 to M6 closed in (%.2f %.2f) (%.2f %.2f)" {*}$region]
  }
}
