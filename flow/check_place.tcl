# PLACEMENT GATE
# Loads a placed stage of the flow with the committed SDC and fails on a constraint that matches
# nothing, an unconstrained endpoint, an illegal macro or an unconnected supply.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).func.sdc"}]
set failures {}

proc outcome {name failed detail} {
  puts [format "CHECK %-14s %s %s" $name [expr {$failed ? "FAIL" : "pass"}] $detail]
  if {$failed} {
    lappend ::failures $name
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# CONSTRAINTS
# Every pattern of every object query in the SDC must find something.
set empty_queries {}
foreach getter {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $getter ::unchecked_$getter
  proc $getter {args} [string map [list GETTER $getter] {
    set found [::unchecked_GETTER {*}$args]
    set patterns [lindex $args end]
    if {"-of_objects" in $args || [string match -* $patterns]} {
      set patterns {}
      if {![llength $found]} {
        lappend ::empty_queries "GETTER $args"
      }
    }
    foreach pattern $patterns {
      if {![llength [::unchecked_GETTER -quiet {*}[lrange $args 0 end-1] $pattern]]} {
        lappend ::empty_queries "GETTER $pattern"
      }
    }
    return $found
  }]
}
read_sdc $sdc
outcome sdc_matches [llength $empty_queries] "[file tail $sdc]: [llength $empty_queries] queries match nothing [join $empty_queries {, }]"

estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set setup_lines [lsearch -all -inline -regexp [split $setup_report "\n"] {^(Warning|Error)}]
puts $setup_report
outcome constrained [llength $setup_lines] "check_setup: [llength $setup_lines] warnings"

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} { lappend illegal "$name not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend illegal "$name off the site grid"
  }
  if {[$inst getOrient] ni {R0 MY}} { lappend illegal "$name in [$inst getOrient]" }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    if {[string compare [$first getName] [$second getName]] < 0
        && min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])
        && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
outcome macros [llength $illegal] "[llength $macros] macros [join $illegal {, }]"

# LEGAL CELLS
# check_placement's padding check scans a macro's whole bounding box, so the tiles are declared
# COVER for it (top_cover.tcl), and the cells against each tile's L are left to check_floorplan.
if {[string match 3_5* $stage] || $stage eq "3_place"} {
  set tile_master [[ord::get_db] findMaster dpa_tile]
  if {$tile_master ne "NULL" && [$tile_master isBlock]} {
    $tile_master setType COVER
  }
  set failed [catch {check_placement -verbose} message]
  outcome legal $failed "check_placement: [expr {$failed ? $message : {clean}}]"
  if {$tile_master ne "NULL"} {
    $tile_master setType BLOCK
  }
}

# SUPPLIES
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
outcome supply_pins [llength $unconnected] "[llength $unconnected] supply pins off their net [lrange $unconnected 0 9]"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    outcome grid_$net_name 1 "no net $net_name"
    continue
  }
  set failed [catch {check_power_grid -net $net_name -floorplanning} message]
  outcome grid_$net_name $failed "check_power_grid: [expr {$failed ? $message : {connected}}]"
}

# A macro's supply pins reach the grid through vias that land on them.
set unfed {}
foreach macro $macros {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || $net eq "NULL"} continue
    set pin_layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend pin_layers [[$geometry getTechLayer] getName]
      }
    }
    set landed 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax]
            || [$sbox yMin] < [$box yMin] || [$sbox yMax] > [$box yMax]} continue
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getBottomLayer] getName] in $pin_layers} {
          incr landed
        }
      }
    }
    if {!$landed} {
      lappend unfed "[$macro getName]/[[$iterm getMTerm] getName]"
    }
  }
}
outcome macro_supply [llength $unfed] "[llength $macros] macros, supply pins without a via [join $unfed {, }]"

if {[llength $failures]} {
  puts "CHECK PLACE FAIL: [join $failures {, }]"
  exit 1
}
puts "CHECK PLACE PASS"
