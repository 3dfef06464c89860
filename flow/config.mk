# Ersa-FPE flow settings for OpenROAD-flow-scripts, by stage

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8

# Run-time SRAM views (flow/scripts/sram_views.py writes them before synthesis)
export SRAM_VIEW_DIR ?= $(abspath $(WORK_HOME))/views
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEW_DIR)/$(macro).lef)
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEW_DIR)/$(macro)_TT_1p8V_25C.lib)

# Design
export DESIGN_NAME = ersa_fpe
export DESIGN_NICKNAME = ersa_fpe
export PLATFORM = sky130hd
export VERILOG_FILES = $(PROJECT_DIR)/rtl/fpe_pkg.sv \
  $(filter-out $(PROJECT_DIR)/rtl/fpe_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/ersa_fpe_flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/gds/$(macro).gds)

# Corners: slow for setup, fast for hold; the SRAMs have a typical view only
SC_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# Modules stay apart, so equal registers of different lanes are not merged into one
export SYNTH_HIERARCHICAL = 1
# ABC's area script maps for delay; with no adder map and no ABC pass inside synth it gives the faster logic
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The seed and microcode ROMs are inferred as memories and mapped to logic
export SYNTH_MEMORY_MAX_BITS = 65536
export ABC_CLOCK_PERIOD_IN_PS = 12345
# No enable flops. Synthesis chose an enable flop for 8,096 of 11,470 registers, and scan replacement
# turns both kinds (edfxtp, edfxbp) into sedfxbp, whose path through the flop costs about 2.2 ns at ss. A
# mux2 in front of sdfxtp costs about 1.3 ns (runs/placed_enable_flops.rst). With only edfxtp barred,
# synthesis takes edfxbp instead, so both are on the list. The platform appends its own list to this one.
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# Floorplan: outline derived in the floorplan document, 46% starting utilization
export DIE_AREA = 0 0 3439.88 1732.64
export CORE_AREA = 10.12 10.88 3429.76 1721.76
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/macro_place.tcl
export MACRO_HALO = 8
export TAPCELL_TCL = $(PROJECT_DIR)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/pdn.tcl
# Timing repair at the floorplan works with wire-load models on unbuffered nets. Without enable flops it
# cycled for over 1,100 passes on the lanes' reset pins (recovery -3.93 ns on a net of 1,100 loads that
# only placement buffers), so the floorplan takes synthesis's buffers out and leaves repair to placement.
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_replace.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scripts/check_supplies.tcl
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0

# Routing layers: signals on met1 to met4, met5 for the grid alone
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# The stock metrics reports at the end of every stage take minutes at this size; the project's own reports
# (make place-report, route-report) read the databases instead.
export SKIP_REPORT_METRICS = 1

# Placement
# The SRAM capture registers are held beside the data pins through global placement (sram_capture.tcl,
# which also sources rom_spread.tcl). After the second global placement the lanes are drawn 2x2 around the
# exchange, with the sequencer and reciprocal unit beside them, and placed again from there
# (lane_cluster.tcl). A starting density penalty of 0.05 (the default is 0.00008) keeps the placer from
# first pulling the drawn units together and then spreading them anew.
# The microcode ROM takes about four times its area through global placement (rom_spread.tcl) and its
# own gates again before repair_design (pre_resize.tcl), so that it is placed at a quarter of the density
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/sram_capture.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/lane_cluster.tcl
export CLUSTER_DENSITY_PENALTY = 0.05
# Each ROM gate takes the drive of its family at least this many times its area, or the largest there is;
# most families end before eight, so 8.0 gives 4.30 times in all (4.0 gave 4.24; runs/route_fifth.rst)
export ROM_SPREAD = 8.0
# A strip 80 um high along the south SRAM row's tops west of the lanes is blocked for the cluster's
# global placement (lane_cluster.tcl). Without it the ROM lay on u_cbuf1's top edge, where the macro leaves
# only met4, and global routing overflowed there (run I: 162 edges); with it the ROM moved 300 um east and
# the tenth-to-twentieth rounds left one overflowed gcell (run K).
export SOUTH_EDGE_HEIGHT = 80
export SOUTH_EDGE_MAX_DENSITY = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/pin_place.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2
# At 0.5 the worst placed paths spent up to a third of the period in wire repeaters (2.2 ns on a lane's
# write-back into its register file), with only 23 overflowed edges in the congestion estimate. At 0.6 the
# worst slack went from -1.16 to -0.33 ns and the estimate to 15 edges.
export PLACE_DENSITY = 0.60
# One site of padding on each side in global placement. The congestion estimate of the first placements
# overflowed in the sequencer's microcode ROM (up to 26 tracks wanted where 17 were free) and in the lanes'
# operand windows, both made of small gates. Padding widens a nand2 by two thirds and a scan flop by a tenth,
# so the gate-heavy logic spreads out and the flop-heavy logic hardly moves. The core has room: cells are
# about a fifth of the area between the macros.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
# Timing-driven global placement ran its own buffering for over 20 minutes at this size without finishing,
# so setup is repaired once, after placement (place_repair.tcl). Routability-driven placement oscillated
# for 3,000 iterations at a congestion of 1.25 without converging; the density of 0.5 spreads the logic instead.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
# buffer_ports picks a delay cell by default, which would spend the port budgets
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/cell_padding.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/pre_resize.tcl
# Selects with 64 to 99 loads (a lane shifter's amount bits) were chained by repair_design, four buffers deep
export FANOUT_TREE_LOADS = 64
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/place_repair.tcl
export PLACE_SETUP_MARGIN = 0.5
export SETUP_SLACK_MARGIN = 0.5
export HOLD_SLACK_MARGIN = 0.05

# Clock tree, routing and the final database
include $(PROJECT_DIR)/flow/backend.mk
