# Flow stages through OpenROAD-flow-scripts; included by the top Makefile
#
# make synth | floorplan | place       stages, results in $(FLOW_WORK)/results/sky130hd/ersa_fpe/base
# make cts | route | final             clock trees, global and detailed routing, fill cells and GDS
# make views                           hand-off views under $(BUILD)/views/VIEW_VARIANT
# make eco | eco84 | eco-proof         routed repair stage, the 84.375 MHz rounds, the one-cell proof
# make place-gp                        through both global placements: scan stitching, pins, lane cluster (CI)
# make unit-cells                      synthesized cells by unit
# make check-floorplan                 floorplan and scan targets on the placed design
# make check-floorplan-broken            the same check on a deliberately broken copy, which must fail
# make place-report                    placed timing at both periods, congestion, runs/img/placed.png

FLOW_WORK ?= $(BUILD)/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 4
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/ersa_fpe/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/ersa_fpe/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
PLACED ?= $(FLOW_RESULTS)/3_place.odb

.PHONY: synth floorplan place place-gp cts route final final-first views power-sources unit-cells check-floorplan check-floorplan-broken place-report routed-picture

SRAM_VIEWS = $(FLOW_WORK)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

$(SRAM_VIEWS): flow/scripts/sram_views.py
	$(PYTHON) flow/scripts/sram_views.py --pdk $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros --out $(FLOW_WORK)/views

synth: $(SRAM_VIEWS)
	$(ORFS) synth
	$(PYTHON) flow/scripts/unit_cells.py $(FLOW_REPORTS)/synth_stat.txt

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

place-gp: floorplan
	$(ORFS) 3_3_place_gp

cts: place
	$(ORFS) cts

