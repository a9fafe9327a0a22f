# Standalone constraints of one mode, read as sign-off reads them on the
# routed layout and written back as plain SDC. Behind the built tree the
# port budgets take a reference pin, the register nearest the mean clock
# arrival at the slow corner.

# The loader reads an empty SDC, so that the mode's own constraints come
# after the parasitics, as in sign-off.
set flow_input $::env(SDC_LAYOUT)
set ::clock_tree_built 1
source [file dirname [info script]]/../load.tcl
read_spef $::env(SDC_SPEF)
read_sdc $::env(SDC_MODE_FILE)
write_sdc -no_timestamp -digits 4 $::env(SDC_OUT).body

# title line and units
set handle [open $::env(SDC_OUT).body]
set body [read $handle]
close $handle
set handle [open $::env(SDC_OUT) w]
puts $handle "# $::env(DESIGN_NAME), $::env(SDC_MODE) mode: standalone constraints of the routed layout"
puts $handle "set_units -time ps -capacitance fF"
puts -nonewline $handle $body
close $handle
file delete $::env(SDC_OUT).body
