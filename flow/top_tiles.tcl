# TILES
source $::env(FLOW_DIR)/outline.tcl

set tile_master [[ord::get_db] findMaster dpa_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
strip_from_die [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]] $tile_height
for {set tile 0} {$tile < 8} {incr tile} {
  lassign [tile_place $tile $tile_width $tile_height] x y orient
  place_macro -macro_name u_tile_$tile -location [list $x $y] -orientation $orient -exact
}
