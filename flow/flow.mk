# Flow stages through OpenROAD-flow-scripts; included by the top Makefile
#
# make synth | floorplan | place       stages, results in $(FLOW_WORK)/results/sky130hd/ersa_fpe/base
# make cts | route | final             clock trees, global and detailed routing, fill cells and GDS
# make views                           hand-off views under $(BUILD)/views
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

.PHONY: synth floorplan place place-gp cts route final views power-sources unit-cells check-floorplan check-floorplan-broken place-report routed-picture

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

# Filler cells, the final database and DEF, the merged GDS
final: route
	$(ORFS) finish

# Hand-off views for chip integration: GDS, DEF, abstract LEF, a timing model for each corner (each written
# in a session of its own, since with both corners loaded the fast model gets the slow delays), netlist,
# SPEF and the sign-off SDC of each mode
VIEWS = $(BUILD)/views
views: final
	$(ORFS) do-generate_abstract CORNERS=slow
	$(ORFS) do-generate_abstract CORNERS=fast
	mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/ersa_fpe.gds
	cp $(FLOW_RESULTS)/6_final.def $(VIEWS)/ersa_fpe.def
	cp $(FLOW_RESULTS)/ersa_fpe.lef $(VIEWS)/ersa_fpe.lef
	cp $(FLOW_RESULTS)/ersa_fpe_slow.lib $(VIEWS)/ersa_fpe_ss_100C_1v60.lib
	cp $(FLOW_RESULTS)/ersa_fpe_fast.lib $(VIEWS)/ersa_fpe_ff_n40C_1v95.lib
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/ersa_fpe.v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/ersa_fpe.spef
	mkdir -p $(VIEWS)/constraints
	cp constraints/ersa_fpe_*.sdc $(VIEWS)/constraints/
	ls -l $(VIEWS)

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
routed-picture:
	ODB=$(FLOW_RESULTS)/6_final.odb OUT=$(FLOW_REPORTS)/final_cells.txt openroad -no_splash -no_init -exit flow/scripts/dump_cells.tcl > /dev/null
	rm -f $(FLOW_REPORTS)/final_endpoints.txt
	CLOCKS=propagated PERIOD=12.345 ODB=$(FLOW_RESULTS)/6_final.odb SPEF=$(FLOW_RESULTS)/6_final.spef STAGE=final \
	  ENDPOINTS=$(FLOW_REPORTS)/final_endpoints.txt COUNT=10 PATHS_OUT=$(FLOW_REPORTS)/final_paths.txt \
	  SRAM_VIEW_DIR=$(FLOW_WORK)/views openroad -no_splash -no_init -exit flow/scripts/endpoint_trace.tcl > $(FLOW_REPORTS)/final_paths.log
	klayout -b -r flow/scripts/layout_image.py -rd cells=$(FLOW_REPORTS)/final_cells.txt -rd drc=$(FLOW_REPORTS)/5_route_drc.rpt \
	  -rd paths=$(FLOW_REPORTS)/final_paths.txt -rd png=runs/img/routed.png -rd width=1200 -rd height=620

# Timing, slew and antenna ECO on the routed database of FLOW_VARIANT, in a variant folder of its own;
# the filler cells, the final database and the GDS follow there (signoff run ... -D variant=$(ECO_VARIANT))
ECO_VARIANT ?= eco
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/ersa_fpe/$(ECO_VARIANT)
.PHONY: eco
eco:
	test -f $(FLOW_RESULTS)/5_2_route.odb
	rm -rf $(ECO_RESULTS) $(FLOW_WORK)/logs/sky130hd/ersa_fpe/$(ECO_VARIANT) $(FLOW_WORK)/reports/sky130hd/ersa_fpe/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	cp -p $(FLOW_RESULTS)/* $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) finish
