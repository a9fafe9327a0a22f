# B0 metal-only ECO: registers and spare cells by query, rewiring on metal,
# and the incremental route of every touched net

set ::eco_block [ord::get_db_block]
set ::eco_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::eco_touched {}
set ::eco_used {}

# Registers by their RTL names
# Synthesis appends the register kind ($_DFF_P_ and the like), and the
# database escapes the brackets.
set ::eco_registers {}
set ::eco_spares {}
foreach inst [$::eco_block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first "\$" $name]
  if {$cut > 0} {
    dict set ::eco_registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
  if {[regexp {^spare_[0-9]+_([a-z]+)[0-9]+$} $name -> kind]} {
    dict lappend ::eco_spares $kind $inst
  }
}

proc eco_register {name} {
  if {![dict exists $::eco_registers $name]} {
    error "eco: no register $name in the database"
  }
  return [dict get $::eco_registers $name]
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] has no output"
}

# 1 where the register's output is Q, 0 where it is QN
proc eco_output_high {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {[[$iterm getMTerm] getName] ne "QN"}]
    }
  }
  error "eco: [$inst getName] has no output"
}

proc eco_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "BLOCK" || [$master findMTerm CLK] ne "NULL"}]
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_is_scan_input {iterm} {
  return [expr {[[$iterm getMTerm] getName] in {SI SE}
                && [string match SDF* [[[$iterm getInst] getMaster] getName]]}]
}

# Functional loads of a net: scan inputs of the chains stay where they are.
proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![eco_is_scan_input $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc eco_is_master {inst pattern} {
  return [string match $pattern [[$inst getMaster] getName]]
}

# Copies of a net through buffers, the net itself first
proc eco_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [eco_loads [lindex $copies $index]] {
      set inst [$iterm getInst]
      if {[eco_is_master $inst BUF*]} {
        set out [eco_output $inst]
        if {$out ne "NULL" && $out ni $copies} {
          lappend copies $out
        }
      }
    }
  }
  return $copies
}

# The copy whose driver lies nearest to a point
proc eco_nearest_copy {net point} {
  lassign $point x y
  set best ""
  foreach copy [eco_copies $net] {
    lassign [eco_centre [eco_driver $copy]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $copy
    }
  }
  return $nearest
}

proc eco_mean {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [eco_centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Free spares
# A spare is free while each of its data inputs hangs on its group's tie
# and its output drives nothing but the scan chain.
proc eco_is_free {inst} {
  if {[lsearch -exact $::eco_used $inst] >= 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [eco_loads $net]]} {
      return 0
    }
    if {[$iterm isInputSignal] && ![eco_is_scan_input $iterm] && [[$iterm getMTerm] getName] ne "CLK"} {
      if {$net eq "NULL"} {
        return 0
      }
      set tie [eco_driver $net]
      if {$tie eq "NULL" || ![eco_is_master $tie TIELO*]} {
        return 0
      }
    }
  }
  return 1
}

proc eco_spare {kind point} {
  lassign $point x y
  set best ""
  foreach inst [dict get $::eco_spares $kind] {
    lassign [eco_centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {($best eq "" || $distance < $best) && [eco_is_free $inst]} {
      set best $distance
      set nearest $inst
    }
  }
  if {$best eq ""} {
    error "eco: no free spare of kind $kind"
  }
  return $nearest
}

# Free spares of KIND for the points of PLACES (key, point), matched one to
# one so that the longest distance is the least possible. Returns key, spare.
proc eco_match {places kind} {
  set free [lmap inst [dict get $::eco_spares $kind] {expr {[eco_is_free $inst] ? $inst : [continue]}}]
  set edges {}
  dict for {key point} $places {
    lassign $point x y
    foreach inst $free {
      lassign [eco_centre $inst] cx cy
      lappend edges [list [expr {abs($cx - $x) + abs($cy - $y)}] $key $inst]
    }
  }
  set edges [lsort -integer -index 0 $edges]
  set low [expr {[dict size $places] - 1}]
  set high [expr {[llength $edges] - 1}]
  set found [eco_match_within $places [lrange $edges 0 $high]]
  if {[dict size $found] < [dict size $places]} {
    error "eco: only [dict size $found] of [dict size $places] places find a free $kind spare"
  }
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    set trial [eco_match_within $places [lrange $edges 0 $middle]]
    if {[dict size $trial] == [dict size $places]} {
      set high $middle
      set found $trial
    } else {
      set low [expr {$middle + 1}]
    }
  }
  return [eco_match_within $places [lrange $edges 0 $high]]
}

