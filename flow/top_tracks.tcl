# ROUTING TRACKS
# The kit's routing layers M2 to M7 take wires in their own direction on the tracks only
# (LEF58_RIGHTWAYONGRIDONLY), and the router's pin access then accepts a point on a tile's pin only
# where the pin's centre line lies on a track of the top. The tile's signal pins are M4 (on the
# notch's vertical edge) and M5 (on its horizontal edge), centred on their own pitch. This script
# lays the platform's tracks, then moves the M4 grid in y and the M5 grid in x so that every signal pin
# of all eight tiles, the mirrored ones too, lies on a track. The tile rows repeat at a multiple of
# the M4 pitch (channel_for in outline.tcl), so one offset serves them all; if it did not, the
# script stops with the offsets it found.
source $::env(FLOW_DIR)/outline.tcl

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster dpa_tile]
set width [$master getWidth]
set height [$master getHeight]
strip_from_die [ord::dbu_to_microns [[$block getDieArea] dy]] [ord::dbu_to_microns $height]

foreach layer_name {M4 M5} {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  set pitch [expr {$horizontal ? $y_step : $x_step}]

  set offsets {}
  set pins 0
  for {set tile 0} {$tile < 8} {incr tile} {
    lassign [tile_place $tile [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]] x y orient
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $layer} continue
          if {$horizontal} {
            set centre [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
          } elseif {$orient eq "MY"} {
            set centre [expr {$x + $width - ([$box xMin] + [$box xMax]) / 2}]
          } else {
            set centre [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
          }
          dict incr offsets [expr {$centre % $pitch}]
          incr pins
        }
      }
    }
  }
  if {[dict size $offsets] != 1} {
    error "top_tracks: the tiles' $layer_name pin centres fall on [dict size $offsets] offsets of the $pitch dbu pitch ($offsets)"
  }
  set offset [lindex [dict keys $offsets] 0]

  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  if {$horizontal} {
    set y_count [expr {([[$block getDieArea] yMax] - $offset) / $pitch + 1}]
    set y_origin $offset
  } else {
    set x_count [expr {([[$block getDieArea] xMax] - $offset) / $pitch + 1}]
    set x_origin $offset
  }
  $grid addGridPatternX $x_origin $x_count $x_step
  $grid addGridPatternY $y_origin $y_count $y_step
  puts [format "top_tracks: %s tracks from %d dbu at a pitch of %d, on the centres of %d tile pins" \
    $layer_name $offset $pitch $pins]
}
