# Yosys maps onto LVT and RVT only. SLVT cells come later from timing repair, which swaps them in
# where a path needs them, so that they stay well under a quarter of the cells.
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL"

# Enable registers get their clock gates from Yosys ahead of flop mapping. The test enable is tied
# low here and joined to scan_en on the database (scan_swap.tcl).
proc dfflibmap {args} {
  yosys clockgate -pos ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