# A largest one-to-one match of places to spares over EDGES (distance, key,
# spare), by augmenting paths, the shorter edges tried first
proc eco_match_within {places edges} {
  set ::eco_neighbours {}
  foreach edge $edges {
    dict lappend ::eco_neighbours [lindex $edge 1] [lindex $edge 2]
  }
  set ::eco_owner {}
  foreach key [dict keys $places] {
    set ::eco_seen {}
    eco_augment $key
  }
  set match {}
  dict for {inst key} $::eco_owner {
    dict set match $key $inst
  }
  return $match
}

proc eco_augment {key} {
  if {![dict exists $::eco_neighbours $key]} {
    return 0
  }
  foreach inst [dict get $::eco_neighbours $key] {
    if {[dict exists $::eco_seen $inst]} {
      continue
    }
    dict set ::eco_seen $inst 1
    if {![dict exists $::eco_owner $inst] || [eco_augment [dict get $::eco_owner $inst]]} {
      dict set ::eco_owner $inst $key
      return 1
    }
  }
  return 0
}

proc eco_touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::eco_touched [$net getName] $net
  }
}

# Rewiring
# Spares and their ties are dont_touch, which refuses any change of their
# connections. The flag is lifted for the change and set again after it.
proc eco_connect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    eco_touch $old
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  eco_touch $net
}

# A spare of KIND near POINT is taken first and wired later, so that the
# gates on the critical path get the nearest spares.
proc eco_reserve {kind point} {
  set inst [eco_spare $kind $point]
  lappend ::eco_used $inst
  return $inst
}

# A taken spare gate has the nets of PINS (pin, net, ...) on its inputs
# and drives a new net NAME.
proc eco_wire {inst pins name} {
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}}]
  if {[lsort $inputs] ne [lsort [dict keys $pins]]} {
    error "eco: [$inst getName] has the inputs $inputs, not [dict keys $pins]"
  }
  dict for {pin net} $pins {
    eco_connect [$inst findITerm $pin] $net
  }
  set output [odb::dbNet_create $::eco_block $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      eco_connect $iterm $output
    }
  }
  lassign [eco_centre $inst] x y
  puts [format "eco: %-22s %-24s at (%.2f, %.2f) drives %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $::eco_dbu}] [expr {double($y) / $::eco_dbu}] $name]
  return $output
}

proc eco_gate {kind pins name point} {
  return [eco_wire [eco_reserve $kind $point] $pins $name]
}

# A spare flop near POINT copies REGISTER: it takes the same data input,
# and its output, which also feeds the next flop of its scan chain, serves
# as the copy's QN. A data input from further than REACH (um) comes
# through spare buffers spaced along the way, so that its slew stays in
# bounds.
proc eco_clone {register point reach} {
  set inst [eco_reserve flop $point]
  set data [[$register findITerm D] getNet]
  lassign [eco_centre [eco_driver $data]] x0 y0
  lassign [eco_centre $inst] x1 y1
  set steps [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / ($reach * double($::eco_dbu))))}]
  for {set step 1} {$step < $steps} {incr step} {
    set along [list [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
    set data [eco_gate buf [list A $data] "eco_copy_[$inst getName]_$step" $along]
  }
  eco_connect [$inst findITerm D] $data
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    eco_connect $output [odb::dbNet_create $::eco_block "eco_copy_[$inst getName]"]
  }
  eco_touch [$output getNet]
  puts [format "eco: %-22s %-24s at (%.2f, %.2f) copies %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x1) / $::eco_dbu}] [expr {double($y1) / $::eco_dbu}] [string map {\\ {}} [$register getName]]]
  return [$output getNet]
}

proc eco_move_loads {loads net} {
  foreach iterm $loads {
    eco_connect $iterm $net
  }
}

# The complement of a net: the output of an inverter that it already
# drives, else of a spare inverter near POINT
proc eco_complement {net name point} {
  foreach iterm [eco_loads $net] {
    if {[eco_is_master [$iterm getInst] INV*]} {
      return [eco_output [$iterm getInst]]
    }
  }
  return [eco_gate inv [list A $net] $name $point]
}

proc eco_report_spares {} {
  set kinds {}
  foreach inst $::eco_used {
    dict incr kinds [[$inst getMaster] getName]
  }
  puts "eco: [llength $::eco_used] spare cells used: $kinds"
}

# Routing
# The wires of every touched net are removed and laid again by the global
# and the detailed router. No cell moves, so the fill stays as it is. The
# kit has no antenna rules, so the router puts in no diode or repeater.
proc eco_route {reports} {
  set removed 0
  dict for {name net} $::eco_touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "eco: [dict size $::eco_touched] nets touched, $removed wires removed"
  global_route -end_incremental
  check_placement -verbose
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/6_eco.drc.rpt -verbose 1
  check_antennas -report_file $reports/6_eco.antenna.rpt
}

proc eco_timing {title spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  puts "eco: $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
