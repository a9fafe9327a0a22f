# Abstract and timing model of a routed level for the hand-off, one corner a
# session, written the way the bank's views are (flow/l2_bank/views.tcl):
# constraints without port drivers, and the corner's extracted parasitics.

set flow_input $::env(VIEW_LAYOUT)
set ::clock_tree_built 1
source [file dirname [info script]]/../load.tcl
read_spef $::env(VIEW_SPEF)

set design $::env(DESIGN_NAME)
set corner [string tolower $corner]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
