# ROWS
# The tapcell command cuts rows by a macro's bounding box, which would leave every notch empty.
# The rows are built here from the array instead: the south strip and each notch, each kept
# NOTCH_KEEPOUT clear of the tiles' L edges. The spine and the channels get no rows and a hard
# blockage, so they carry wires only.
source $::env(FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set tile_master [[ord::get_db] findMaster dpa_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
strip_from_die [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]] $tile_height
set keepout $::env(NOTCH_KEEPOUT)

# Rows keep the site and the orientation that the floorplan gave each height.
set ::row_site [[lindex [$block getRows] 0] getSite]
set ::row_orients {}
foreach row [$block getRows] {
  dict set ::row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set ::row_count 0

# Rows over a rectangle in microns, on the core's site and row grid
proc add_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [$::row_site getWidth]
  set row_height [$::row_site getHeight]
  set left [expr {[$core xMin] + int(ceil(([ord::microns_to_dbu $x0] - [$core xMin]) / double($site_width))) * $site_width}]
  set right [expr {[$core xMin] + int(floor(([ord::microns_to_dbu $x1] - [$core xMin]) / double($site_width))) * $site_width}]
  set y [expr {[$core yMin] + int(ceil(([ord::microns_to_dbu $y0] - [$core yMin]) / double($row_height))) * $row_height}]
  while {$y + $row_height <= [ord::microns_to_dbu $y1] && $right > $left} {
    odb::dbRow_create $block ROW_[incr ::row_count] $::row_site $left $y [dict get $::row_orients $y] HORIZONTAL \
      [expr {($right - $left) / $site_width}] $site_width
    incr y $row_height
  }
}

# south strip, up to a keep-out below the first row of tiles
lassign [tile_place 0 $tile_width $tile_height] tile_x tile_y
add_rows [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [expr {$tile_y - $keepout}]

# notches, clear of the leg and the arm
for {set tile 0} {$tile < 8} {incr tile} {
  lassign [placed_notch $tile $tile_width $tile_height] x0 y0 x1 y1
  if {$tile % 2} {
    add_rows $x0 $y0 [expr {$x1 - $keepout}] [expr {$y1 - $keepout}]
  } else {
    add_rows [expr {$x0 + $keepout}] $y0 $x1 [expr {$y1 - $keepout}]
  }
}
puts "Rows in the south strip and the notches: $::row_count"

# spine and channels
lassign [tile_place 1 $tile_width $tile_height] east_x
set spine_left [ord::microns_to_dbu [expr {$tile_x + $tile_width}]]
set spine_right [ord::microns_to_dbu $east_x]
odb::dbBlockage_create $block $spine_left [ord::microns_to_dbu $tile_y] $spine_right [$core yMax]
for {set row 0} {$row < 3} {incr row} {
  lassign [tile_place [expr {2 * $row}] $tile_width $tile_height] x y
  lassign [tile_place [expr {2 * $row + 2}] $tile_width $tile_height] next_x next_y
  odb::dbBlockage_create $block [$core xMin] [ord::microns_to_dbu [expr {$y + $tile_height}]] \
    [$core xMax] [ord::microns_to_dbu $next_y]
}

# TAPS
place_endcaps -left_edge $::env(TAP_CELL_NAME) -right_edge $::env(TAP_CELL_NAME)
place_tapcells -master $::env(TAP_CELL_NAME) -distance 25
