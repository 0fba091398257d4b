# TILES OUT OF THE PLACERS' WAY
# The global placer blocks a fixed macro's whole bounding box, and the padding check of
# check_placement scans all of it, so both would treat every notch as full. (The overlap check
# does read the tile's L from its OVERLAP obstruction.) For each placer run the tile's master is
# declared COVER, which the placers leave out. Cells still stay off the L, because it has no rows.
# top_notch_logic.tcl and top_block.tcl restore the class after each run.
[[ord::get_db] findMaster dpa_tile] setType COVER
