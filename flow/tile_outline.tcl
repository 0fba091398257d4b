# TILE SIZE
# The bounding box is square and sized from the synthesized cell area, scan flops included, with
# an allowance for the growth that repair adds by placement, so that the placed cells fill the L
# to TILE_UTILIZATION percent.
source $::env(FLOW_DIR)/outline.tcl

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set placed_area [expr {$cell_area * $::env(TILE_AREA_GROWTH)}]
set target [expr {$::env(TILE_UTILIZATION) / 100.0}]

set side [snap_outline [expr {sqrt($placed_area / $target / 0.8)}]]
while {$placed_area / [tile_l_area $side $side] > $target} {
  set side [expr {$side + $::outline_grid}]
}
set margin 0.54
set far [expr {$side - $margin}]
set ::env(DIE_AREA) "0 0 $side $side"
set ::env(CORE_AREA) "$margin $margin $far $far"
puts [format "Tile outline %.2f um square, L area %.1f um2, synthesized cells %.1f um2, %.1f%% of the L with %+.0f%% for repair" \
  $side [tile_l_area $side $side] $cell_area [expr {100.0 * $cell_area / [tile_l_area $side $side]}] \
  [expr {100.0 * ($::env(TILE_AREA_GROWTH) - 1)}]]
