# ARRAY SIZE
# The die follows from the tile's abstract: two tiles and the spine across, four tiles, three
# channels and the south strip up. The quantizer fills the strip's east half, so the strip is made
# tall enough for its synthesized cells at STRIP_UTILIZATION percent, and never under 20 um.
source $::env(FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set tile [[ord::get_db] findMaster dpa_tile]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]

set quantizer_area 0.0
foreach inst [$block getInsts] {
  if {![string match u_quantizer/* [$inst getName]]} continue
  set master [$inst getMaster]
  set quantizer_area [expr {$quantizer_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set east_width [expr {$tile_width - $::die_margin}]
set rows_height [expr {$quantizer_area / ($east_width * $::env(STRIP_UTILIZATION) / 100.0)}]
set ::strip_height [expr {max(20.52, $::outline_grid * ceil(($rows_height + $::env(NOTCH_KEEPOUT)) / $::outline_grid))}]

lassign [array_size $tile_width $tile_height] width height
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "$::die_margin $::die_margin [expr {$width - $::die_margin}] [expr {$height - $::die_margin}]"
puts [format "Array %.2f x %.2f um for tiles of %.2f x %.2f um, south strip %.2f um for %.0f um2 of quantizer" \
  $width $height $tile_width $tile_height $::strip_height $quantizer_area]
