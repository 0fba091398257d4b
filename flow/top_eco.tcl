# TOP ECO ON THE ROUTED DATABASE
# Starts from the routed top of the base variant and writes the variant eco beside it. It builds
# scan_en's buffer tree and the scan inputs' buffers where the base lacks them (top-route-5, routed
# before flow/top_scan_en.tcl joined the placement stage), repairs design rules, then hold with the
# kit's hold buffers, then setup, legalizes the new and changed cells and routes the changed nets
# incrementally. TOP_ECO_STOP=repair ends the run after the repairs, =global_route after global
# routing, each without writing the final database.
source $::env(SCRIPTS_DIR)/load.tcl
set base [file join [file dirname $::env(RESULTS_DIR)] base]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $base/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set eco_stop [expr {[info exists ::env(TOP_ECO_STOP)] ? $::env(TOP_ECO_STOP) : "route"}]

# What each cell and net is before the ECO, so that the nets that it changes lose their detailed
# wires and are routed again
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set net_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set net_before([$net getName]) [net_pins $net]
  }
}
set cells_before [llength [$block getInsts]]

# New cells go into the gaps that the filler cells held, and fillers come back after routing.
remove_fillers

# Global routing follows each change from here on, and routes the new nets at its end.
log_cmd global_route -start_incremental

# SCAN ENABLE AND SCAN INPUTS
# A base built before the placement stage had scan_en's tree gets it here (top_scan_en.tcl leaves a
# net that has its tree alone). It is built by odb rather than by the resizer, whose repair with
# global-route parasitics spent over 25 minutes on this one net, or insert_buffer, which stops with
# a floating-point exception in the detailed placer on the routed top. It is built before global
# routing starts, so that its nets get their routes with the rest.
source $::env(FLOW_DIR)/top_scan_en.tcl

# CONSTRAINTS
# As in flow/post_cts.tcl: scan_en is timed free, so that the shift paths into the scan inputs get
# hold repair at the fast corner, and its setup belongs to the shift mode.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/rufiji_dpa.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

proc report_eco_timing {step} {
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 1
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 1
  }
  puts [format "ECO %s setup %.1f ps tns %.1f ps hold %.1f ps holdtns %.1f ps" $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  report_check_types -max_slew -max_capacitance -violators
}

# PARASITICS
# The repairs read every net's parasitics from its global route: extracted parasitics would stay
# on a net that keeps its name after a change. The routed database keeps its global routes, the
# new nets are routed here, and global routing follows the repairs again.
log_cmd global_route -end_incremental
log_cmd global_route -start_incremental
log_cmd estimate_parasitics -global_routing
report_eco_timing tree

# DESIGN RULES
log_cmd repair_design -verbose
puts "scan_en drives [llength [[[$block findBTerm scan_en] getNet] getITerms]] pins after repair"
report_eco_timing design

# HOLD
# The kit's hold buffers (HB*), which the platform's dont-use list bars with every *xp* cell, give
# more delay for their area than BUFx2 at the fast corner.
unset_dont_use [get_lib_cells */HB*]
if {[info exists ::env(TOP_ECO_DEBUG)]} {
  set_debug_level RSZ repair_hold 3
}
log_cmd repair_timing -hold -hold_margin 5 -max_buffer_percent 30 -verbose {*}[expr {[info exists ::env(TOP_ECO_HOLD_ARGS)] ? $::env(TOP_ECO_HOLD_ARGS) : ""}]
report_eco_timing hold

# SETUP
log_cmd repair_timing -setup -setup_margin 5 -max_iterations 300 -verbose
report_eco_timing setup
puts "ECO cells added [expr {[llength [$block getInsts]] - $cells_before}]"
if {$eco_stop eq "repair"} {
  exit
}

# LEGALIZATION
# Cells that the repairs left as they were are locked, so that only new and resized cells move;
# the tree's trunk stays FIRM. The tiles are COVER for the placer (top_cover.tcl).
[$db findMaster dpa_tile] setType COVER
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_before($name)]} continue
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $cell_before($name)} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
[$db findMaster dpa_tile] setType BLOCK
global_connect
source $::env(FLOW_DIR)/top_check_placement.tcl
log_cmd check_placement -verbose

# CHANGED NETS
# A net loses its detailed wire when its pins changed or a cell on it moved or changed its master.
set changed_cells 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)] &&
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] eq $cell_before($name)} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists net_before($name)] || $net_before($name) ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set unwired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "ECO cells new, moved or resized $changed_cells; nets to route again [dict size $touched], wires removed $unwired"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
if {$eco_stop eq "global_route"} {
  write_db $::env(RESULTS_DIR)/5_1_grt.odb
  exit
}

# DETAILED ROUTING
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -droute_end_iter $::env(TOP_ECO_ROUTE_PASSES) -verbose 1]
foreach {var flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($var)] && $::env($var) ne ""} {
    lappend route_args $flag $::env($var)
  }
}
log_cmd detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log
write_db $::env(RESULTS_DIR)/5_2_route.odb

# FILL
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
log_cmd check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
