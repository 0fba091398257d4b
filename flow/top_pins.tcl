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

# Pins spread evenly between two points of the south edge, on whole M5 tracks
proc place_span {names from to} {
  set track [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M5] getPitch]]
  set step [expr {max(1, int(($to - $from) / [llength $names] / $track)) * $track}]
  set position $from
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $position 0.12] -pin_size {0.024 0.24}
    set position [expr {$position + $step}]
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
