# Libraries of one corner, the stage's input and the constraints
# The stage sets flow_input: a netlist for the floorplan, else the
# checkpoint that it starts from. The corner is the slow one unless
# LIB_CORNER names another (TT, FF). LIB_CORNERS names several for one
# session (SS FF), as the repairs after the clock tree need.

set platform $::env(PLATFORM_DIR)
set corner SS
if {[info exists ::env(LIB_CORNER)]} {
  set corner $::env(LIB_CORNER)
}
set corners [list $corner]
if {[info exists ::env(LIB_CORNERS)] && [llength $::env(LIB_CORNERS)] > 1} {
  set corners $::env(LIB_CORNERS)
  define_corners {*}$corners
}
foreach lib_corner $corners {
  set scope {}
  if {[llength $corners] > 1} {
    set scope [list -corner $lib_corner]
  }
  foreach vt $::env(VT_TAGS) {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${lib_corner}_nldm_*.lib*]] {
      if {![string match *FAKE* $lib]} {
        read_liberty {*}$scope $lib
      }
    }
  }
  # A session with the fast corner takes the macros' fast views alone there.
  # Read over the slow views, they kept the slow clock latency inside the
  # bank, and the top's hold repair put in 5,362 buffers for misses that
  # sign-off, one corner at a time, did not see (run 127).
  set macro_libs $::env(MACRO_LIBS)
  if {$lib_corner eq "FF" && [info exists ::env(FAST_MACRO_LIBS)]} {
    set macro_libs $::env(FAST_MACRO_LIBS)
  }
  foreach lib $macro_libs {
    read_liberty {*}$scope $lib
  }
}

if {[file extension $flow_input] eq ".odb"} {
  read_db $flow_input
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VT_TAGS) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $flow_input
  link_design $::env(DESIGN_NAME)
}

# Behind a built tree (marked by the clock tree stage) the clocks are
# propagated and the port budgets count from the registers' mean arrival.
if {[file extension $flow_input] eq ".odb"
    && [odb::dbBoolProperty_find [ord::get_db_block] clock_tree_built] ne "NULL"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)

# wires
# The kit's fitted clock resistance is about three times that of M5, on
# which the tree is routed.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# routing layers, once the tracks exist
if {[file extension $flow_input] eq ".odb"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin, and the small xp and x1p cells
# are left out as in synthesis.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# tool hooks
if {[info exists ::env(FLOW_HOOKS)]} {
  foreach hook $::env(FLOW_HOOKS) {
    source $hook
  }
}
