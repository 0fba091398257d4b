# After legalization the tile's master is a BLOCK again (top_cover.tcl), and cells that repair
# added join the supply nets.
[[ord::get_db] findMaster dpa_tile] setType BLOCK
global_connect
