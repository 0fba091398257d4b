# PINS
# Every port is on the south edge (M5), below the logic it serves: the register port and the
# operand input under the west half of the strip, where the input stage, sequencer and register
# port are placed, the clock at the spine's foot, and the result output under the quantizer in the
# east half.
source $::env(FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set centre [expr {$width / 2}]
set half_spine [expr {$::spine_width / 2}]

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
  return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

# Pins spread evenly between two points of the south edge, each centred on an M5 track
# (top_tracks.tcl lays that grid on the tiles' pins). place_pin keeps the location it is given, so
# the first pin goes to the first track at or after the span's start and the step is a whole number
# of pitches; pins off their track leave the router no access on the track (DRT-0422).
proc place_span {names from to} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count pitch
  set start [ord::microns_to_dbu $from]
  set first [expr {$origin + (($start - $origin + $pitch - 1) / $pitch) * $pitch}]
  set tracks [expr {max(1, ([ord::microns_to_dbu $to] - $first) / [llength $names] / $pitch)}]
  set position $first
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [ord::dbu_to_microns $position] 0.12] \
      -pin_size {0.024 0.24}
    set position [expr {$position + $tracks * $pitch}]
  }
}

set west [ports_matching {reg_rst_n reg_clk reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* scan_en scan_in* scan_out* rst_n op_valid op_ready op_exp* op_par* op_data*}]
set east [ports_matching {res_valid res_ready res_exp* res_data*}]
set clocks [ports_matching {clk}]
set all_ports [ports_matching *]
if {[llength $all_ports] != [llength $west] + [llength $east] + [llength $clocks]} {
  error "Ports without a place on the south edge"
}

place_span $west 2.0 [expr {$centre - $half_spine - 1.0}]
place_span $clocks $centre [expr {$centre + 1.0}]
place_span $east [expr {$centre + $half_spine + 1.0}] [expr {$width - 2.0}]
puts "South edge: [llength $west] ports west, [llength $east] east, clock at the spine"

set ::pin_track_level Top
source $::env(FLOW_DIR)/tile_pin_tracks.tcl
