# CLOCK TREE
# The tree is built from LVT BUFx12 and smaller buffers on M4 to M6. Timing repair waits for
# tile_cts.tcl, which reads the constraints again once the tree gives the mean clock arrival.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Sink clusters of at most 20 sinks within 25 um. Clustered by the buffers' maximum load, a leaf of
# lane 1's second stage spanned 25 x 39 um where the lane turns the L's corner, and its far sinks
# saw 67 ps of clock slew at TT against 60 ps (tile-route-6).
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/tile_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)

# VIEWS
# The top is timed at the typical corner too, so the abstract gets a third session for it.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# ROUTING
# Detailed routing stops after seven passes (the router counts them from 0 to
# DETAILED_ROUTE_END_ITERATION). On the 105.84 um outline a few dozen M5
# spacing markers stay at the notch's upper edge, where the pins meet the notch's obstruction, and
# the later passes ran 18 minutes each without removing them.
export DETAILED_ROUTE_END_ITERATION = 6
