# DETAILED ROUTING OF THE ECO NETS
# Route mode of the top ECO (flow/top_eco.tcl): routes the nets named in eco_nets.txt on the
# database that the repairs left (5_1_grt.odb). The result is a scratch database
# (5_2_route_scratch.odb), from which flow/top_eco_apply.tcl copies the wires of the nets listed in
# eco_routed.txt. TOP_ECO_ROUTE_HELD says how every other net is held:
# - plain: each keeps its wire as a plain routed net without guides, so the router checks the
#   ECO's wires against it with every rule and may rip it up and route it again where a marker
#   needs it; every net is then copied back. A held net whose wire meets a pin away from every
#   access point of that pin loses its wire first and is routed with the ECO's nets: on
#   top-eco-10's repairs the router stopped in its fifth pass with DRT-1231 on such a pin, the SE
#   pin of a flop whose net it had not been asked to route (top-eco-12 and route-trace-1 in
#   runs/runs.rst). The router raises that error where a net's wire reaches a pin inside a
#   worker's box that holds none of the pin's access points. With those wires taken off, the
#   router ran all thirteen passes (top-eco-13): its first four followed the base's own routing,
#   and it then stayed near 940 markers, 853 of them touching clock nets, most against the supply
#   rails on M1 and M2. Its pin access ran before the routing layers were set, and it put 13 nets
#   on M8 and M9; the layers are now set first, which has been run up to the first pass only.
# - special (the default): each keeps its wire as special wires of the same shapes and becomes a
#   special net, which the router neither reroutes nor reaches through for pin access. The
#   router's checker skips corner spacing and most end-of-line rules against special wires, so
#   the ECO's wires break them unseen (drc-trace-1 in runs/runs.rst: 544 of top-eco-10's 610
#   sign-off markers touch ECO nets, where the router reported 40).
# The router's own incremental mode on the database reroutes the whole top (50 min a pass on
# fourteen threads, top-eco-2 to top-eco-4 in runs/runs.rst) and stops with DRT-1231 on pins of
# nets that were not changed.
# The scratch session reads the design from DEF (5_1_grt.def, which TOP_ECO_ROUTE_STEP=def writes
# in a session of its own): read from the database, the router stopped with a segmentation fault
# in odb::dbITerm::setAccessPoint when it wrote its result back, after eight passes (top-eco-7 in
# runs/runs.rst), since the database keeps the access points of the masters that the repairs
# replaced.
if {[info exists ::env(TOP_ECO_ROUTE_STEP)] && $::env(TOP_ECO_ROUTE_STEP) eq "def"} {
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
  write_def $::env(RESULTS_DIR)/5_1_grt.def
  exit
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_1_grt.def
source $::env(FLOW_DIR)/top_eco_wires.tcl
set block [ord::get_db_block]

set input [open $::env(RESULTS_DIR)/eco_nets.txt]
set eco_nets [dict create]
foreach line [split [read $input] "\n"] {
  if {$line ne ""} {
    dict set eco_nets [lindex $line 0] 1
  }
}
close $input

set held_mode [expr {[info exists ::env(TOP_ECO_ROUTE_HELD)] ? $::env(TOP_ECO_ROUTE_HELD) : "special"}]
if {$held_mode ni {plain special}} {
  error "TOP_ECO_ROUTE_HELD is $held_mode, not plain or special"
}
set via_args {}
foreach {var flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($var)] && $::env($var) ne ""} {
    lappend via_args $flag $::env($var)
  }
}
# Held plain nets whose wire meets a pin away from every access point that this session's pin
# access gives lose their wire and are routed with the ECO's nets, since the router stops with
# DRT-1231 where a worker's box holds such a point and none of the pin's access points (25 nets on
# top-eco-10's repairs, among them the SE pin on which top-eco-12 stopped; route-trace-1 in
# runs/runs.rst). The router computes the same access points again, from the same design.
# The routing layers are set before pin_access: the router keeps the layers that it reads there,
# and top-eco-13, whose pin access ran before the platform's set_routing_layers, put 13 of the
# nets that it routed on M8 and M9, which carry power only (and on which the swaps step's global
# router then stopped). The router refuses its own layer options (DRT-0511).
if {$held_mode eq "plain"} {
  source $::env(FASTROUTE_TCL)
  pin_access {*}$via_args
  set removed 0
  foreach name [eco_off_access_nets $block $eco_nets] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    incr removed
  }
  puts "ECO wires removed at pins away from their access points $removed"
}

# Nets of more than one pin that have no wire are routed too: 149 such nets outside the list lost
# their wires in the repairs' session on top-eco-7 (among them accept and rs_data[170], whose
# drivers' flavour swaps were held back), where the cause was not traced.
set held 0
set shapes 0
set added 0
set routed_nets {}
set plain_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $eco_nets $name]} {
    if {[$net getWire] ne "NULL"} {
      error "ECO net $name still has its wire"
    }
    lappend routed_nets $name
    continue
  }
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend routed_nets $name
    incr added
    continue
  }
  if {$held_mode eq "plain"} {
    lappend plain_nets $net
  } else {
    incr shapes [eco_wire_to_special $net]
    $net clearGuides
  }
  incr held
}
set routed [expr {[llength $routed_nets] - $added}]
if {$routed != [dict size $eco_nets]} {
  error "ECO nets to route: [dict size $eco_nets] named, $routed found"
}
set output [open $::env(RESULTS_DIR)/eco_routed.txt w]
foreach name $routed_nets {
  puts $output [list $name]
}
foreach net $plain_nets {
  puts $output [list [$net getName]]
}
close $output
puts "ECO nets held ($held_mode) $held ($shapes special shapes), nets to route $routed named and $added without a wire"

# The guides kept in the database come from the base's global routing, and the incremental global
# routing of the repairs does not write them, so the nets to route get theirs here; the global
# router routes no special net, and reads the held wires as obstructions.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt
# Held plain nets lose the guides that this global routing gave them: with guides, the router
# routes them again from the start (20,006 neighbours of the ECO nets so held, trial in
# runs/runs.rst, stopped with DRT-0206), and without them it keeps their wires as initial routes.
foreach net $plain_nets {
  $net clearGuides
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
  -droute_end_iter $::env(TOP_ECO_ROUTE_PASSES) -verbose 1 {*}$via_args
write_db $::env(RESULTS_DIR)/5_2_route_scratch.odb
