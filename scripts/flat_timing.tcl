# SESSION
# One mode and one corner a session: setup at the slow corner, hold at the fast one.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set side [dict get {slow setup fast hold} $corner]

proc unreadable {detail} {
  puts "OWN flat_${::side}_${::mode}_$::corner FAIL n/a 0 $detail"
  exit 1
}

foreach name {FLAT_TOP_V FLAT_TILE_V FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    unreadable "$name not given or missing: [expr {[info exists ::env($name)] ? $::env($name) : {}}]"
  }
}
if {![info exists ::env(FLAT_LIBS)] || ![llength $::env(FLAT_LIBS)]} {
  unreadable "no Liberty files given for the $corner corner"
}

# DESIGN
suppress_msg 1212
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_TILE_V)
read_verilog $::env(FLAT_TOP_V)
link_design rufiji_dpa

# PARASITICS
set tiles [lsort [lmap cell [get_cells *] {
  expr {[get_property $cell ref_name] eq "dpa_tile" ? [get_full_name $cell] : [continue]}
}]]
if {![llength $tiles]} {
  unreadable "no instance of dpa_tile in rufiji_dpa"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $tiles {
  read_spef -path $instance $::env(FLAT_TILE_SPEF)
}

# CONSTRAINTS
# The SDC's port budgets count from the mean clock arrival of the built tree, and its loads are set
# ahead of that, before anything is timed. Their reference pins come from the top alone
# (scripts/flat_reference.tcl), which stands in for the SDC's own choice.
set ::clock_tree_built 1
set sdc_file $::env(FLAT_SDC)
set input [open $sdc_file]
set sdc [read $input]
close $input
if {[string match *at_mean_arrival* $sdc]} {
  if {![info exists ::env(FLAT_REFERENCE)] || ![file exists $::env(FLAT_REFERENCE)]} {
    unreadable "the SDC's port budgets need FLAT_REFERENCE from scripts/flat_reference.tcl"
  }
  set input [open $::env(FLAT_REFERENCE)]
  foreach line [split [string trim [read $input]] \n] {
    lassign $line clock pin
    set ::flat_reference($clock) $pin
  }
  close $input
  proc ::flat_at_mean_arrival {clock} {
    if {![info exists ::flat_reference($clock)] || ![llength [get_pins -quiet $::flat_reference($clock)]]} {
      unreadable "no reference pin for $clock in $::env(FLAT_REFERENCE)"
    }
    return [list -clock $clock -reference_pin [get_pins $::flat_reference($clock)]]
  }
  set count [regsub -all -line {^source /opt/signoff/sdc\.tcl$} $sdc "" sdc]
  if {$count != 1 || [regsub -all {\mat_mean_arrival\M} $sdc flat_at_mean_arrival sdc] == 0} {
    unreadable "the SDC's port budgets were not found as scripts/flat_reference.tcl expects"
  }
  set sdc_file [file join [file dirname $::env(FLAT_REFERENCE)] flat_${mode}_$corner.sdc]
  set output [open $sdc_file w]
  puts -nonewline $output $sdc
  close $output
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# SCAN INPUTS OUTSIDE SHIFT
# The scan flop's Liberty checks on SI all carry a condition with SE high, so a flop whose SE the
# mode's case analysis holds at 0 ignores its SI, and no path ends there in that mode. OpenSTA
# times those checks regardless (its conditional checks are kept while cond_default arcs are
# enabled), so the SI pins of such flops are taken out here, each only where its own SE pin is at
# constant 0 in this session. In func mode that is every scan flop; in shift mode none, and the
# shift sessions time the chains. Without it, func setup at the slow corner read -12.2 ps on four
# lockup-latch-to-tile scan paths (flat-trace-3 in runs/runs.rst).
set scan_enables [dict create]
foreach pin [get_pins -quiet -hierarchical */SE] {
  dict set scan_enables [get_full_name $pin] [sta::pin_sim_logic_value $pin]
}
set scan_held {}
set scan_timed 0
foreach pin [get_pins -quiet -hierarchical */SI] {
  set enable [regsub {/SI$} [get_full_name $pin] /SE]
  if {[dict exists $scan_enables $enable] && [dict get $scan_enables $enable] eq "0"} {
    lappend scan_held $pin
  } else {
    incr scan_timed
  }
}
if {[llength $scan_held]} {
  set_false_path -to $scan_held
}
puts [format "flat scan inputs %s %s: %d left out with SE at constant 0, %d timed" $mode $corner \
  [llength $scan_held] $scan_timed]

# ANNOTATION
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  unreadable "report_parasitic_annotation not understood: $annotation"
}
# A driver whose net reaches no load, such as the tree builder's dummy loads (clkload*) and the
# tie cells and ports that drive nothing, has no parasitics to annotate; it is counted apart. Every
# other unannotated or partly annotated driver fails the item.
set loaded {}
set loadless 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found*" $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    # a top-level port's net carries the port's name
    set net [get_nets -quiet $name]
  } else {
    unreadable "unannotated driver $name is neither a pin nor a port"
  }
  # A pin on no net gives the net NULL, which has no load; looked up as a net, it gave two warnings
  # a driver (6,250 in each of the top's flat sessions).
  set loads 0
  if {[llength $net] && $net ne "NULL"} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
  }
  if {$loads} {
    lappend loaded $name
  } else {
    incr loadless
  }
}
if {[llength $loaded] + $loadless != $unannotated + $partial} {
  unreadable "report_parasitic_annotation counted [expr {$unannotated + $partial}] drivers and listed [expr {[llength $loaded] + $loadless}]"
}
set missing [llength $loaded]
puts [format "OWN flat_parasitics_%s_%s %s %d 0 drivers with loads and without parasitics (%d unannotated and %d partly annotated drivers in all, %d of them driving no load), %d tile copies %s %s" \
  $mode $corner [expr {$missing ? "FAIL" : "PASS"}] $missing $unannotated $partial $loadless [llength $tiles] \
  [join $tiles ,] [join [lrange $loaded 0 4] " "]]

# SLACK
set direction [dict get {setup max hold min} $side]
set wns [sta::time_sta_ui [sta::worst_slack_cmd $direction]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $direction]]
set violations [sta::endpoint_violation_count $direction]
if {$wns > 1e20} {
  unreadable "no constrained $side path"
}
sta::redirect_string_begin
report_checks -path_delay $direction -format end -group_path_count 1 -sort_by_slack
set worst_path ""
foreach line [split [sta::redirect_string_end] \n] {
  if {[regexp {\((MET|VIOLATED)\)} $line]} {
    set worst_path [regsub -all {\s+} [string trim $line] " "]
    break
  }
}
foreach {key figure} [list flat_${side}_${mode}_$corner $wns flat_${side}_tns_${mode}_$corner $tns] {
  puts [format "OWN %s %s %.1f 0 ps, %d endpoints below 0, worst %s" $key \
    [expr {$figure >= 0 ? "PASS" : "FAIL"}] $figure $violations $worst_path]
}
exit [expr {$missing || $wns < 0 || $tns < 0}]
