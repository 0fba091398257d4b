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
