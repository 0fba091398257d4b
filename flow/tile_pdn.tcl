# TILE POWER GRID
# Rails on M1 and M2, straps on M5 and M6. The M5 straps are twice as dense over the leg, where
# the lane multipliers draw most of the current, as over the arm. The M6 straps are the tile's
# supply pins. The notch obstructions cut every strap at the notch's edges.
source $::env(FLOW_DIR)/outline.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
lassign [tile_notch [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] left bottom right top
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set leg_pitch 2.16
set arm_pitch 4.32
set leg_straps [expr {int(($left - $core_left) / $leg_pitch)}]
set arm_straps [expr {int(($core_right - $left) / $arm_pitch)}]

define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $leg_pitch -offset 0.3 \
  -number_of_straps $leg_straps
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $arm_pitch \
  -offset [expr {$left - $core_left + $arm_pitch / 2}] -number_of_straps $arm_straps
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
