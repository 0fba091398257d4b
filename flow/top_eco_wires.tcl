# WIRES BETWEEN DATABASES AND SPECIAL WIRES
# Procedures of the route mode of the top ECO (flow/top_eco.tcl): eco_wire_to_special holds a
# net's detailed wire as special wires, which the detailed router leaves in place, and
# eco_copy_wire copies a net's detailed wire from another database of the same design.

# The wire of net becomes special wires of the same shapes, and the net a special net.
proc eco_wire_to_special {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes 0
  if {$wire ne "NULL"} {
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set box [odb::dbSBox_create $swire $via $x $y NONE]
        } else {
          set box [odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE]
        }
        if {$box eq "NULL"} {
          error "ECO special wire of [$net getName] failed"
        }
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  return $shapes
}

# The non-default rule of a decoded path, found by name in the target block.
proc eco_rule {decoder block} {
  if {[$decoder peek] != $::odb::dbWireDecoder_RULE} {
    return NULL
  }
  $decoder next
  set rule [$decoder getRule]
  set name [[$rule getNonDefaultRule] getName]
  set ndr [$block findNonDefaultRule $name]
  if {$ndr eq "NULL"} {
    set ndr [[[$block getDb] getTech] findNonDefaultRule $name]
  }
  if {$ndr eq "NULL"} {
    error "ECO wire copy: no non-default rule $name"
  }
  return [$ndr getLayerRule [[[$block getDb] getTech] findLayer [[$rule getLayer] getName]]]
}

# The detailed wire of src_net (another database) replaces that of dst_net; opcodes are copied one
# by one, with layers, vias, rules, pins and junctions found by name or index in the target.
# Returns the number of opcodes copied.
proc eco_copy_wire {src_net dst_net} {
  set block [$dst_net getBlock]
  set tech [[$block getDb] getTech]
  set old [$dst_net getWire]
  if {$old ne "NULL"} {
    odb::dbWire_destroy $old
  }
  set src [$src_net getWire]
  if {$src eq "NULL"} {
    return 0
  }
  set wire [odb::dbWire_create $dst_net]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $src
  $encoder begin $wire
  array set junction {}
  set ops 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    incr ops
    switch -- $op {
      0 {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set type [$decoder getWireType]
        set rule [eco_rule $decoder $block]
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      1 {
        set from $junction([$decoder getJunctionValue])
        set type [$decoder getWireType]
        set rule [eco_rule $decoder $block]
        if {$rule eq "NULL"} {
          $encoder newPath $from $type
        } else {
          $encoder newPath $from $type $rule
        }
      }
      2 - 3 {
        set from $junction([$decoder getJunctionValue])
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set type [$decoder getWireType]
        set rule [eco_rule $decoder $block]
        set command [expr {$op == 2 ? "newPathShort" : "newPathVirtualWire"}]
        if {$rule eq "NULL"} {
          $encoder $command $from $layer $type
        } else {
          $encoder $command $from $layer $type $rule
        }
      }
      4 {
        lassign [$decoder getPoint] x y
        set junction([$decoder getJunctionId]) [$encoder addPoint $x $y]
      }
      5 {
        lassign [$decoder getPoint_ext] x y ext
        set junction([$decoder getJunctionId]) [$encoder addPoint $x $y $ext]
      }
      6 {
        set name [[$decoder getVia] getName]
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          error "ECO wire copy of [$dst_net getName]: no via $name"
        }
        set junction([$decoder getJunctionId]) [$encoder addVia $via]
      }
      7 {
        set junction([$decoder getJunctionId]) [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      }
      8 {
        # getRect takes no Tcl arguments: the four offsets follow the opcode in the wire's data.
        set index [$decoder getJunctionId]
        $encoder addRect [$src getData $index] [$src getData [expr {$index + 1}]] \
          [$src getData [expr {$index + 2}]] [$src getData [expr {$index + 3}]]
      }
      9 {
        set iterm [$decoder getITerm]
        set inst [$block findInst [[$iterm getInst] getName]]
        $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
      }
      10 {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      }
      default {
        error "ECO wire copy of [$dst_net getName]: opcode $op not handled"
      }
    }
  }
  $encoder end
  return $ops
}

