# l2_bank views for the top: abstract LEF and a timing model of one corner
# Each corner is written in a session of its own, from constraints without
# port drivers, which write_timing_model would count into every arc.

set flow_input $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
source [file dirname [info script]]/../load.tcl

# A routed stage comes with the parasitics that its routing extracted, any
# other stage is estimated.
set spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set views $::env(RESULTS_DIR)/views
file mkdir $views
set corner [string tolower $corner]
write_timing_model -library_name l2_bank_$corner -cell_name l2_bank $views/l2_bank_$corner.lib

# The top routes only M7 over a bank, so every layer that the bank uses is
# closed in the abstract. It is the same at every corner.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/l2_bank.lef
}
