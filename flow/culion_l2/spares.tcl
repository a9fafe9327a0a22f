# Culion-L2 top spare cells: a group in every tile of the hub band and the
# west band, its flop on the ungated clk and in the nearest top chain

set flow_input $::env(RESULTS_DIR)/3_place.odb
source [file dirname [info script]]/../load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $dbu)}]

# Group contents
# The top carries about 200 groups at a 20 um pitch, so each gets one flop
# and one or two gates of each kind. Two flops a group would push the
# longest top chain close to its 1,000 flops.
set vt _ASAP7_75t_R
set group_cells {
  flop SDFHx1 1
  nand NAND2x1 2
  nor NOR2x1 2
  aoi AOI22x1 1
  oai OAI22x1 1
  inv INVx1 2
  buf BUFx2 1
  xor XOR2x1 1
}
set tie_master [$db findMaster TIELOx1$vt]

# Regions
# Rows with the same ends that lie one on another make a region. The top
# has two: the hub band, whose rows run the whole width, and the west band,
# whose rows stop short of the first bank column. The channels have none.
set extents {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend extents [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set regions {}
dict for {extent spans} $extents {
  lassign $extent x0 x1
  set spans [lsort -integer -index 0 $spans]
  lassign [lindex $spans 0] y0 y1
  foreach span [lrange $spans 1 end] {
    lassign $span low high
    if {$low > $y1} {
      lappend regions [list $x0 $y0 $x1 $y1]
      set y0 $low
    }
    set y1 $high
  }
  lappend regions [list $x0 $y0 $x1 $y1]
}

# Tiles
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set centres {}
foreach region $regions {
  lassign $region x0 y0 x1 y1
  set columns [expr {max(1, int(ceil(($x1 - $x0) / double($pitch))))}]
  set lines [expr {max(1, int(ceil(($y1 - $y0) / double($pitch))))}]
  set width [expr {($x1 - $x0) / double($columns)}]
  set height [expr {($y1 - $y0) / double($lines)}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list [expr {round($x0 + ($column + 0.5) * $width)}] [expr {round($y0 + ($line + 0.5) * $height)}]]
    }
  }
}
puts "spares: [llength $regions] regions, [llength $centres] groups"

# Chain flops on the ungated clk
# Spare flops join only these. A flop behind a response-buffer clock gate
# would sit on a gated leaf, and one of the APB block on pclk would mix
# the domains of chain 81.
set clock [[$block findBTerm clk] getNet]
set chain_flops {}
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend chain_flops [list $inst $x $y]
}
puts "spares: [llength $chain_flops] chain flops on the ungated clk"

# Groups
# The cells of a group are set in rows of at most 4 um around the centre
# and legalised below. Every input is tied low. Gates and ties are
# dont_touch. The flops are not, because the clock tree must reach them.
# A group gets its flop only where a chain flop on the ungated clk lies
# within SPARE_LEAF_REACH um, so that the tree can hang it on that flop's
# leaf. The east half of the hub band holds the response buffers' gated
# slots, and there 79 spare flops found no such leaf and got leaves of their
# own (run 135).
set reach [expr {$::env(SPARE_LEAF_REACH) * $dbu}]
set group 0
set spare_area 0.0
set flopless 0
foreach centre $centres {
  lassign $centre cx cy
  set nearest ""
  set best 0
  foreach flop $chain_flops {
    lassign $flop other x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $other
      set best $distance
    }
  }
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  set placed [list $tie]

  foreach {kind cell count} $group_cells {
    if {$kind eq "flop" && $best > $reach} {
      incr flopless
      continue
    }
    set master [$db findMaster $cell$vt]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${group}_$kind$index]
      lappend placed $inst
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$kind eq "flop" && [[$iterm getMTerm] getName] in {CLK SI SE}} {
          continue
        }
        $iterm connect $low
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
        continue
      }

      # The flop goes into the chain just ahead of the nearest chain flop
      # and shares its scan enable net.
      [$inst findITerm CLK] connect $clock
      [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
      set scan_input [$nearest findITerm SI]
      set previous [$scan_input getNet]
      $scan_input disconnect
      [$inst findITerm SI] connect $previous
      set link [odb::dbNet_create $block spare_${group}_scan$index]
      [$inst findITerm QN] connect $link
      $scan_input connect $link
    }
  }
  $tie setDoNotTouch 1
  $low setDoNotTouch 1

  set x [expr {$cx - 2 * $dbu}]
  set y [expr {$cy - $cy % $row_height}]
  foreach inst $placed {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $cx + 2 * $dbu} {
      set x [expr {$cx - 2 * $dbu}]
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
  }
  incr group
}

# Share of the top's cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" || [string match CORE_TIE* [$master getType]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts "spares: $flopless groups without a flop"
puts [format "spares: %d groups, %.1f um2 of %.1f um2 of cells (%.2f%%)" $group $spare_area $cell_area [expr {100.0 * $spare_area / $cell_area}]]

# Legal placement and supplies
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/3_spares.odb
write_def $::env(RESULTS_DIR)/3_spares.def
