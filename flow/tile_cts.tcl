# CLOCK BUFFER PLACEMENT
# The tree builder puts its buffers at the centres of their sinks, which in the leg are the middle
# of the multiplier columns. Each buffer is moved onto the M5 power strap, among the nearest five,
# whose stretch of the row band carries the least cell area, and onto the row under the nearest
# M6 strap, and padded so that legalization keeps a gap beside it. The drop at a clock buffer then
# rests on a nearby strap crossing and not on a long rail.
set block [ord::get_db_block]
set band [ord::microns_to_dbu 5.4]
set window 2

set straps {}
set strap_rows {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M5" && [$box getDY] > [$box getDX]} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {$layer eq "M6" && [$box getDX] > [$box getDY]} {
        lappend strap_rows [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set straps [lsort -integer -unique $straps]
set strap_rows [lsort -integer -unique $strap_rows]
if {[llength $straps] == 0 || [llength $strap_rows] == 0} {
  error "No M5 or M6 straps found for the clock buffers"
}

proc nearest_strap {straps x} {
  set best 0
  set distance inf
  for {set i 0} {$i < [llength $straps]} {incr i} {
    set gap [expr {abs([lindex $straps $i] - $x)}]
    if {$gap < $distance} {
      set distance $gap
      set best $i
    }
  }
  return $best
}

# cell area by strap column and row band
array set load {}
set clock_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  lassign [$inst getLocation] x y
  if {[string match clkbuf_* [$inst getName]]} {
    lappend clock_buffers $inst
    continue
  }
  set key "[nearest_strap $straps [expr {$x + [$master getWidth] / 2}]],[expr {$y / $band}]"
  if {![info exists load($key)]} {
    set load($key) 0.0
  }
  set load($key) [expr {$load($key) + double([$master getWidth]) * [$master getHeight]}]
}

# WIDE LEAVES
# The builder sizes the clusters below a clock gate by the buffers' maximum load and not by
# CTS_CLUSTER_DIAMETER, and two leaves of lane 1's second stage spanned 21.6 x 27.5 um and
# 25.4 x 38.9 um where the lane turns the L's corner: their far sinks saw 60.2 to 67.2 ps of clock
# slew at TT against 60 ps (tile-route-6, tile-route-7). A leaf whose sinks span more than
# 40 um (half the perimeter of their bounding box) takes BUFx12 of its own flavour.
set leaf_span [ord::microns_to_dbu 40.0]
set upsized 0
foreach inst $clock_buffers {
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx(4|8)_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set xs {}
  set ys {}
  set leaf 1
  foreach sink [[$output getNet] getITerms] {
    if {![$sink isInputSignal]} continue
    set sink_inst [$sink getInst]
    if {[string match clkbuf_* [$sink_inst getName]]} {
      set leaf 0
      break
    }
    lassign [$sink_inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf || [llength $xs] < 2} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {$span <= $leaf_span} continue
  set strong [[ord::get_db] findMaster BUFx12_ASAP7_75t_$flavour]
  if {$strong eq "NULL" || ![$inst swapMaster $strong]} {
    error "Wide leaf [$inst getName]: swap to BUFx12_ASAP7_75t_$flavour failed"
  }
  puts [format "Wide leaf %s: %d sinks over %.1f um, %s to BUFx12" [$inst getName] [llength $xs] \
    [ord::dbu_to_microns $span] $master]
  incr upsized
}
puts "Wide clock leaves taken to BUFx12: $upsized"

set moved 0
foreach inst $clock_buffers {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set home [nearest_strap $straps [expr {$x + $width / 2}]]
  set row_band [expr {$y / $band}]
  set best $home
  set least inf
  for {set i [expr {max(0, $home - $window)}]} {$i <= min([llength $straps] - 1, $home + $window)} {incr i} {
    set area [expr {[info exists load($i,$row_band)] ? $load($i,$row_band) : 0.0}]
    if {$area < $least} {
      set least $area
      set best $i
    }
  }
  set row_y [lindex $strap_rows [nearest_strap $strap_rows $y]]
  $inst setLocation [expr {[lindex $straps $best] - $width / 2}] $row_y
  incr moved
}
puts "Clock buffers moved onto M5 straps: $moved"

if {$moved > 0} {
  set_placement_padding -instances [get_cells clkbuf_*] -left 2 -right 2
}
detailed_placement

source $::env(FLOW_DIR)/post_cts.tcl
