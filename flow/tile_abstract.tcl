# TILE ABSTRACT
# One corner's Liberty view a session, so that the fast view keeps its own clock-to-output, and the
# LEF with the L as its outline. The committed SDC is read with its driving cells left out, because
# write_timing_model would count the clock port's driver into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/outline.tcl
set stage $::env(ABSTRACT_STAGE)
set view_corner $::env(CORNERS)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $::env(RESULTS_DIR)}]
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
rename set_driving_cell unused_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(PROJECT_DIR)/constraints/dpa_tile.func.sdc
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set view $views/dpa_tile_$view_corner.lib
write_timing_model -scene $view_corner -library_name dpa_tile_$view_corner $view

# L OUTLINE
# OpenROAD's own abstract covers the whole bounding box on every layer that the tile uses. It is
# rewritten with the leg and the arm as the obstruction on M1 to M6, and on OVERLAP, which the
# detailed placer and check_placement read as the true outline, so the notch stays free. SYMMETRY
# allows the east column's mirrored copies.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set generated $views/dpa_tile.full.lef
write_abstract_lef -bloat_occupied_layers $generated

set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 OVERLAP} {
  append obstruction "    LAYER $layer ;\n"
  foreach box [tile_l_boxes $width $height] {
    append obstruction [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}$box]
  }
}
append obstruction "  END\n"

set input [open $generated]
set text [read $input]
close $input
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text]} {
  error "No obstruction section in $generated"
}
regsub {\n  CLASS BLOCK ;\n} $text "\n  CLASS BLOCK ;\n  SYMMETRY X Y ;\n" text
set output [open $views/dpa_tile.lef w]
puts -nonewline $output $text
close $output
puts "Abstract of $stage written for corner $view_corner"
