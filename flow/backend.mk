# Ersa-FPE flow settings from the clock tree to the GDS, by stage; included by flow/config.mk

# Wire RC
# Layer, via and wire figures extracted with the kit's OpenRCX rules that sign-off uses, max at the slow
# corner and min at the fast one (set_rc.tcl, written by layer_rc.py). The platform's figures have met1
# and met2 at about half the resistance. Every stage that loads a database reads this file.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/set_rc.tcl
# The final report and the ECO stage extract with sign-off's slow-corner rules instead of the platform's.
# The platform's settings are read after these and set their own rules, hence the override.
override export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Clock tree
# The tree script takes the SRAM clock pins off clk and sets the cells; the builder's own timing repair is
# skipped, since the port budgets must first be read against the built tree (flow/scripts/post_cts.tcl).
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_clk.tcl
# A buffer at least every 300 um along the trunks, where a clkbuf_16 at ss keeps 0.16 ns (flow/scripts/cts_clk.tcl)
export CTS_ARGS = -sink_clustering_enable -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8 -repair_clock_nets \
  -distance_between_buffers 300
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl

# Repair after the tree and at global routing: setup at slow and hold at both corners, with the margins
# set in flow/config.mk. Setup and hold are repaired with scan_en and scan_mode held low, as sign-off
# times the functional mode, and hold again with both held high for the shift paths (post_cts.tcl,
# global_route_step.tcl).

# Routing: signals on met1 to met4, clocks on met3 and met4, met5 for the grid alone
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/global_route.tcl
# The first routed run ended its 30 rounds with 612 overflowed edges, nearly all on the microcode ROM's nets,
# and the flow's own step stops on any, also in its incremental passes. flow/scripts/global_route_step.tcl
# takes its place (make route): it goes on past residual overflow, repairs slew, capacitance, setup and
# hold with global-route parasitics, and then repairs antennas.
export SKIP_INCREMENTAL_REPAIR = 0

# Antennas
# Diodes after global routing, wherever a net comes within 30% of the ratio (antenna_repair.tcl). The SRAM
# inputs carry a gate area in the run-time LEF copies (sram_views.py), so nets into the macros are judged
# too. Detailed routing still left 113 nets over a ratio in run D, since its wires are longer than their
# guides, so the router's own repair runs after it as well. Each round costs another detailed route over
# the changed nets, and two rounds are allowed.
export SKIP_ANTENNA_REPAIR = 0
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
# The diodes of that repair are legalized in the routing session, so conb_1 gets its padding there too
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/cell_padding.tcl

# Detailed routing
# The router's own limit is 64 rounds. At this size a round takes 12 minutes on 10 threads while the
# violations number in the tens of thousands, so the run stops after 8 and is judged from what is left.
export DETAILED_ROUTE_END_ITERATION ?= 8

# Fill
# Filler cells close every row after detailed routing. Metal density fill is left to the chip, which
# fills across the block boundary after integration; the ECO rounds then work on an unfilled database.
export USE_FILL = 0
