# Culion-L2 top floorplan: L-shaped die, two bank rows over the hub band

set flow_input $::env(SYNTH_NETLIST)
source [file dirname [info script]]/../load.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Bank instances and outline
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l2_bank"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "floorplan: expected 8 instances of l2_bank, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# Band and channel sizes
# The hub band is sized by the links that leave the hub eastwards on M4 and
# M6, about 1,800 wires, and the top's own cells fill only a tenth of its
# rows. The west band holds the core ports' ingress and egress. Bank
# positions are snapped down to 0.576 um, the common multiple of the M3, M5
# and M7 track pitches, so that every bank keeps its pins on the top's
# vertical tracks and no channel grows past 12 um.
set channel 12.0
set west_band 29.952
set hub_band 80.0
set track_step 0.576
set row_height 0.27
set bank_pitch_x [expr {floor(($bank_width + $channel) / $track_step) * $track_step}]
set bank_pitch_y [expr {floor(($bank_height + $channel) / $row_height) * $row_height}]
set south_y [expr {round($hub_band / $row_height) * $row_height}]
set north_y [expr {$south_y + $bank_pitch_y}]

# Die and core outline
# The core edge is snapped outwards to whole sites and rows, and the die
# keeps a 2.16 um margin around it. The notch for the cluster's
# power-management block is cut out of both polygons above u_bank3 and
# u_bank4, from the bottom of the north row up.
set edge 2.16
set site_width 0.054
set core_right [expr {$edge + ceil(($west_band + 4 * $bank_pitch_x + $bank_width - $edge) / $site_width) * $site_width}]
set core_top [expr {$edge + ceil(($north_y + $bank_height - $edge) / $row_height) * $row_height}]
set die_width [expr {$core_right + $edge}]
set die_height [expr {$core_top + $edge}]
set notch_x [expr {$west_band + 3 * $bank_pitch_x}]
set notch_y $north_y
set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y \
  $notch_x $die_height 0 $die_height]
set core_polygon [list $edge $edge $core_right $edge $core_right [expr {$notch_y - $edge}] \
  [expr {$notch_x - $edge}] [expr {$notch_y - $edge}] [expr {$notch_x - $edge}] $core_top \
  $edge $core_top]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Bank placement
# South row u_bank0..u_bank4 faces the hub band, north row u_bank5..u_bank7
# stands over u_bank0..u_bank2. Every bank is R0 so its link pins face south.
foreach inst $banks {
  set index [string range [$inst getName] [string length u_bank] end]
  if {$index < 5} {
    set column $index
    set y $south_y
  } else {
    set column [expr {$index - 5}]
    set y $north_y
  }
  set x [expr {$west_band + $column * $bank_pitch_x}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Keep-outs
# Standard cells stay in the hub band and the west band, 2 um clear of every
# bank. The channels carry only wires and the supply mesh, so the rows above
# the band are cut back to the west band. The rest of the band's rows is
# room for the clock tree, repair and the spare groups. The west band keeps
# rows only up to 15 um above the last core port. Above that no logic needs
# to stand, and cells there drove the north row's inputs along the channel
# from up to 380 um away, and needed spare groups whose flops found no
# register leaf within reach (run 133).
set halo 2.0
set band_top [expr {$south_y - $halo}]
set west_edge [expr {$west_band - $halo}]
set west_top 200.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMax]] <= $band_top + 0.001} {
    continue
  }
  if {[um [$box yMax]] > $west_top} {
    odb::dbRow_destroy $row
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set keep [expr {int(floor(($west_edge * $dbu - [lindex $origin 0]) / [$site getWidth]))}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient \
    HORIZONTAL $keep [$site getWidth]
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Pins
# Core ports sit on the west edge, a 45 um stretch per port from the south
# corner, so each port's ingress and egress registers can stand next to them.
# Memory side, snoop, APB, clock and reset take the south edge under the hub.
# Each bank's eight scan chains enter and leave under its own column, since
# in functional mode they carry the memory side's port budget, and the
# top's own chains stay with the hub. The notch edges get no pins.
set core_stretch 45.0
for {set port 0} {$port < 4} {incr port} {
  set low [expr {5.0 + $port * $core_stretch}]
  set high [expr {$low + $core_stretch}]
  set_io_pin_constraint -pin_names [get_ports core${port}_*] -region left:$low-$high
}
set_io_pin_constraint -pin_names [get_ports mem_*] -region bottom:40-160
set_io_pin_constraint -pin_names [get_ports snp_*] -region bottom:160-240
set_io_pin_constraint -pin_names [get_ports {apb_* pclk presetn}] -region bottom:240-280
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_en}] -region bottom:280-300

set bank_chains 8
set chains [llength [get_ports scan_in*]]
set hub_chains {}
for {set chain [expr {[llength $banks] * $bank_chains}]} {$chain < $chains} {incr chain} {
  lappend hub_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names [get_ports $hub_chains] -region bottom:300-330
foreach inst $banks {
  set index [string range [$inst getName] [string length u_bank] end]
  set column [expr {$index < 5 ? $index : $index - 5}]
  set low [expr {$west_band + $column * $bank_pitch_x + 5.0}]
  set high [expr {$low + $bank_width - 10.0}]
  set scan_ports {}
  for {set chain [expr {$index * $bank_chains}]} {$chain < ($index + 1) * $bank_chains} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set_io_pin_constraint -pin_names [get_ports $scan_ports] -region bottom:$low-$high
}
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2 -min_distance 2 \
  -min_distance_in_tracks

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
