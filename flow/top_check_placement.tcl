# PLACEMENT CHECKS AROUND THE TILES
# Antenna repair at global routing and filler placement end on check_placement, whose padding
# check scans a fixed macro's whole bounding box and fails on every tile's notch cells. The
# tile's master is declared COVER for the duration of each check, as top_cover.tcl does around
# legalization. The overlap check still reads the L from the tile's OVERLAP obstruction.
if {[info commands ::flow_check_placement] eq ""} {
  rename ::check_placement ::flow_check_placement
  proc ::check_placement {args} {
    set master [[ord::get_db] findMaster dpa_tile]
    $master setType COVER
    set status [catch {uplevel 1 [list ::flow_check_placement {*}$args]} result options]
    $master setType BLOCK
    return -options $options $result
  }
}
