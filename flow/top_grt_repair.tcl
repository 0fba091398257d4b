# REPAIR AT GLOBAL ROUTING, TOP
# Global routing is resistance-aware (ENABLE_RESISTANCE_AWARE in rufiji_dpa/route.mk): without it
# the router laid the spine's broadcast into the notches on M2 and M3 in runs of 100 um, and each
# repeater stage took about 200 ps at the slow corner (-178.5 ps, top-route-8); with it M6 and M7
# carry four to six times the wire, and setup was -34.2 ps with global-route parasitics. The
# repairs follow the flow's own order at this stage, bounded: design rules first (the nets behind
# the hold buffers of the tree stage reached 582 ps of slew against 320 ps), then setup for at
# most TOP_GRT_SETUP_ITERATIONS moves, then hold for at most TOP_GRT_HOLD_PASSES passes with the
# kit's hold buffers, each change routed again incrementally. The flow's unbounded repair at this
# stage stood at -107.9 ps for 1,300 moves on top-route-6 and stays off (SKIP_INCREMENTAL_REPAIR).
set res_aware [expr {$::env(ENABLE_RESISTANCE_AWARE) ? "-resistance_aware" : ""}]
proc grt_repair_report {step} {
  puts [format "GRT repair %s: setup %.1f ps tns %.1f ps hold %.1f ps holdtns %.1f ps" $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
# The legalizer sees the tiles as COVER, as at placement (top_cover.tcl), so that the notches keep
# their rows; the tiles are BLOCK again before each route.
proc grt_repair_legalize {} {
  set master [[ord::get_db] findMaster dpa_tile]
  $master setType COVER
  log_cmd detailed_placement
  $master setType BLOCK
}
unset_dont_use [get_lib_cells */HB*]
grt_repair_report before

# Design repair runs on placement parasitics. On global-route parasitics the router routes each
# new buffer's nets at once, before legalization, and one such net stopped it with GRT-0183 (heap
# underflow in 3D maze routing, top-route-10); the incremental route after legalization then
# routes them all. The incremental section opens before the repair so that the router registers
# the nets it makes: a buffer's net made outside it crashed the legalizer's orientation callback
# (signal 11 in GlobalRouter::addDirtyNet, top-route-13).
log_cmd global_route -start_incremental
log_cmd estimate_parasitics -placement
repair_design_helper
grt_repair_legalize
log_cmd global_route -end_incremental {*}$res_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
log_cmd estimate_parasitics -global_routing
grt_repair_report design
report_check_types -max_slew -max_capacitance -violators

repair_timing_helper -setup -max_iterations $::env(TOP_GRT_SETUP_ITERATIONS)
repair_timing_helper -hold -max_passes $::env(TOP_GRT_HOLD_PASSES)
log_cmd global_route -start_incremental
grt_repair_legalize
log_cmd global_route -end_incremental {*}$res_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
log_cmd estimate_parasitics -global_routing
grt_repair_report timing
report_check_types -max_slew -max_capacitance -violators
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 1
}
check_placement -verbose
global_connect
write_guides $::env(RESULTS_DIR)/route.guide
