# Culion-L2 top scan order by clock tree, on the routed and extracted
# database of the ECO stage

# The chains were stitched by location before the tree, so many shift paths
# ran between leaves that share little of the clock path, and 10,640 of the
# 13,357 hold buffers of run 133 sat on scan inputs. Across two leaves the
# 5% derate splits the unshared part of the path, and bins of arrival alone
# still left 4,604 endpoints short (run 137). Here each chain keeps its flops
# and its ports but is stitched again in the order of the clock tree: leaves
# follow one another depth first, so that neighbours share the longest
# common path, a later branch ahead of an earlier one at every fork, and
# the flops of one leaf are walked in rows of 2 um. Repair put some scan
# inputs behind buffers and inverters, clock inverter cells among them,
# which the walk along a chain passes. The nets whose loads changed are
# returned.

proc scan_next {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

proc scan_head {port} {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(input|port_buffer)} [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The key of a register's clock path: from the root down, each clock cell's
# name behind its arrival with the sign turned, so that later branches sort
# first.
proc clock_path_key {clock_pin} {
  set key {}
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    set output ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      break
    }
    set driver [$output getInst]
    set arrival [get_property [get_pins [$driver getName]/[[$output getMTerm] getName]] arrival_max_rise]
    set key [linsert $key 0 [list [expr {-$arrival}] [$driver getName]]]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $key
}

proc compare_scan_keys {left right} {
  set left_key [lindex $left 0]
  set right_key [lindex $right 0]
  foreach a $left_key b $right_key {
    if {$a eq ""} {
      return -1
    }
    if {$b eq ""} {
      return 1
    }
    lassign $a left_arrival left_name
    lassign $b right_arrival right_name
    if {$left_name ne $right_name} {
      if {$left_arrival != $right_arrival} {
        return [expr {$left_arrival < $right_arrival ? -1 : 1}]
      }
      return [string compare $left_name $right_name]
    }
  }
  return 0
}

# Flops of one leaf in rows of 2 um, turning at every row
proc snake_leaves {entries} {
  set ordered {}
  set group {}
  set leaf ""
  foreach entry [concat $entries [list {{} {} {} {}}]] {
    lassign $entry flop key row_index x
    if {$key ne $leaf && [llength $group]} {
      set rows {}
      foreach member $group {
        dict lappend rows [lindex $member 2] $member
      }
      set turn 0
      foreach line [lsort -integer [dict keys $rows]] {
        set along [lsort -integer -index 3 [dict get $rows $line]]
        if {$turn} {
          set along [lreverse $along]
        }
        foreach member $along {
          lappend ordered [lindex $member 0]
        }
        set turn [expr {!$turn}]
      }
      set group {}
    }
    set leaf $key
    if {$flop ne ""} {
      lappend group $entry
    }
  }
  return $ordered
}

proc scan_order {block domains} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row [expr {2.0 * $dbu}]
  set touched {}
  set total 0
  foreach {clock chains} $domains {
    lassign $chains first count
    for {set index $first} {$index < $first + $count} {incr index} {
      set head [scan_head [$block findBTerm "scan_in\[$index\]"]]
      set flops {}
      set flop [scan_next $head]
      while {$flop ne ""} {
        lappend flops $flop
        set flop [scan_next [[$flop findITerm QN] getNet]]
      }

      # the chain's last net reaches scan_out through the port buffer
      set tail_pin ""
      foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set tail_pin [[$iterm getInst] findITerm A]
        }
      }
      if {$tail_pin eq "" || [llength $flops] == 0} {
        error "scan order: chain $index has no buffer at scan_out or no flops"
      }

      set keys {}
      foreach flop $flops {
        set key [clock_path_key [$flop findITerm CLK]]
        lassign [$flop getLocation] x y
        lappend keys [list $key [expr {int($y / $row)}] $x $flop]
      }
      set ordered {}
      foreach entry [lsort -command compare_scan_keys $keys] {
        lassign $entry key row_index x flop
        lappend ordered [list $flop $key $row_index $x]
      }
      set ordered [snake_leaves $ordered]
      set previous $head
      foreach flop $ordered {
        set scan_input [$flop findITerm SI]
        set old [$scan_input getNet]
        if {$old ne $previous} {
          dict set touched [$old getName] 1
          dict set touched [$previous getName] 1
          $scan_input disconnect
          $scan_input connect $previous
        }
        set previous [[$flop findITerm QN] getNet]
      }
      set old [$tail_pin getNet]
      if {$old ne $previous} {
        set port_buffer [$tail_pin getInst]
        set kept [$port_buffer isDoNotTouch]
        $port_buffer setDoNotTouch 0
        dict set touched [$old getName] 1
        dict set touched [$previous getName] 1
        $tail_pin disconnect
        $tail_pin connect $previous
        $port_buffer setDoNotTouch $kept
      }
      incr total [llength $ordered]
      puts "scan order: chain $index, [llength $ordered] flops on [llength [lsort -unique [lmap entry $keys {lindex $entry 0}]]] leaves"
    }
  }

  # Buffers that fed only old scan inputs go.
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
  puts "scan order: $total scan flops stitched again in clock tree order, $removed scan buffers removed"

  set nets {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
