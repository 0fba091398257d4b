# NOTCH
# Rows stop NOTCH_KEEPOUT short of the notch, a hard blockage keeps cells out of it and routing
# obstructions keep the tile's wires out, so the top level owns the whole notch.
source $::env(FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
lassign [tile_notch $width $height] left bottom right top
set keepout $::env(NOTCH_KEEPOUT)
set row_end [ord::microns_to_dbu [expr {$left - $keepout}]]
set row_top [ord::microns_to_dbu [expr {$top + $keepout}]]

# rows
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $row_top || [$box xMax] <= $row_end} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [$row getOrigin]
  set sites [expr {([lindex $origin 0] < $row_end) ? ($row_end - [lindex $origin 0]) / $site_width : 0}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
  }
}

# cells
odb::dbBlockage_create $block $row_end 0 [$die xMax] $row_top

# wires
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] [$die xMax] [ord::microns_to_dbu $top]
}
puts [format "Notch %.2f x %.2f um at (%.2f, %.2f), keep-out %.2f um" \
  [expr {$right - $left}] [expr {$top - $bottom}] $left $bottom $keepout]
