# SETUP REPAIR AT PLACEMENT, TOP
# top_scan_en.tcl timed scan_en free for the design repair of its tree. Setup repair times the
# func mode, in which scan_en is 0, so the constraint's case analysis is restored first.
set_case_analysis 0 [get_ports scan_en]
source $::env(FLOW_DIR)/place_repair.tcl
