# CLOCK TREE
# The tree runs from the clock pin at the spine's south end to each tile's clock pin and to the
# notch and strip registers. The builder takes each tile's insertion delay from its routed Liberty
# view, so the notch registers are balanced to the tiles' own registers. Timing repair waits for
# post_cts.tcl, which reads the constraints again once the tree gives the mean clock arrival.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/dpa_tile/results/asap7/dpa_tile/base/6_final.gds
