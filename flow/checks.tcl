# Landing checks on a placed checkpoint: constraints, macros, supplies

set stage $::env(CHECK_STAGE)
set flow_input $::env(RESULTS_DIR)/$stage.odb
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# unconstrained endpoints and unclocked registers
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -generated_clocks -loops]} {
  lappend failures "constraints: check_setup found unconstrained endpoints, unclocked registers or loops"
}

# macros
# Each is fixed in place, inside the core, on the placement grid, in an
# allowed orientation, and overlaps no other macro.
set core [$block getCoreArea]
set allowed {R0 R180 MX MY}
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name: status [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  if {[$inst getOrient] ni $allowed} {
    lappend failures "macro $name: orientation [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend failures "macro $name: off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend failures "macro $name: overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies
# Every supply pin of every instance is on a supply net of its own kind.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "supply: [expr {$unconnected - 10}] more supply pins unconnected"
}

foreach failure $failures {
  puts "CHECK FAIL $failure"
}
if {[llength $failures] > 0} {
  error "checks: [llength $failures] failures on $stage"
}
puts "CHECK PASS $stage"
