# l2_bank floorplan: outline, macros, rows, taps and pins

set flow_input $::env(SYNTH_NETLIST)
source [file dirname [info script]]/../load.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# area after the scan swap
# Every DFFHQN becomes the SDFH of its size and Vt after the floorplan, so
# the outline is sized for the scan flops.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])(_ASAP7_75t_.*)$} [$master getName] -> size vt]} {
    set scan [[ord::get_db] findMaster SDFHx$size$vt]
    set area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# outline
# The width follows the top's floorplan (five banks and four 12 um channels
# in a row), and the height gives the 52% utilization.
set utilization 0.52
set core_width [expr {round(140.0 / $site_width) * $site_width}]
set core_height [expr {ceil(($cell_area + $macro_area) / $utilization / $core_width / $row_height) * $row_height}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts [format "floorplan: cells %.0f um2 after scan, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# macros by kind
# Ways are numbered in the order of the instance names.
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
set data_macros [macros_of $block fakeram_256x128]
set tag_macros [macros_of $block fakeram7_64x28]
if {[llength $data_macros] != 8 || [llength $tag_macros] != 8} {
  error "floorplan: expected 8 data and 8 tag macros, found [llength $data_macros] and [llength $tag_macros]"
}
set data_master [[lindex $data_macros 0] getMaster]
set data_width [expr {[$data_master getWidth] / double($dbu)}]
set data_height [expr {[$data_master getHeight] / double($dbu)}]
set tag_master [[lindex $tag_macros 0] getMaster]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]

# data subarrays
# Four columns of two: A and B face the west channel, C and D the east
# one, and B and C stand back to back. All pins are on one side edge, so
# A and C are turned R180 and B and D mirrored MX. Either way the address,
# enable and clock pins come to the macro's south end, nearest the tag
# pipeline.
set channel [expr {($core_width - 4 * $data_width) / 2}]
set column_x [list 0.0 [expr {$data_width + $channel}] [expr {2 * $data_width + $channel}] [expr {$core_width - $data_width}]]
set column_orient {R180 MX R180 MX}

# Flipped, the macros' M4 pins fall on the tracks only where their lower
# edge is 0.024 um above a multiple of 0.048 um, so the upper row is
# snapped down to that from the core's top.
set pin_pitch 0.048

# Stacked macros stand four M4 pitches apart. Their first pin lies 48 nm
# from the edge, and abutting obstructions leave no legal way to reach it
# (run 007).
set stack_gap 0.192
set lower_y [expr {floor(($margin + $core_height - 2 * $data_height - $stack_gap - 0.024) / $pin_pitch) * $pin_pitch + 0.024}]
set band_height [expr {$lower_y - $margin}]
puts [format "floorplan: channels %.2f um, logic band %.2f um" $channel $band_height]

# Way w sits in column (w / 4) * 2 + w % 2, the lower row for ways 0, 1, 4
# and 5, so that each channel serves four ways.
foreach inst $data_macros way {0 1 2 3 4 5 6 7} {
  set column [expr {($way / 4) * 2 + $way % 2}]
  set row [expr {($way % 4) / 2}]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$margin + [lindex $column_x $column]}] [expr {$lower_y + $row * ($data_height + $stack_gap)}]] \
    -orientation [lindex $column_orient $column]
}

# tag macros
# Two under each column, at the top of the logic band, facing the same
# channel as the column's data macros. B's and C's stacks meet at the
# middle so that no sliver is left between them.
set tag_x [list 0.0 [expr {[lindex $column_x 2] - $tag_width}] [lindex $column_x 2] [expr {$core_width - $tag_width}]]
foreach inst $tag_macros way {0 1 2 3 4 5 6 7} {
  set column [expr {($way / 4) * 2 + $way % 2}]
  set row [expr {($way % 4) / 2}]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$margin + [lindex $tag_x $column]}] [expr {$lower_y - ($row + 1) * ($tag_height + $stack_gap)}]] \
    -orientation [lindex $column_orient $column]
}

foreach inst [concat $data_macros $tag_macros] {
  $inst setPlacementStatus FIRM
}

# rows, halos and taps
# Rows stop 1.08 um from the macros' sides and 0.54 um from their ends.
# Taps stand 50 um apart in a row and 25 um apart between neighbouring
# rows, and every row end has one, so no cell lies more than 25 um from a
# tap (the kit allows 30 um).
set halo_x 1.08
set halo_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# pins
# Every port is on the south edge, on M5, where the top's hub band and
# links are.
set_io_pin_constraint -region bottom:* -pin_names [lmap port [$block getBTerms] { $port getName }]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
