# Placement: scan flops, a first placement, scan chains by location, then
# timing-driven placement, port buffers, design repair and legalisation

set flow_input $::env(RESULTS_DIR)/2_pdn.odb
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops
# Every DFFHQN becomes the SDFH of the same size and Vt, under the same
# name. SDFH has QN alone, like DFFHQN, so the data pins keep their nets.
# Flops named in SCAN_EXCLUDE (synchronizers) stay as they are.
set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded $::env(SCAN_EXCLUDE)
}
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set name [$inst getName]
  set kept 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set kept 1
    }
  }
  if {$kept} {
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx$size$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "place: $swapped flops swapped for scan flops"

# first placement, for the chains
global_placement -density $::env(PLACE_DENSITY)

# scan chains
# SCAN_DOMAINS pairs each clock with its first chain and chain count. The
# clock's scan flops are cut into that many strips by x. Each strip is
# walked up its west half and down its east half, in rows of 2 um and
# turning at every row, so that both ends of the chain come back to the
# ports on the south edge. Every SDFH inverts, so a chain carries its data
# inverted at odd flops.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set snake_row [expr {2.0 * $dbu}]
set stitched 0
foreach {clock chains} $::env(SCAN_DOMAINS) {
  lassign $chains first count
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $strip] / 2}]
    set ordered {}
    foreach side [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] order {-increasing -decreasing} {
      set rows {}
      foreach flop $side {
        dict lappend rows [expr {int([lindex $flop 2] / $snake_row)}] $flop
      }
      set turn 0
      foreach row [lsort -integer $order [dict keys $rows]] {
        set along [lsort -integer -index 1 [dict get $rows $row]]
        if {$turn} {
          set along [lreverse $along]
        }
        lappend ordered {*}$along
        set turn [expr {!$turn}]
      }
    }

    set index [expr {$first + $chain}]
    set port [$block findBTerm "scan_in\[$index\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $port connect $previous
    }
    foreach flop $ordered {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $previous
      }
    }

    # The scan output takes the chain's last net. Its old driver, a tie
    # cell behind a port buffer, goes once nothing else reads it.
    set port [$block findBTerm "scan_out\[$index\]"]
    set dead [list [$port getNet]]
    $port disconnect
    $port connect $previous
    while {[llength $dead]} {
      set net [lindex $dead 0]
      set dead [lrange $dead 1 end]
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads} {
        continue
      }
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend dead [$input getNet]
          }
        }
        odb::dbInst_destroy $driver
      }
      if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
    }
    incr stitched [llength $ordered]
  }
}
puts "place: $stitched scan flops stitched"

# timing-driven placement
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)

# port buffers and design repair
# scan_en is held at 0 by the functional constraints, and a port under
# case analysis gets neither a port buffer nor a buffer tree. It is freed
# for these two steps, since every scan flop and clock gate loads it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the scan flops and of the new buffers
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
