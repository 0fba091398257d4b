# REFERENCE PINS OF THE PORT BUDGETS
# The SDC's port budgets count from the register nearest the mean clock arrival. Flat, the tiles'
# own registers would join that mean and move the reference into a tile (42.6 ps later at SS on
# top-eco-9), so the pins are chosen here on the top with the tile's Liberty view, as sign-off
# chooses them, and scripts/flat_timing.tcl reads them from FLAT_REFERENCE.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

proc unreadable {detail} {
  puts "OWN flat_reference_${::mode}_$::corner FAIL n/a 0 $detail"
  exit 1
}

foreach name {FLAT_TOP_V FLAT_TOP_SPEF FLAT_TILE_LIB FLAT_SDC FLAT_REFERENCE} {
  if {![info exists ::env($name)] || ($name ne "FLAT_REFERENCE" && ![file exists $::env($name)])} {
    unreadable "$name not given or missing: [expr {[info exists ::env($name)] ? $::env($name) : {}}]"
  }
}

# DESIGN
suppress_msg 1212
foreach library [list {*}$::env(FLAT_LIBS) $::env(FLAT_TILE_LIB)] {
  read_liberty $library
}
read_verilog $::env(FLAT_TOP_V)
link_design rufiji_dpa
read_spef $::env(FLAT_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# PINS
set output [open $::env(FLAT_REFERENCE) w]
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set reference [at_mean_arrival $clock]
  set index [lsearch -exact $reference -reference_pin]
  if {$index < 0} {
    unreadable "no reference pin for $clock: $reference"
  }
  set pin [get_full_name [lindex $reference [expr {$index + 1}]]]
  puts $output [list $clock $pin]
  puts "flat reference $clock $pin"
}
close $output
