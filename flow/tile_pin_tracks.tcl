# PINS ON TRACKS
# Sourced by tile_pins.tcl and top_pins.tcl once the pins are placed, with pin_track_level naming
# the level (Tile by default). Every signal pin's centre line must lie on a track of its layer
# (tile_tracks.tcl, top_tracks.tcl), or the router reaches the pin only by a via. On the tile's
# placed database of a run with the platform's tracks it fails on all 161 pins.
set pin_track_level [expr {[info exists ::pin_track_level] ? $::pin_track_level : "Tile"}]
set block [ord::get_db_block]
set off_track {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lassign [$grid getGridPatternX 0] origin count step
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      if {($centre - $origin) % $step != 0} {
        lappend off_track "[$bterm getName] ([$layer getName] at $centre dbu)"
      }
    }
  }
}
if {[llength $off_track] > 0} {
  error "$pin_track_level pins off their layer's tracks: [llength $off_track], first [lrange $off_track 0 4]"
}
puts "Pins on their layer's tracks: all"
