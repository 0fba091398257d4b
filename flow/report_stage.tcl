# STAGE FIGURES
# Setup slack at the slow corner, hold slack over both corners, cells, area, utilization of the L
# and the SLVT share of a stage.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/outline.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set die [$block getDieArea]
if {$::env(DESIGN_NAME) eq "dpa_tile"} {
  set outline [tile_l_area [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
} else {
  set outline [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
}

report_tns -digits 1
report_wns -digits 1
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
puts [format "FIGURES stage %s wns %.1f ps tns %.1f ps cells %d area %.1f um2 utilization %.1f%% slvt %.1f%% hold %.1f ps" \
  $stage [expr {[sta::time_sta_ui $wns]}] [expr {[sta::time_sta_ui $tns]}] $cells $area \
  [expr {100.0 * $area / $outline}] [expr {100.0 * $slvt / $cells}] [expr {[sta::time_sta_ui $hold]}]]