GRT_ODB = $(FLOW_RESULTS)/5_1_grt.odb
route: cts
	if [ ! -f $(GRT_ODB) ] || [ $(FLOW_RESULTS)/4_cts.odb -nt $(GRT_ODB) ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/global_route_step.tcl RUN_LOG_NAME_STEM=5_1_grt || exit 1; \
	  test -f $(GRT_ODB); \
	fi
	$(ORFS) route

# The base revision's final database. The routed database of the base flow goes through the routed repair
# stage (make eco, in the variant folder repaired): slew, capacitance, setup with the flow's 0.5 ns margin
# and hold on the extracted wires, the clock tree, antenna rounds; fill cells, the final database and the
# GDS follow there, and sign-off judges that folder. The stage runs again when the routed database is
# newer than its GDS.
REPAIR_VARIANT = repaired
REPAIR_RESULTS = $(FLOW_WORK)/results/sky130hd/ersa_fpe/$(REPAIR_VARIANT)
final: final-first
	if [ ! -f $(REPAIR_RESULTS)/6_final.gds ] || [ $(REPAIR_RESULTS)/5_2_route_first.odb -nt $(REPAIR_RESULTS)/6_final.gds ]; then \
	  $(MAKE) --no-print-directory eco-second ECO_VARIANT=$(REPAIR_VARIANT) || exit 1; \
	  $(MAKE) --no-print-directory eco-third ECO_VARIANT=$(REPAIR_VARIANT) || exit 1; \
	fi

.PHONY: final-first
final-first: route
	if [ ! -f $(REPAIR_RESULTS)/5_2_route_first.odb ] || [ $(FLOW_RESULTS)/5_2_route.odb -nt $(REPAIR_RESULTS)/5_2_route_first.odb ]; then \
	  $(MAKE) --no-print-directory eco-first ECO_VARIANT=$(REPAIR_VARIANT) || exit 1; \
	fi

# Feed points for the IR-drop check, both ends of every met5 strap (committed, with this generator)
power-sources:
	ODB=$(FLOW_RESULTS)/2_floorplan.odb OUT=signoff/power_sources.toml \
	  openroad -no_splash -no_init -exit flow/scripts/power_sources.tcl

unit-cells:
	$(PYTHON) flow/scripts/unit_cells.py $(FLOW_REPORTS)/synth_stat.txt

CHECK_ENV = SYNTH_STAT=$(FLOW_REPORTS)/synth_stat.txt NETLIST=$(FLOW_RESULTS)/1_2_yosys.v
FLOW_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(wildcard $(FLOW_WORK)/views/*.lef)
BROKEN = $(FLOW_WORK)/broken

check-floorplan:
	ODB=$(PLACED) FLOW_CONFIG=flow/config.mk $(CHECK_ENV) openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

# The same check on a hand-edited copy: u_dict1 mirrored so that its data pins face the core edge (and its
# capture cells are left behind), lane 1 moved to the west end of the spine, and a config that lets signals
# onto met5. It must fail on each.
check-floorplan-broken:
	mkdir -p $(BROKEN)
	echo 'read_db $(PLACED); write_def $(BROKEN)/placed.def' > $(BROKEN)/write_def.tcl
	openroad -no_splash -no_init -exit $(BROKEN)/write_def.tcl > $(BROKEN)/write_def.log
	sed -E -e '/^ *- u_dict1\/\S+ sky130_sram_/s/\) N ;/) FS ;/' \
	  -e '/^ *- g_lane\\\[1\\\]\.u_lane\//s/\( -?[0-9]+ -?[0-9]+ \)/( 300000 900000 )/' $(BROKEN)/placed.def > $(BROKEN)/broken.def
	sed -e 's/^export MAX_ROUTING_LAYER = met4/export MAX_ROUTING_LAYER = met5/' flow/config.mk > $(BROKEN)/config.mk
	! DEF=$(BROKEN)/broken.def LEFS="$(FLOW_LEFS)" FLOW_CONFIG=$(BROKEN)/config.mk $(CHECK_ENV) \
	  openroad -no_splash -no_init -exit scripts/check_floorplan.tcl > $(BROKEN)/check.log 2>&1
	grep "^FAIL" $(BROKEN)/check.log
	grep -q "^FAIL macro u_dict1: orientation MX" $(BROKEN)/check.log
	grep -q "^FAIL routing layers" $(BROKEN)/check.log
	grep -q "^FAIL lane route" $(BROKEN)/check.log
	grep -q "^FAIL SRAM capture" $(BROKEN)/check.log
	@echo "check_floorplan failed on the broken copy, as it must"

# Placed timing at ss_100C_1v60 for the base and the 84.375 MHz period, a congestion estimate and a picture
place-report:
	for period in 12.345 11.851; do \
	  PERIOD=$$period ODB=$(PLACED) SRAM_VIEW_DIR=$(FLOW_WORK)/views \
	    openroad -no_splash -no_init -exit flow/scripts/report_placed.tcl > $(FLOW_REPORTS)/placed_timing_$$period.rpt || exit 1; \
	done
	ODB=$(PLACED) NUM_CORES=$(NUM_CORES) REPORT=$(FLOW_REPORTS)/placed_congestion.rpt \
	  openroad -no_splash -no_init -exit flow/scripts/congestion.tcl > $(FLOW_REPORTS)/placed_congestion.log
	mkdir -p runs/img
	ODB=$(PLACED) OUT=$(FLOW_REPORTS)/placed_cells.txt openroad -no_splash -no_init -exit flow/scripts/dump_cells.tcl > /dev/null
	klayout -b -r flow/scripts/layout_image.py -rd cells=$(FLOW_REPORTS)/placed_cells.txt -rd png=runs/img/placed.png \
	  -rd width=1200 -rd height=620

# Picture of the final database by unit, filler left out, with the router's remaining violations as crosses
# and the ten worst setup paths at ss (final SPEF) as lines
# The router's last report: the flow's own, or the repair stage's latest in a variant that it made
ROUTED_DRC = $(firstword $(shell ls -t $(FLOW_REPORTS)/5_*drc.rpt 2>/dev/null))
routed-picture:
	test -n "$(ROUTED_DRC)"
	ODB=$(FLOW_RESULTS)/6_final.odb OUT=$(FLOW_REPORTS)/final_cells.txt openroad -no_splash -no_init -exit flow/scripts/dump_cells.tcl > /dev/null
	rm -f $(FLOW_REPORTS)/final_endpoints.txt
	CLOCKS=propagated PERIOD=12.345 ODB=$(FLOW_RESULTS)/6_final.odb SPEF=$(FLOW_RESULTS)/6_final.spef STAGE=final \
	  ENDPOINTS=$(FLOW_REPORTS)/final_endpoints.txt COUNT=10 PATHS_OUT=$(FLOW_REPORTS)/final_paths.txt \
	  SRAM_VIEW_DIR=$(FLOW_WORK)/views openroad -no_splash -no_init -exit flow/scripts/endpoint_trace.tcl > $(FLOW_REPORTS)/final_paths.log
	klayout -b -r flow/scripts/layout_image.py -rd cells=$(FLOW_REPORTS)/final_cells.txt -rd drc=$(ROUTED_DRC) \
	  -rd paths=$(FLOW_REPORTS)/final_paths.txt -rd png=runs/img/routed.png -rd width=1200 -rd height=620

# Routed repair stage (flow/scripts/eco.tcl) on a copy of the routed database of FLOW_VARIANT, in the
# variant folder ECO_VARIANT; fill cells, the final database and the GDS follow there. ECO_EDITS names a
# round's edits (default: the stage's own repair), ECO_CLOCK_TCL the clock-tree repair after routing.
ECO_VARIANT ?= repaired
# The routed database that a variant starts from: the base flow's for the repair stage, the repaired
# base's for the 84.375 MHz rounds
ECO_FROM ?= $(FLOW_RESULTS)
ECO_EDITS ?=
ECO_CLOCK_TCL ?= $(CURDIR)/flow/scripts/eco_clock.tcl
ECO_SDC = $(CURDIR)/constraints/ersa_fpe_flow.sdc
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/ersa_fpe/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/sky130hd/ersa_fpe/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/sky130hd/ersa_fpe/$(ECO_VARIANT)
# The stage's edits time nets on their global routes, whose slews at ss ran about 10% below the
# extraction's (median 0.905 of it over the 2,163 input pins over 0.5 ns in run K's routed base, lowest
# 0.73); with a 20% margin on slew and capacitance (a limit of 0.4 ns on the global routes) all but one of
# those pins fall under the repair (runs/route_sixth.rst)
ECO_SLEW_MARGIN ?= 20
ECO_CAP_MARGIN ?= 20
ECO_PARASITICS ?= global_routing
# The router may move neighbours of the edited nets (ECO_HOLD_NETS=1 holds them, for the proof), and has up
# to 20 iterations rather than the flow's 8
ECO_HOLD_NETS ?= 0
ECO_ROUTE_ITERATIONS ?= 20
# The stage times ss, tt and ff, each on its own extraction (max, nom and min rules)
ECO_TYP_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 \
  sky130_sram_1kbyte_1rw1r_8x1024_8,$(abspath $(FLOW_WORK))/views/$(macro)_TT_1p8V_25C.lib)
ECO_STAGE = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) CORNERS="slow typ fast" TYP_LIB_FILES="$(ECO_TYP_LIBS)" \
  ECO_SDC=$(ECO_SDC) ECO_CLOCK_TCL=$(ECO_CLOCK_TCL) \
  SLEW_MARGIN=$(ECO_SLEW_MARGIN) CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_PARASITICS=$(ECO_PARASITICS) \
  ECO_HOLD_NETS=$(ECO_HOLD_NETS) DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_ITERATIONS) \
  run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl

# The edit step, resumed from its released database with the pins of a DRT-1231 stop (flow/scripts/eco_edit_step.sh)
ECO_EDIT_STEP = bash $(CURDIR)/flow/scripts/eco_edit_step.sh $(abspath $(FLOW_WORK))/logs/sky130hd/ersa_fpe/$(ECO_VARIANT)

# Fill cells, the final database and the GDS of the variant by the flow's own steps, without their
# dependencies: the copied results are older than the RTL, and the flow's targets would synthesize again
ECO_FINISH = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-5_3_fillcell do-5_route do-finish do-gds

# Extraction at the three corners (flow/scripts/eco_extract.sh)
ECO_EXTRACT = bash $(CURDIR)/flow/scripts/eco_extract.sh $(ECO_RESULTS)

# Antenna rounds until one finds nothing to repair (run K's pass left 16, 5, 2 and 1 nets after its
# first three), at most five. Each round's routing resumes after a DRT-1231 stop as the edit step's does:
# run P's first round stopped so (g_lane[3].u_lane/flags[16] RESET_B, a pin that no diode reached).
# The nets of the last routing's violations (its report, the newest in the variant's reports) are routed
# again with each round's diodes.
ECO_LAST_DRC = $$(ls -t $(abspath $(ECO_REPORTS))/5_2_route_eco_*_drc.rpt 2>/dev/null | head -1)
define eco_antennas
	for round in 1 2 3 4 5; do \
	  $(ECO_EDIT_STEP) $(1)_antennas_$$round $(ECO_STAGE) $(2) ECO_STEP=antennas ECO_DRC_REPORT=$(ECO_LAST_DRC) || exit 1; \
	  grep -q '^eco antennas: no violation' $(ECO_LOGS)/$(1)_antennas_$$round.log && break; \
	done; true
endef

# Up to two routings of the nets in the last routing's violations, while its report lists any
define eco_drc
	for round in 1 2; do \
	  report=$(ECO_LAST_DRC); \
	  if [ -z "$$report" ] || ! grep -q '^violation type' $$report; then break; fi; \
	  $(ECO_EDIT_STEP) $(1)_drc_$$round $(ECO_STAGE) $(2) ECO_STEP=drc ECO_DRC_REPORT=$$report || exit 1; \
	done; true
endef

# A fresh variant folder holding a copy of the routed database
define eco_copy
	test -f $(ECO_FROM)/5_2_route.odb
	rm -rf $(ECO_RESULTS) $(FLOW_WORK)/logs/sky130hd/ersa_fpe/$(ECO_VARIANT) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS)
	cp -p $(ECO_FROM)/* $(ECO_RESULTS)/
endef

# One pass of the stage, each step in a session of its own: parasitics, the edits and their routing, the
# antenna rounds where the fifth argument is "antennas", parasitics and timing again
define eco_edits
	$(ECO_EXTRACT) extract 5_2_route_$(1)_extract $(ECO_STAGE) $(3)
	$(ECO_EDIT_STEP) 5_2_route_$(1) $(ECO_STAGE) $(3) $(4) ECO_EDITS=$(2) ECO_SHARE_PCT=$(ECO_SHARE_PCT)
endef

define eco_pass_after_edits
	$(if $(filter antennas,$(5)),$(call eco_antennas,5_2_route_$(1),$(3)))
	$(if $(filter antennas,$(5)),$(call eco_drc,5_2_route_$(1),$(3)))
	$(ECO_EXTRACT) extract_after 5_2_route_$(1)_extract_after $(ECO_STAGE) $(3)
	$(ECO_STAGE) $(3) ECO_STEP=report RUN_LOG_NAME_STEM=5_2_route_$(1)_report
endef

define eco_pass
	$(call eco_edits,$(1),$(2),$(3),$(4))
	$(call eco_pass_after_edits,$(1),$(2),$(3),$(4),$(5))
endef

.PHONY: eco eco84 eco-share eco-share-broken eco-proof signoff-eco
# The second pass gives the far loads of long repeater chains on failing setup paths repeaters of their
# own (flow/scripts/repair_chains.tcl), and resizes the drivers of the pins that the extraction after the
# first still shows over 0.45 ns at ss (flow/scripts/repair_slew.tcl); the first pass repairs on
# global-route parasitics, which read slews lower. Antenna rounds follow the second pass's edits only: the
# wires that they judge are final there, and each round costs a routing pass (37 minutes for run P's
# first).
#
# Each pass can be run again on its own: the first keeps its result as 5_2_route_first.odb, from which the
# second starts. The second pass buffers too (insert_buffer), which needs the SPEF's parasitics alone.
# ECO_AFTER_EDITS=1 finishes a pass whose edit step has routed (the variant's 5_2_route.odb) without running
# its edits again.
eco:
	$(MAKE) --no-print-directory eco-first
	$(MAKE) --no-print-directory eco-second
	$(MAKE) --no-print-directory eco-third

.PHONY: eco-first eco-second eco-third
# The first pass also routes again the nets of the violations that detailed routing left
ECO_AFTER_EDITS ?=
eco-first:
	$(if $(ECO_AFTER_EDITS),test -f $(ECO_RESULTS)/5_2_route.odb,$(eco_copy))
	$(if $(ECO_AFTER_EDITS),,$(call eco_edits,eco,$(if $(ECO_EDITS),$(abspath $(ECO_EDITS))),,ECO_DRC_REPORT=$(abspath $(FLOW_REPORTS))/5_route_drc.rpt))
	$(call eco_pass_after_edits,eco)
	cp -p $(ECO_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_2_route_first.odb

eco-second:
	test -f $(ECO_RESULTS)/5_2_route_first.odb
	$(if $(ECO_AFTER_EDITS),,cp -p $(ECO_RESULTS)/5_2_route_first.odb $(ECO_RESULTS)/5_2_route.odb)
	$(if $(ECO_AFTER_EDITS),,$(call eco_edits,slew,$(CURDIR)/flow/scripts/repair_second.tcl,ECO_PARASITICS=spef))
	$(call eco_pass_after_edits,slew,,ECO_PARASITICS=spef)
	cp -p $(ECO_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_2_route_second.odb

# The third pass: setup repair by resizing and hold repair on the second pass's extraction
# (flow/scripts/repair_setup.tcl), with the nets of the second pass's last router violations routed again;
# then the antenna rounds, and fill cells, the final database and the GDS
eco-third:
	test -f $(ECO_RESULTS)/5_2_route_second.odb
	$(if $(ECO_AFTER_EDITS),,cp -p $(ECO_RESULTS)/5_2_route_second.odb $(ECO_RESULTS)/5_2_route.odb)
	$(if $(ECO_AFTER_EDITS),,$(call eco_edits,setup,$(CURDIR)/flow/scripts/repair_setup.tcl,ECO_PARASITICS=spef,ECO_DRC_REPORT=$(ECO_LAST_DRC)))
	$(call eco_pass_after_edits,setup,,ECO_PARASITICS=spef,,antennas)
	$(ECO_FINISH)

# The 84.375 MHz revision: every round under eco/, in order, each on the database that the round before
# it left, from a copy of the repaired base's routed database; then fill, final database and GDS
ECO84_ROUNDS = $(sort $(wildcard eco/round*.tcl))
# Rounds that buffer by insert_buffer time on the SPEF alone
ECO84_SPEF_ROUNDS = round2 round3
eco84: ECO_VARIANT = eco84
eco84: ECO_FROM = $(REPAIR_RESULTS)
eco84: ECO_SHARE_PCT = 3.0
eco84: export PERIOD = 11.851
# ECO84_RESUME=roundN starts again at that round, from the database that the round before it left
ECO84_RESUME ?=
eco84:
	test -n "$(ECO84_ROUNDS)"
	$(if $(ECO84_RESUME),,$(eco_copy))
	if [ -n "$(ECO84_RESUME)" ]; then \
	  previous=$$(for round in $(ECO84_ROUNDS); do basename $$round .tcl; done | awk '$$0 < "$(ECO84_RESUME)"' | tail -1); \
	  cp -p $(ECO_RESULTS)/5_2_route_$$previous.odb $(ECO_RESULTS)/5_2_route.odb; \
	fi
	for round in $(ECO84_ROUNDS); do \
	  name=$$(basename $$round .tcl); \
	  if [ -n "$(ECO84_RESUME)" ] && [[ "$$name" < "$(ECO84_RESUME)" ]]; then continue; fi; \
	  $(ECO_EXTRACT) extract 5_2_route_$${name}_extract $(ECO_STAGE) || exit 1; \
	  parasitics=$(ECO_PARASITICS); case " $(ECO84_SPEF_ROUNDS) " in *" $$name "*) parasitics=spef;; esac; \
	  $(ECO_EDIT_STEP) 5_2_route_$$name $(ECO_STAGE) ECO_PARASITICS=$$parasitics ECO_EDITS=$(CURDIR)/$$round \
	    ECO_SHARE_PCT=$(ECO_SHARE_PCT) || exit 1; \
	  for pass in 1 2 3 4 5; do \
	    $(ECO_EDIT_STEP) 5_2_route_$${name}_antennas_$$pass $(ECO_STAGE) ECO_STEP=antennas ECO_DRC_REPORT=$(ECO_LAST_DRC) || exit 1; \
	    grep -q '^eco antennas: no violation' $(ECO_LOGS)/5_2_route_$${name}_antennas_$$pass.log && break; \
	  done; \
	  $(call eco_drc,5_2_route_$${name}) || exit 1; \
	  $(ECO_EXTRACT) extract_after 5_2_route_$${name}_extract_after $(ECO_STAGE) || exit 1; \
	  $(ECO_STAGE) ECO_STEP=report RUN_LOG_NAME_STEM=5_2_route_$${name}_report || exit 1; \
	  cp -p $(ECO_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_2_route_$$name.odb; \
	done
	$(ECO_FINISH)
	$(MAKE) --no-print-directory eco-share ECO_FINAL=$(ECO_RESULTS)/5_2_route.odb

# Sign-off of the 84.375 MHz revision
signoff-eco:
	signoff run signoff/ersa_fpe_eco.toml

# The ECO's share of the base's instances, from the two databases (scripts/eco_compare.tcl)
ECO_START ?= $(REPAIR_RESULTS)/5_2_route.odb
ECO_FINAL ?= $(FLOW_WORK)/results/sky130hd/ersa_fpe/eco84/5_2_route.odb
eco-share:
	START=$(ECO_START) FINAL=$(ECO_FINAL) TOUCHED=$(dir $(ECO_FINAL))eco_touched.txt \
	  openroad -no_splash -no_init -exit scripts/eco_compare.tcl

# A copy of the start in which every 25th placed cell has moved by two sites, one routed net has lost its
# wires and one supply net a special wire; the share (4%), the wires and the grid must fail
eco-share-broken:
	mkdir -p $(BROKEN)
	printf '%s\n' 'read_db $(ECO_START)' 'set index 0' 'set cut ""' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[$$inst getPlacementStatus] eq "PLACED" && [incr index] % 25 == 0} {' \
	  '    lassign [$$inst getLocation] x y' '    $$inst setLocation [expr {$$x + 920}] $$y' '  }' '}' \
	  'foreach net [[ord::get_db_block] getNets] {' \
	  '  if {$$cut eq "" && ![$$net isSpecial] && [$$net getWire] ne "NULL" && [llength [$$net getITerms]] > 1} {' \
	  '    odb::dbWire_destroy [$$net getWire]' '    set cut [$$net getName]' '  }' '}' \
	  'foreach net [[ord::get_db_block] getNets] {' \
	  '  if {[$$net isSpecial] && [llength [$$net getSWires]] > 0} {' \
	  '    odb::dbSWire_destroy [lindex [$$net getSWires] 0]' '    break' '  }' '}' \
	  'puts "broken: $$index cells counted, wires cut from $$cut"' 'write_db $(BROKEN)/eco_broken.odb' \
	  > $(BROKEN)/eco_broken.tcl
	openroad -no_splash -no_init -exit $(BROKEN)/eco_broken.tcl > $(BROKEN)/eco_broken.log
	! START=$(ECO_START) FINAL=$(BROKEN)/eco_broken.odb WIRES_EXACT=1 \
	  openroad -no_splash -no_init -exit scripts/eco_compare.tcl > $(BROKEN)/eco_compare.log 2>&1
	grep "^FAIL" $(BROKEN)/eco_compare.log
	grep -q "^FAIL share" $(BROKEN)/eco_compare.log
	grep -q "^FAIL wires" $(BROKEN)/eco_compare.log
	grep -q "^FAIL grid" $(BROKEN)/eco_compare.log
	@echo "eco_compare failed on the broken copy, as it must"

# The stage on a one-cell change (tests/cases/eco_one_cell.tcl: one resize, one buffer), without the
# antenna rounds, which would add diodes of their own. Every net but those of the two cells must keep its
# wires, and the two databases are compared to show it.
eco-proof: ECO_VARIANT = ecoproof
# No clock repair here, which would add changes of its own, and the SPEF's parasitics alone, since
# insert_buffer stops with EST-0104 after an estimate
eco-proof: ECO_CLOCK_TCL =
eco-proof: ECO_PARASITICS = spef
eco-proof: ECO_HOLD_NETS = 1
eco-proof:
	$(eco_copy)
	$(call eco_edits,proof,$(CURDIR)/tests/cases/eco_one_cell.tcl)
	set -o pipefail; START=$(FLOW_RESULTS)/5_2_route.odb FINAL=$(ECO_RESULTS)/5_2_route.odb WIRES_EXACT=1 \
	  TOUCHED=$(ECO_RESULTS)/eco_touched.txt openroad -no_splash -no_init -exit scripts/eco_compare.tcl \
	  | tee $(ECO_REPORTS)/eco_proof.txt

# Hand-off views of one revision under $(BUILD)/views/VIEW_VARIANT (the repaired base at 12.345 ns, eco84
# at 11.851):
# GDS, abstract LEF, gate netlist, and for each of ss, tt and ff a timing model, a SPEF and the SDC of each
# mode. Every corner and every mode at a corner has a session of its own, since with several corners
# loaded the fast model gets the slow delays. A mode's session reads its corner's Liberty and SPEF before
# the SDC, as sign-off does, so its port delays count from the register that sign-off chooses there.
VIEW_VARIANT ?= repaired
VIEW_PERIOD = $(if $(filter eco84,$(VIEW_VARIANT)),11.851,12.345)
VIEW_RESULTS = $(FLOW_WORK)/results/sky130hd/ersa_fpe/$(VIEW_VARIANT)
VIEW_OUT = $(BUILD)/views/$(VIEW_VARIANT)
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift
SC_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
SRAM_TT_LIBS = $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 \
  sky130_sram_1kbyte_1rw1r_8x1024_8,$(FLOW_WORK)/views/$(macro)_TT_1p8V_25C.lib)
VIEW_ENV = ODB=$(VIEW_RESULTS)/6_final.odb OUT=$(VIEW_OUT) PERIOD=$(VIEW_PERIOD)
views:
	ls $(VIEW_RESULTS)/6_final.odb $(VIEW_RESULTS)/6_final.gds $(SRAM_TT_LIBS) \
	  $(foreach corner,$(VIEW_CORNERS),$(SC_LIBS)/sky130_fd_sc_hd__$(corner).lib) \
	  $(foreach rules,max nom min,$(RCX_DIR)/rules.openrcx.sky130A.$(rules).calibre) > /dev/null
	rm -rf $(VIEW_OUT)
	mkdir -p $(VIEW_OUT)
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_OUT)/ersa_fpe.gds
	$(VIEW_ENV) CORNER=ss_100C_1v60 LIBS="$(SC_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_TT_LIBS)" \
	  RULES=$(RCX_DIR)/rules.openrcx.sky130A.max.calibre openroad -no_splash -no_init -exit flow/scripts/views.tcl
	$(VIEW_ENV) CORNER=tt_025C_1v80 LIBS="$(SC_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_TT_LIBS)" \
	  RULES=$(RCX_DIR)/rules.openrcx.sky130A.nom.calibre SHARED=1 openroad -no_splash -no_init -exit flow/scripts/views.tcl
	$(VIEW_ENV) CORNER=ff_n40C_1v95 LIBS="$(SC_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_TT_LIBS)" \
	  RULES=$(RCX_DIR)/rules.openrcx.sky130A.min.calibre openroad -no_splash -no_init -exit flow/scripts/views.tcl
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    $(VIEW_ENV) CORNER=$$corner MODE=$$mode LIBS="$(SC_LIBS)/sky130_fd_sc_hd__$$corner.lib $(SRAM_TT_LIBS)" \
	      openroad -no_splash -no_init -exit flow/scripts/views.tcl || exit 1; \
	    test -s $(VIEW_OUT)/ersa_fpe_$${mode}_$$corner.sdc || exit 1; \
	  done; \
	done
	ls -l $(VIEW_OUT)

# The port delays of the revision's SDCs against those that its finished sign-off run timed, mode by mode
# and corner by corner (scripts/view_sdc_compare.sh)
VIEW_SIGNOFF = $(BUILD)/signoff/$(if $(filter eco84,$(VIEW_VARIANT)),ersa_fpe_eco,ersa_fpe)
.PHONY: views-compare
views-compare:
	bash scripts/view_sdc_compare.sh $(VIEW_OUT) $(VIEW_SIGNOFF)
