# NOTCH RESERVE
# Global placement sees the notches as empty rows and spreads the quantizer, a sixth of the rows'
# area, over them. For its run a partial blockage leaves a tenth of each notch's sites, room for
# its own notch logic, so the quantizer stays in the south strip. Fences would be the direct
# means, but the global placer diverged with them (GPL-0305, each fence at -1.2% utilization) and
# check_placement stopped on a vector range error while they existed. top_notch_logic.tcl removes
# the blockages after the run.
source $::env(FLOW_DIR)/top_cover.tcl
source $::env(FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster dpa_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
strip_from_die [ord::dbu_to_microns [[$block getDieArea] dy]] $tile_height
for {set tile 0} {$tile < 8} {incr tile} {
  set box [lmap value [placed_notch $tile $tile_width $tile_height] {ord::microns_to_dbu $value}]
  set reserve [odb::dbBlockage_create $block {*}$box]
  $reserve setMaxDensity $::env(NOTCH_RESERVE)
}
