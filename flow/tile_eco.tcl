# ROUTED DATABASE
# The ECO starts from the routed tile of the base variant and writes its own variant beside it.
source $::env(SCRIPTS_DIR)/load.tcl
set base [file join [file dirname $::env(RESULTS_DIR)] base]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $base/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

# CELLS BEFORE THE ECO
array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# CLOCK BRANCH SWAPS
# The replay entries and the port register take the bc_* ports through a clock gate of their own
# and two buffer levels below it, and on tile-route-6 they arrived up to 50.1 ps (the entries) and
# 50.9 ps (the port register, once the entries were faster) after the tile's mean clock arrival at
# SS, against 44.45 ps. The gates named by TILE_ECO_FAST_GATES and every buffer of their gated
# branches take their SL flavour, and so do the buffers named by TILE_ECO_FAST_LEAVES. On
# tile-route-7 those are the two that clock the configuration register, 45.5 ps late. On
# tile-route-9 that register arrived 55.2 ps late, behind 15 delay buffers of the register tree,
# and the last two of them and the tree's two root buffers are named as well. Lane 1's
# second stage, whose widest leaves gave 62 ps of clock slew at TT against 60 ps, is not among the
# gates: the SL branch made one of its scan-chain ends 49.2 ps early (tile-eco-7), and its wide
# leaves now take BUFx12 after the tree is built (flow/tile_cts.tcl). The swaps come before the
# parasitics are read, so that the repairs below see the earlier clock.
proc eco_make_fast {inst} {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R|SL)$} $master {_ASAP7_75t_SL} fast
  if {$fast ne $master && ![$inst swapMaster [[ord::get_db] findMaster $fast]]} {
    error "ECO swap of [$inst getName] to $fast failed"
  }
  return [expr {$fast ne $master}]
}

set fast_cells 0
set leaves_found 0
set gates_found 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name in $::env(TILE_ECO_FAST_LEAVES)} {
    incr fast_cells [eco_make_fast $inst]
    incr leaves_found
  }
  set gate 0
  foreach pattern $::env(TILE_ECO_FAST_GATES) {
    if {[string match $pattern $name]} { set gate 1 }
  }
  if {!$gate} continue
  incr gates_found
  set branch [list $inst]
  while {[llength $branch]} {
    set cell [lindex $branch 0]
    set branch [lrange $branch 1 end]
    incr fast_cells [eco_make_fast $cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && [string match BUF* [[$load_inst getMaster] getName]]} {
          lappend branch $load_inst
        }
      }
    }
  }
}
if {$leaves_found != [llength $::env(TILE_ECO_FAST_LEAVES)]} {
  error "ECO found $leaves_found of the leaf buffers $::env(TILE_ECO_FAST_LEAVES)"
}
if {$gates_found == 0} {
  error "ECO found no clock gate named by $::env(TILE_ECO_FAST_GATES)"
}
puts "ECO clock cells taken to SL $fast_cells, below $gates_found gates and in $leaves_found leaves"

# The scan_en treatment is the one of flow/post_cts.tcl, so that hold stays covered on the shift
# paths as in the flow.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/dpa_tile.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $base/6_final.spef
}

proc report_eco_timing {step} {
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 1
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 1
  }
  report_tns -digits 1
  puts [format "ECO %s setup %.1f ps tns %.1f ps hold %.1f ps" $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_eco_timing before


# SETUP REPAIR
# Only threshold-voltage swaps. The L, R and SL flavours of a cell share its footprint and pins,
# so the routed wires stay valid and nothing is legalized or routed again. A routed trial with
# sizing and buffers moved 68 cells, left 469 router markers after two passes and needed about
# three hours. The 5 ps margin covers the extraction after the swaps.
# The global router's callbacks on a swap need its incremental mode open, or the resizer crashes.
# Moves that repair tries and takes back still lose their nets' detailed wires (48 open nets in a
# first run), so this session only chooses the swaps, and flow/tile_eco_apply.tcl makes them on
# a fresh copy of the routed database.
log_cmd global_route -start_incremental
log_cmd repair_timing -setup -setup_margin 5 -sequence vt_swap -verbose
report_eco_timing repaired

# CHANGED CELLS
# Every change must be a swap between flavours of one cell; anything else would need routing.
source $::env(FLOW_DIR)/eco_swaps.tcl
set swaps [eco_swap_list $block master_before]
if {[array size master_before] != [llength [$block getInsts]]} {
  error "ECO removed cells"
}
puts "ECO threshold-voltage swaps [llength $swaps]"
eco_write_swaps $swaps $::env(RESULTS_DIR)/eco_swaps.txt
