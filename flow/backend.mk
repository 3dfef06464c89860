# Ersa-FPE flow settings from the clock tree to the GDS, by stage; included by flow/config.mk

# Clock tree
# The tree script takes the SRAM clock pins off clk and sets the cells; the builder's own timing repair is
# skipped, since the port budgets must first be read against the built tree (flow/scripts/post_cts.tcl).
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_clk.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl

# Repair after the tree and at global routing: setup at slow and hold at both corners, with the margins
# set in flow/config.mk

# Routing: signals on met1 to met4, clocks on met3 and met4, met5 for the grid alone
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/global_route.tcl
# The first routed run ended its 30 rounds with 612 overflowed edges, nearly all on the microcode ROM's nets,
# and the flow stops on any. The rest is left to detailed routing, which can use the tracks kept back.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose
# Repair with global-route parasitics is left to the timing ECO on the routed database
export SKIP_INCREMENTAL_REPAIR = 1

# Antennas: the flow's own repair after global routing is replaced by one with a margin
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/antenna_repair.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Detailed routing
# The router's own limit is 64 rounds. At this size a round after the first takes minutes, and a run that
# has not converged by the twentieth is better judged from its violations than run on.
export DETAILED_ROUTE_END_ITERATION = 20

# Fill
# Filler cells close every row after detailed routing. Metal density fill is left to the chip, which
# fills across the block boundary after integration; the ECO rounds then work on an unfilled database.
export USE_FILL = 0
