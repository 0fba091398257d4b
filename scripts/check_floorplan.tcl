# FLOORPLAN AND SCAN TARGETS
# Holds a placed level and its flow settings to the floorplan: the L outline of the tile and its
# utilization, keep-outs, pin sides, routing layers, scan flops and chains and the Vt mix; at the
# top, the tiles' places, the spine and channels, the notch logic and the port edge.
source $::env(FLOW_DIR)/outline.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
set failures {}
# The outline grows in 1.08 um steps, each of which changes the L by about 2.5% (1.5 points at 58%),
# and repair moves the placed area by a point between runs, so the L is held to +- 2 points.
set ::utilization_tolerance 2.0

proc outcome {name failed detail} {
  puts [format "CHECK %-16s %s %s" $name [expr {$failed ? "FAIL" : "pass"}] $detail]
  if {$failed} {
    lappend ::failures $name
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Overlap area of two rectangles in microns
proc overlap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {($dx > 1e-6 && $dy > 1e-6) ? $dx * $dy : 0.0}]
}

proc inside {box outer} {
  lassign $box x0 y0 x1 y1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$x0 >= $ox0 - 1e-6 && $y0 >= $oy0 - 1e-6 && $x1 <= $ox1 + 1e-6 && $y1 <= $oy1 + 1e-6}]
}

proc is_filler {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set settings(MAX_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)
set settings(NOTCH_KEEPOUT) $::env(NOTCH_KEEPOUT)
if {[info exists ::env(TILE_UTILIZATION)]} {
  set settings(TILE_UTILIZATION) $::env(TILE_UTILIZATION)
}
if {[info exists ::env(FLOORPLAN_CASE)]} {
  puts "Applying $::env(FLOORPLAN_CASE)"
  source $::env(FLOORPLAN_CASE)
}
set keepout $settings(NOTCH_KEEPOUT)
set die [box_microns [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

# ROUTING LAYERS
set expected_layer [expr {$::env(DESIGN_NAME) eq "dpa_tile" ? "M6" : "M7"}]
set expected_supply [expr {$::env(DESIGN_NAME) eq "dpa_tile" ? "M6" : "M9"}]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $expected_layer] getRoutingLevel]
set supply_level [[$tech findLayer $expected_supply] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      if {[[$sbox getTechLayer] getRoutingLevel] > $limit} {
        lappend high "[$net getName] on [[$sbox getTechLayer] getName]"
        break
      }
    }
  }
  # A routed net's layers come from its wire's decoder, one per path, point and via.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend high "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
outcome routing_layers [expr {$settings(MAX_ROUTING_LAYER) ne $expected_layer || [llength $high]}] \
  "MAX_ROUTING_LAYER $settings(MAX_ROUTING_LAYER), expected $expected_layer, supply up to $expected_supply [lrange $high 0 4]"

# SCAN FLOPS
set flops 0
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $name]} continue
  incr flops
  if {[string match SDF* $name]} {
    incr scan_flops
  } elseif {![string match DFFASR* $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
set share [expr {$flops ? 100.0 * $scan_flops / $flops : 0.0}]
outcome scan_flops [expr {!$flops || [llength $plain]}] \
  [format "%d of %d flops are scan flops (%.1f%%), %d without a scan twin and no asynchronous reset %s" \
    $scan_flops $flops $share [llength $plain] [lrange $plain 0 4]]

# SCAN CHAINS
# Each chain is traced from its scan_in port through buffers, scan flops (SI to QN), lockup
# latches and, at the top, the tiles' own chains, to the scan_out port of the same index.
set chain_limit 2100
set sync_first_stages {u_reg_file/u_sync_req/first_stage* u_reg_front/u_sync_ack/first_stage*}

proc clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [expr {$inverted ? "~" : ""}][[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINVDC|INV)} $master]} {
      set inverted [expr {[string match *INV* $master] ? !$inverted : $inverted}]
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return "none"
}

# Scan inputs, latch inputs, tile scan pins and output ports that a net reaches through buffers
proc chain_successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] && [llength $seen] < 256} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list tile $iterm]
        }
      } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
        lappend found [list latch $iterm]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set tile_lengths {}