# The nets whose detailed wire meets one of their pins at a point that is no access point of that
# pin, as a list of net names; nets named in the dict skip are left out. The access points are
# those that pin_access stored in the block, read by id: the router stores each pin's list for one
# class of instances as a run of consecutive ids on one master pin, cell pins first, then the
# tiles' pins, then the ports'. A cell pin's list is the run that holds its preferred point; a
# tile pin's are all runs of its master pin; a port's come from its pins. Points are relative to
# the instance's location, in its orientation. A wire meets a pin where a path point or a via's
# layer lies on one of the pin's shapes of that layer. The router raises DRT-1231 where such a
# point lies inside a worker's box and none of the pin's access points does (top-eco-12 and
# route-trace-1 in runs/runs.rst).
proc eco_off_access_nets {block skip} {
  # Read no id past the table's end: the largest known id bounds the reads.
  set last_id 0
  foreach iterm [$block getITerms] {
    foreach ap [$iterm getPrefAccessPoints] {
      set last_id [expr {max($last_id, [$ap getId])}]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach ap [$bpin getAccessPoints] {
        set last_id [expr {max($last_id, [$ap getId])}]
      }
    }
  }
  if {$last_id == 0} {
    error "ECO access points: none in the block (pin_access not run)"
  }
  set run -1
  set last_pin ""
  set master_points 0
  for {set id 1} {$id <= $last_id} {incr id} {
    set ap [odb::dbAccessPoint_getAccessPoint $block $id]
    set mpin [$ap getMPin]
    if {$mpin eq "NULL"} {
      set last_pin ""
      continue
    }
    if {$mpin ne $last_pin} {
      incr run
      set last_pin $mpin
      lappend runs_of_pin($mpin) $run
    }
    set run_of($id) $run
    lappend run_points($run) [$ap getPoint]
    incr master_points
  }
  puts "ECO access points: $master_points on master pins in [expr {$run + 1}] runs, ids up to $last_id"

  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set contacts 0
  set off [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # Path points and via points, each with its layer
    set points {}
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      set point [odb::dbWirePath_point_get $path]
      lappend points [list [$point getX] [$point getY] [[odb::dbWirePath_layer_get $path] getName]]
      while {[$path_itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set point [odb::dbWirePathShape_point_get $path_shape]
        set xy [list [$point getX] [$point getY]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend points [concat $xy [[$via getBottomLayer] getName]] [concat $xy [[$via getTopLayer] getName]]
        } else {
          lappend points [concat $xy [[$shape getTechLayer] getName]]
        }
      }
    }
    set pins {}
    foreach bterm [$net getBTerms] {
      set aps [dict create]
      set shapes {}
      foreach bpin [$bterm getBPins] {
        foreach ap [$bpin getAccessPoints] {
          dict set aps [$ap getPoint] 1
        }
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend pins [list PIN/[$bterm getName] $aps $shapes]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lassign [$inst getLocation] x0 y0
      set runs {}
      foreach ap [$iterm getPrefAccessPoints] {
        lappend runs $run_of([$ap getId])
      }
      if {[$master getType] eq "BLOCK"} {
        foreach mpin [[$iterm getMTerm] getMPins] {
          if {[info exists runs_of_pin($mpin)]} {
            lappend runs {*}$runs_of_pin($mpin)
          }
        }
      }
      set aps [dict create]
      foreach r $runs {
        foreach point $run_points($r) {
          lassign $point px py
          dict set aps [list [expr {$px + $x0}] [expr {$py + $y0}]] 1
        }
      }
      set orient [$inst getOrient]
      set width [$master getWidth]
      set height [$master getHeight]
      set shapes {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} continue
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xl yl xh yh
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
          }
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
          }
          if {$orient ni {R0 MX MY R180}} {
            error "ECO access points: [$inst getName] has orientation $orient"
          }
          lappend shapes [list [$layer getName] [expr {$xl + $x0}] [expr {$yl + $y0}] \
            [expr {$xh + $x0}] [expr {$yh + $y0}]]
        }
      }
      lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] $aps $shapes]
    }
    foreach pin $pins {
      lassign $pin pin_name aps shapes
      foreach point $points {
        lassign $point x y layer
        foreach shape $shapes {
          lassign $shape shape_layer xl yl xh yh
          if {$shape_layer eq $layer && $x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
            incr contacts
            if {![dict exists $aps [list $x $y]]} {
              dict lappend off [$net getName] "$pin_name ($x $y $layer)"
            }
            break
          }
        }
      }
    }
  }
  puts "ECO access points: [dict size $off] nets meet a pin away from its access points, of $contacts contacts"
  dict for {name where} $off {
    puts "ECO off access point: $name at [lsort -unique $where]"
  }
  return [dict keys $off]
}
