# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so each leaf drives at
# most eight sinks. The trunks from the clock muxes to the middle of the die
# are buffered by the tree builder itself: a fixed distance of 100 um between
# buffers made a tree of 39 levels with 3.5 to 4.3 ns of insertion.
# CTS_ARGS replaces the cluster settings, so they are repeated there, with the
# skew bound of the tree builder that the tool settings give.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) $(CTS_SKEW_ARGS)

# Port budgets count from each clock's edge at its pad, so timing is repaired
# only once the hook has built the short rx_ready branch and the core_clk
# root, tapped tx_clk and read the constraints again with the tree in place.
export PRE_CTS_TCL = $(FLOW_DIR)cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)cts.tcl

# Hold repair keeps 0.1 ns in hand, which the SRAM inputs need at sign-off.
export HOLD_SLACK_MARGIN = 0.1

# GLOBAL ROUTE
# Layer adjustments and routing layers are set again before global routing,
# since the floorplan's settings do not stay with the database.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)fastroute.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)antennas.tcl

# DETAILED ROUTE
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)fill_cells.tcl
