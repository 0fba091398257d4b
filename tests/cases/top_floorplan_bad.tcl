# A placed top with one fault that check_floorplan must report twice: a cell of tile 0's notch
# logic moved 10 um into the tile's L, away from the notch, which puts it inside the L's keep-out
# (tile_outlines) and outside its notch (notch_logic).
set block [ord::get_db_block]
set tile [[$block findInst u_tile_0] getBBox]
set moved ""
foreach inst [$block getInsts] {
  if {[string match {u_notch_0/*\$_*} [$inst getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "No cell of u_notch_0 to move"
}
# The west tiles' notch lies at the lower right of their L, so the upper left is inside the L.
$moved setLocation [expr {[$tile xMin] + [ord::microns_to_dbu 10.0]}] [expr {[$tile yMax] - [ord::microns_to_dbu 10.0]}]
puts "Moved [$moved getName] into u_tile_0's L"
