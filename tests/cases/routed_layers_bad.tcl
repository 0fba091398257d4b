# A routed level with one fault that check_floorplan's routing_layers item must report: the wire
# of the first routed signal net with two pins or more replaced by a straight path one layer above
# the level's top routing layer.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set limit [expr {$::env(DESIGN_NAME) eq "dpa_tile" ? "M6" : "M7"}]
set layer [$tech findRoutingLayer [expr {[[$tech findLayer $limit] getRoutingLevel] + 1}]]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} break
}
lassign [[lindex [$net getITerms] 0] getAvgXY] - x0 y0
lassign [[lindex [$net getITerms] 1] getAvgXY] - x1
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x0 $y0
$encoder addPoint $x1 $y0
$encoder end
puts "Rerouted [$net getName] on [$layer getName]"
