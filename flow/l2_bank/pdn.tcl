# l2_bank power grid: M1/M2 rails, M5/M6 straps, supply pins on M6

set flow_input $::env(RESULTS_DIR)/1_floorplan.odb
source [file dirname [info script]]/../load.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M6 is the bank's top layer and carries its supply pins, which the top
# reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# data subarrays
# Their supply pins are M4 stripes across the whole macro, which the core's
# M5 straps cross every 5.4 um.
define_pdn_grid -name data -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1.08 0.54}
add_pdn_connect -grid data -layers {M4 M5}

# tag macros
# The eight tags are never gated and draw about 2.9 mW each, a large share
# of the bank's own 1% of drop, from M4 stripes only 6 um long. M5 straps
# four times as dense as the core's keep those stripes short, and the
# core's M6 straps run on over them.
define_pdn_grid -name tags -macro -cells fakeram7_64x28 -voltage_domains CORE -halo {1.08 0.0}
add_pdn_stripe -grid tags -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}

pdngen

# Both nets must reach every macro and row from the M6 pins.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(RESULTS_DIR)/2_pdn.odb
write_def $::env(RESULTS_DIR)/2_pdn.def
