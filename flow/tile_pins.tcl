# PINS
# Every tile pin sits on an edge of the notch, where the top level's notch logic is placed. The
# broadcast and job configuration come in on the notch's vertical edge (M4), everything else on its
# horizontal edge (M5), each group starting at the inner corner where the clock enters.
source $::env(FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
lassign [tile_notch [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] left bottom right top

proc port_order {name} {
  if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit 0
  }
  return [format "%s %04d" $base $bit]
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set rank 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found [list [format "%03d %s" $rank [port_order $name]] $name]
        break
      }
      incr rank
    }
  }
  set names {}
  foreach entry [lsort -index 0 $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# Pins spread evenly over an edge from its inner end, on a pitch of whole tracks. The first pin
# sits on the first track of its layer at least the margin from the inner end, since the notch's
# corner lies on the 1.08 um outline grid, which is not a whole number of M5 tracks, and place_pin
# keeps the location it is given.
proc place_edge {names layer inner outer fixed vertical} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {$vertical} {
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  set track [ord::dbu_to_microns $pitch]
  set margin [expr {ceil(1.08 / $track) * $track}]
  set span [expr {abs($outer - $inner) - 2 * $margin}]
  set tracks [expr {max(1, int($span / [llength $names] / $track))}]
  set direction [expr {$outer > $inner ? 1 : -1}]
  set start [ord::microns_to_dbu [expr {$inner + $direction * $margin}]]
  if {$direction > 0} {
    set position [expr {$origin + (($start - $origin + $pitch - 1) / $pitch) * $pitch}]
  } else {
    set position [expr {$origin + (($start - $origin) / $pitch) * $pitch}]
  }
  foreach name $names {
    set location [ord::dbu_to_microns $position]
    if {$vertical} {
      place_pin -pin_name $name -layer $layer -location [list $fixed $location] -pin_size {0.24 0.024}
    } else {
      place_pin -pin_name $name -layer $layer -location [list $location $fixed] -pin_size {0.024 0.24}
    }
    set position [expr {$position + $direction * $tracks * $pitch}]
  }
}

set side_pins [ports_matching {cfg_* bc_valid bc_load bc_lane* bc_word* bc_first bc_last bc_inject bc_spar bc_exp* bc_par* bc_data*}]
set bottom_pins [ports_matching {clk rst freeze scan_en scan_in* scan_out* rpl_req fatal busy inj_held err_* rs_*}]

set all_pins [ports_matching *]
if {[llength $all_pins] != [llength $side_pins] + [llength $bottom_pins]} {
  error "Tile ports on no notch edge: [lmap name $all_pins {expr {$name in $side_pins || $name in $bottom_pins ? [continue] : $name}}]"
}

place_edge $side_pins M4 $top $bottom [expr {$left - 0.12}] 1
place_edge $bottom_pins M5 $left $right [expr {$top + 0.12}] 0
puts "Pins on the notch's vertical edge: [llength $side_pins], on its horizontal edge: [llength $bottom_pins]"

source $::env(FLOW_DIR)/tile_pin_tracks.tcl
