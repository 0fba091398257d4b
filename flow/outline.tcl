# TILE OUTLINE
# The tile is an L. Its bounding box loses a notch of 0.4 W x 0.5 H at the corner that faces the
# spine and the south edge, the south-east corner for a tile in the west column. Sizes snap to
# 1.08 um (four rows, twenty sites), so that the notch holds whole rows of the top level.
set ::outline_grid 1.08
set ::notch_width_share 0.4
set ::notch_height_share 0.5

proc snap_outline {value} {
  return [expr {round($value / $::outline_grid) * $::outline_grid}]
}

# Notch of a tile of the given size, in microns, in the tile's own coordinates
proc tile_notch {width height} {
  set left [expr {$width - [snap_outline [expr {$::notch_width_share * $width}]]}]
  set top [snap_outline [expr {$::notch_height_share * $height}]]
  return [list $left 0.0 $width $top]
}

# The L as two rectangles, the leg (full height, away from the spine) and the arm above the notch
proc tile_l_boxes {width height} {
  lassign [tile_notch $width $height] left bottom right top
  return [list [list 0.0 0.0 $left $height] [list $left $top $width $height]]
}

proc tile_l_area {width height} {
  lassign [tile_notch $width $height] left bottom right top
  return [expr {$width * $height - ($right - $left) * ($top - $bottom)}]
}

# ARRAY
# Two columns of four tiles about a vertical spine, the east column mirrored (MY), above a south
# strip for the input stage, sequencer, register port and quantizer. Tile t = 2 x row + column.
# The strip's height is sized from the quantizer (top_outline.tcl); later steps read it back from
# the die.
set ::die_margin 1.08
set ::spine_width 10.8
set ::channel_height 5.4
set ::strip_height 20.52

# M2 to M7 take wires in their own direction on the routing tracks only (RIGHTWAYONGRIDONLY), so
# the router reaches a tile's M4 pin only when the pin's centre line lies on one of the top's M4
# tracks. One track grid serves all four rows of tiles when the rows repeat at a multiple of the
# M4 pitch: the channel is the least multiple of the outline grid, from 5.4 um up, that makes it
# so (6.48 um for a tile 105.84 um high). top_tracks.tcl then sets the grid's offset.
set ::m4_pitch 0.048
proc channel_for {tile_height} {
  for {set rows 5} {$rows <= 11} {incr rows} {
    set channel [expr {$rows * $::outline_grid}]
    if {round(($tile_height + $channel) * 1000) % round($::m4_pitch * 1000) == 0} {
      return $channel
    }
  }
  error "no channel of at most 12 um repeats the tile rows at a multiple of the M4 pitch"
}

proc strip_from_die {die_height tile_height} {
  set ::channel_height [channel_for $tile_height]
  set ::strip_height [expr {$die_height - 2 * $::die_margin - 4 * $tile_height - 3 * $::channel_height}]
  return $::strip_height
}

# Lower-left corner and orientation of tile t, for tiles of the given size
proc tile_place {tile width height} {
  set row [expr {$tile / 2}]
  set column [expr {$tile % 2}]
  set x [expr {$::die_margin + $column * ($width + $::spine_width)}]
  set y [expr {$::die_margin + $::strip_height + $row * ($height + $::channel_height)}]
  return [list $x $y [expr {$column ? "MY" : "R0"}]]
}

# Notch of tile t in the top level's coordinates
proc placed_notch {tile width height} {
  lassign [tile_place $tile $width $height] x y orient
  lassign [tile_notch $width $height] left bottom right top
  if {$orient eq "MY"} {
    return [list $x [expr {$y + $bottom}] [expr {$x + $width - $left}] [expr {$y + $top}]]
  }
  return [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
}

# The L of tile t as two rectangles in the top level's coordinates
proc placed_l_boxes {tile width height} {
  lassign [tile_place $tile $width $height] x y orient
  set boxes {}
  foreach box [tile_l_boxes $width $height] {
    lassign $box x0 y0 x1 y1
    if {$orient eq "MY"} {
      lappend boxes [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]]
    } else {
      lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $boxes
}

proc array_size {width height} {
  set ::channel_height [channel_for $height]
  return [list [expr {2 * $::die_margin + 2 * $width + $::spine_width}] \
    [expr {2 * $::die_margin + $::strip_height + 4 * $height + 3 * $::channel_height}]]
}
