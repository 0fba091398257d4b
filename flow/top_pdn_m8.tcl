# M8 PAIRS MIDWAY
# The grid's M8 pairs stand 12.5 um apart (flow/top_pdn.tcl), and most of the top's drop at the
# tiles' supply pins builds up along M8 and M9 between them (ir-trace-2 in runs/runs.rst). Each
# M8 stripe of VDD and VSS gets a copy half a pitch north, with the V7 and V8 arrays that join it
# to the full-height M7 and M9 straps of its net. M8 and M9 carry no signal wire (MAX_ROUTING_LAYER
# is M7), so the routed top keeps every wire. A copy whose place already holds an M8 stripe of
# its net is left out, which makes the script safe to run twice. Needs $block.
set m8_shift [expr {round(6.25 * [$block getDbUnitsPerMicron])}]
set m8_spacing [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

set m8_boxes {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend m8_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc m8_clear {boxes net x1 y1 x2 y2 spacing} {
  foreach other $boxes {
    lassign $other other_net ox1 oy1 ox2 oy2
    if {$ox1 - $spacing < $x2 && $x1 < $ox2 + $spacing && $oy1 - $spacing < $y2 && $y1 < $oy2 + $spacing} {
      if {$other_net eq $net && $ox1 == $x1 && $oy1 == $y1 && $ox2 == $x2 && $oy2 == $y2} {
        return present
      }
      return blocked
    }
  }
  return clear
}

set m8_added 0
set m8_vias 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set stripes {}
  set vias {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [regexp {^via[78]_[89]_} [$via getName]]} {
          lappend vias [list $via {*}[$box getViaXY]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M8"} {
        lappend stripes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # An empty special wire writes a DEF that the GDS merge can't read, so it is made only when needed
  set swire NULL
  set moved {}
  foreach stripe $stripes {
    lassign $stripe layer x1 y1 x2 y2
    set y1 [expr {$y1 + $m8_shift}]
    set y2 [expr {$y2 + $m8_shift}]
    if {$y2 > [$die yMax]} continue
    set state [m8_clear $m8_boxes $name $x1 $y1 $x2 $y2 $m8_spacing]
    if {$state eq "present"} continue
    if {$state eq "blocked"} {
      error "M8 pair copy of $name at y [expr {$y1 / 1000.0}] um falls within 1 um of another M8 stripe"
    }
    if {$swire eq "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
    lappend m8_boxes [list $name $x1 $y1 $x2 $y2]
    lappend moved [expr {$y1 - $m8_shift}] [expr {$y2 - $m8_shift}]
    incr m8_added
  }

  # Vias of the copied stripes only
  foreach entry $vias {
    lassign $entry via x y
    foreach {y1 y2} $moved {
      if {$y >= $y1 && $y <= $y2} {
        odb::dbSBox_create $swire $via $x [expr {$y + $m8_shift}] STRIPE
        incr m8_vias
        break
      }
    }
  }
}
puts "ECO M8 stripes added $m8_added with $m8_vias V7 and V8 arrays"
