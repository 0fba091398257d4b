# TOP ECO ON A FRESH COPY
# Makes the changes that flow/top_eco.tcl chose on a fresh copy of the routed top, where no router
# state is open. TOP_ECO_MODE=swaps reads the source variant's 6_final.odb and makes the flavour
# swaps of eco_swaps.txt; every wire stays. TOP_ECO_MODE=route reads 5_1_grt.odb, copies the
# wires of the nets in eco_routed.txt from the routed scratch database (flow/top_eco_route.tcl),
# makes the swaps held back for routing, and places the filler cells again. In both modes the
# power grid's V6 arrays take the deck's cut spacing (flow/top_pdn_vias.tcl), M8 gets its pairs
# midway (flow/top_pdn_m8.tcl), and no net of more than one pin may be left without a wire that
# had one in the source.
set source_variant [expr {[info exists ::env(TOP_ECO_SOURCE)] ? $::env(TOP_ECO_SOURCE) : "base"}]
set base [file join [file dirname $::env(RESULTS_DIR)] $source_variant]
set eco_mode [expr {[info exists ::env(TOP_ECO_MODE)] ? $::env(TOP_ECO_MODE) : "swaps"}]
set db [ord::get_db]

source $::env(FLOW_DIR)/eco_swaps.tcl

if {$eco_mode eq "route"} {
  # Nets without a wire in the source, counted on the source itself.
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $base/6_final.odb
  set unwired_before [eco_unwired_nets [[$source_db getChip] getBlock]]
  odb::dbDatabase_destroy $source_db

  read_db $::env(RESULTS_DIR)/5_1_grt.odb
  set block [ord::get_db_block]
  source $::env(FLOW_DIR)/top_eco_wires.tcl
  set scratch_db [odb::dbDatabase_create]
  odb::read_db $scratch_db $::env(RESULTS_DIR)/5_2_route_scratch.odb
  set scratch [[$scratch_db getChip] getBlock]
  set input [open $::env(RESULTS_DIR)/eco_routed.txt]
  set copied 0
  set ops 0
  foreach line [split [read $input] "\n"] {
    if {$line eq ""} continue
    set name [lindex $line 0]
    set net [$block findNet $name]
    set routed [$scratch findNet $name]
    if {$net eq "NULL" || $routed eq "NULL"} {
      error "ECO net $name missing from the database or the routed scratch"
    }
    incr ops [eco_copy_wire $routed $net]
    incr copied
  }
  close $input
  puts "ECO wires copied for $copied nets ($ops opcodes)"
} else {
  read_db $base/6_final.odb
  set block [ord::get_db_block]
  set unwired_before [eco_unwired_nets $block]
}
source $::env(FLOW_DIR)/top_pdn_vias.tcl
source $::env(FLOW_DIR)/top_pdn_m8.tcl

set swapped [eco_apply_swaps $block $::env(RESULTS_DIR)/eco_swaps.txt]

set unwired_after [eco_unwired_nets $block]
if {$unwired_after > $unwired_before} {
  error "ECO left [expr {$unwired_after - $unwired_before}] more nets without a wire"
}
puts "ECO swaps made $swapped, nets without a wire $unwired_before before and $unwired_after after"

if {$eco_mode eq "route"} {
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  filler_placement $::env(FILL_CELLS)
  global_connect
  source $::env(FLOW_DIR)/top_check_placement.tcl
  check_placement -verbose
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