if {$::env(DESIGN_NAME) ne "dpa_tile"} {
  set tile_file [expr {[info exists ::env(TILE_SCAN_CHAINS)] ? $::env(TILE_SCAN_CHAINS) :
    "$::env(PROJECT_DIR)/build/flow/dpa_tile/results/asap7/dpa_tile/base/scan_chains.txt"}]
  if {[file exists $tile_file]} {
    set tile_lengths {0 0}
    set stream [open $tile_file]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^([01])\s+\d+\s+flop\s} $line -> bit]} {
        lset tile_lengths $bit [expr {[lindex $tile_lengths $bit] + 1}]
      }
    }
    close $stream
  }
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend ports [list $index $bterm]
  }
}
set on_chain [dict create]
set lengths {}
set faults {}
foreach entry [lsort -integer -index 0 $ports] {
  lassign $entry index bterm
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last "scan_in\[$index\]"
  set fault ""
  while {$fault eq ""} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      set fault "chain $index breaks after $last ([llength $next] scan inputs follow)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} {
        set fault "chain $index ends on [$object getName]"
      }
      break
    }
    set inst [$object getInst]
    set element [list $inst [[$object getMTerm] getName]]
    if {[dict exists $on_chain $element]} {
      set fault "chain $index runs into [$inst getName] [lindex $element 1] a second time"
      break
    }
    dict set on_chain $element $index
    switch $kind {
      flop {
        incr length
        set last [$inst getName]
        set net [[$inst findITerm QN] getNet]
      }
      latch {
        set net [[$inst findITerm Q] getNet]
      }
      tile {
        regexp {\[(\d+)\]} [[$object getMTerm] getName] -> bit
        if {![llength $tile_lengths]} {
          set fault "chain $index enters [$inst getName], and the tile's chain list is missing"
          break
        }
        incr length [lindex $tile_lengths $bit]
        set last "[$inst getName] scan_out\[$bit\]"
        set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
      }
    }
    set clock_pin [expr {$kind eq "tile" ? "clk" : "CLK"}]
    set clock [clock_root [[$inst findITerm $clock_pin] getNet]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  lappend lengths $length
  if {$fault ne ""} {
    lappend faults $fault
    continue
  }
  if {$length > $chain_limit} {
    lappend faults "chain $index holds $length flops"
  }
  if {[llength $clocks] != 1} {
    lappend faults "chain $index mixes clocks $clocks"
  }
  foreach pattern $sync_first_stages {
    if {[string match $pattern $last]} {
      lappend faults "chain $index ends on synchronizer stage $last"
    }
  }
}
set off_chain 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [list $inst SI]]} {
    incr off_chain
  }
}
if {$off_chain} {
  lappend faults "$off_chain scan flops on no chain"
}
outcome scan_chains [expr {![llength $ports] || [llength $faults]}] \
  "[llength $ports] chains of [join $lengths {, }] flops (at most $chain_limit) [lrange $faults 0 4]"

# VT MIX
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $master] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
outcome slvt_share [expr {!$cells || $slvt_share > 25.0}] [format "%d of %d cells SLVT (%.1f%%, at most 25%%)" $slvt $cells $slvt_share]

