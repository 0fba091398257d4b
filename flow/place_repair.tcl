# SETUP REPAIR AT PLACEMENT
# Placement gives the first timing with wires, so setup is repaired here, ahead of legalization.
# Sizing and Vt swaps bring in SLVT cells only on the paths that need them.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper -setup