if {$::env(DESIGN_NAME) eq "dpa_tile"} {
  # TILE OUTLINE
  set width [expr {$die_x1 - $die_x0}]
  set height [expr {$die_y1 - $die_y0}]
  set notch [tile_notch $width $height]
  lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
  set fenced [list [expr {$notch_x0 - $keepout}] $notch_y0 $notch_x1 [expr {$notch_y1 + $keepout}]]
  set l_area [tile_l_area $width $height]
  set notch_share [expr {($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0) / ($width * $height)}]
  outcome outline [expr {abs($notch_share - 0.2) > 0.02}] \
    [format "box %.2f x %.2f um, notch %.2f x %.2f um (%.1f%% of the box), L %.1f um2" \
      $width $height [expr {$notch_x1 - $notch_x0}] [expr {$notch_y1 - $notch_y0}] [expr {100 * $notch_share}] $l_area]

  # KEEP-OUTS
  set bad_rows {}
  foreach row [$block getRows] {
    if {[overlap [box_microns [$row getBBox]] $fenced] > 0} {
      lappend bad_rows [$row getName]
    }
  }
  set intruders {}
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set box [box_microns [$inst getBBox]]
    if {![is_filler [$inst getMaster]]} {
      lassign $box x0 y0 x1 y1
      set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    if {[overlap $box $fenced] > 0 || ![inside $box $die]} {
      lappend intruders [$inst getName]
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [inside $fenced [box_microns [$blockage getBBox]]]} {
      set blocked 1
    }
  }
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    if {[inside $notch [box_microns [$obstruction getBBox]]] && [inside [box_microns [$obstruction getBBox]] $notch]} {
      lappend obstructed [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set missing [lmap layer {M1 M2 M3 M4 M5 M6} {expr {$layer in $obstructed ? [continue] : $layer}}]
  outcome keepouts [expr {[llength $bad_rows] || [llength $intruders] || !$blocked || [llength $missing]}] \
    [format "%.2f um keep-out, rows in it %d, cells in it %d %s, hard blockage %s, notch open on %s" \
      $keepout [llength $bad_rows] [llength $intruders] [lrange $intruders 0 4] \
      [expr {$blocked ? "present" : "missing"}] [expr {[llength $missing] ? $missing : "no layer"}]]

  # UTILIZATION
  set utilization [expr {100.0 * $cell_area / $l_area}]
  outcome utilization [expr {abs($utilization - $settings(TILE_UTILIZATION)) > $::utilization_tolerance}] \
    [format "%.1f um2 of cells in %.1f um2 of L: %.1f%%, target %s%% +- %.1f" \
      $cell_area $l_area $utilization $settings(TILE_UTILIZATION) $::utilization_tolerance]

  # PIN SIDES
  set side_edge [list [expr {$notch_x0 - 0.5}] $notch_y0 $notch_x0 $notch_y1]
  set bottom_edge [list $notch_x0 $notch_y1 $notch_x1 [expr {$notch_y1 + 0.5}]]
  set misplaced {}
  set counted 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M6"} {
            lappend misplaced "$name on [[$box getTechLayer] getName]"
          }
        }
      }
      continue
    }
    incr counted
    set broadcast [regexp {^(bc_|cfg_)} $name]
    set layer [expr {$broadcast ? "M4" : "M5"}]
    set edge [expr {$broadcast ? $side_edge : $bottom_edge}]
    if {[llength $bpins] != 1} {
      lappend misplaced "$name has [llength $bpins] pins"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[[$box getTechLayer] getName] ne $layer || ![inside [box_microns $box] $edge]} {
      lappend misplaced "$name on [[$box getTechLayer] getName] at [box_microns $box]"
    }
  }
  outcome pin_sides [expr {!$counted || [llength $misplaced]}] \
    "$counted signal pins, [llength $misplaced] off their notch edge [lrange $misplaced 0 4]"
} else {
  # TILES
  set tile_master [[ord::get_db] findMaster dpa_tile]
  set tile_width [microns [$tile_master getWidth]]
  set tile_height [microns [$tile_master getHeight]]
  strip_from_die [expr {$die_y1 - $die_y0}] $tile_height
  set misplaced {}
  for {set tile 0} {$tile < 8} {incr tile} {
    set inst [$block findInst u_tile_$tile]
    lassign [tile_place $tile $tile_width $tile_height] x y orient
    if {$inst eq "NULL"} {
      lappend misplaced "u_tile_$tile missing"
      continue
    }
    lassign [box_microns [$inst getBBox]] x0 y0
    if {abs($x0 - $x) > 1e-3 || abs($y0 - $y) > 1e-3 || [$inst getOrient] ne $orient || ![$inst isFixed]} {
      lappend misplaced "u_tile_$tile at $x0 $y0 [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  outcome tiles [llength $misplaced] "8 tiles two by four, east column MY [join $misplaced {, }]"

  # SPINE AND CHANNELS
  lassign [tile_place 0 $tile_width $tile_height] west_x first_y
  lassign [tile_place 1 $tile_width $tile_height] east_x
  lassign [tile_place 2 $tile_width $tile_height] - second_y
  set spine [expr {$east_x - $west_x - $tile_width}]
  set channel [expr {$second_y - $first_y - $tile_height}]
  set strip [expr {$first_y - $die_y0}]
  outcome channels [expr {$spine > 12.0 || $channel > 12.0 || $spine <= 0 || $channel <= 0}] \
    [format "spine %.2f um, channels %.2f um (at most 12), south strip %.2f um" $spine $channel $strip]

  # CELLS AGAINST EACH TILE'S L
  set fences {}
  for {set tile 0} {$tile < 8} {incr tile} {
    foreach box [placed_l_boxes $tile $tile_width $tile_height] {
      lassign $box x0 y0 x1 y1
      lappend fences [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
    }
  }
  set intruders {}
  set stray {}
  set notch_cells 0
  set repeaters 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [box_microns [$inst getBBox]]
    foreach fence $fences {
      if {[overlap $box $fence] > 0} {
        lappend intruders [$inst getName]
        break
      }
    }
    # Buffers that repair put on a notch's long nets are the spine's repeaters, placed along them.
    if {[regexp {^u_notch_(\d)[./](.*)$} [$inst getName] -> tile leaf]} {
      if {[regexp {^[a-z][a-z_]*\d+$} $leaf]} {
        incr repeaters
        continue
      }
      incr notch_cells
      if {![inside $box [placed_notch $tile $tile_width $tile_height]]} {
        lappend stray [$inst getName]
      }
    }
  }
  outcome tile_outlines [llength $intruders] \
    "[llength $intruders] cells within $keepout um of a tile's L [lrange $intruders 0 4]"
  outcome notch_logic [expr {!$notch_cells || [llength $stray]}] \
    "$notch_cells cells of u_notch_0 to 7, [llength $stray] outside their notch [lrange $stray 0 4], $repeaters repair buffers on their nets left out"

  # PORT EDGE
  set off_edge {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      if {abs([microns [[$bpin getBBox] yMin]] - $die_y0) > 1e-3} {
        lappend off_edge [$bterm getName]
      }
    }
  }
  outcome port_edge [llength $off_edge] "[llength $off_edge] ports off the south edge [lrange $off_edge 0 4]"
}

if {[llength $failures]} {
  puts "CHECK FLOORPLAN FAIL: [join $failures {, }]"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
