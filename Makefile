# Ersa-FPE build targets
#
# make test          model tests and every bench run from each start state (the CI test command)
# make ucode         regenerate the microcode ROM from ucode/
# make cases         regenerate tests/cases from the reference model
# make lint          Verilator lint of the RTL
# make synth|floorplan|place|cts|route|final   flow stages (flow/flow.mk)
# make check-floorplan   floorplan and scan targets on the placed design
# make signoff-quick     signoff groups that need only the sources
# make signoff       both revisions to GDS, both sign-off runs and the own checks

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build

RTL_FILES := rtl/fpe_pkg.sv $(filter-out rtl/fpe_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: test pytest bench bench-broken ucode cases lint signoff-quick signoff

test: pytest bench

pytest:
	$(PYTHON) -m pytest -q tests

bench:
	bash scripts/run_bench.sh $(BUILD)/bench

# The bench on a copy of the RTL with a fault that only a start other than all zeros shows; must fail
bench-broken:
	bash scripts/run_bench.sh --broken $(BUILD)/bench_broken

ucode:
	$(PYTHON) scripts/gen_ucode.py

cases:
	$(PYTHON) scripts/gen_cases.py

lint:
	verilator --lint-only -Wall -Wno-fatal --timescale 1ns/1ps --top-module ersa_fpe -DFUNCTIONAL -DUNIT_DELAY= $(RTL_FILES) \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v

signoff-quick:
	signoff run signoff/ersa_fpe.toml --only lock,design,bench --out $(BUILD)/signoff-quick

# Both revisions from this checkout to GDS, both sign-off configurations (with --record, which renews the
# revisions' rows of runs/signoff.csv) and the project's own checks on
# each final database, stage by stage (scripts/stage.sh). A build folder that an earlier make signoff of the
# same layout sources left carries on from its last finished stage; where only what sign-off and the own
# checks read has changed, the finished layout stages stand and those checks run again. The stage times
# are in $(BUILD)/stamps/times.
# A failing flow stage stops the run. A failing sign-off or own check is reported and the rest still
# runs; the exit status is then 1. The base's sign-off and own checks (log in $(BUILD)/signoff_base.log)
# run beside the ECO rounds, on SIGNOFF_JOBS and ECO84_CORES threads (6 + 8 of 15 cores by default); the
# ECO's sign-off follows on NUM_CORES.
SIGNOFF_JOBS ?= 6
ECO84_CORES ?= 8
STAGE = NUM_CORES=$(NUM_CORES) SIGNOFF_JOBS=$(SIGNOFF_JOBS) ECO84_CORES=$(ECO84_CORES) BUILD=$(BUILD) bash scripts/stage.sh
signoff:
	$(STAGE) resume
	$(STAGE) run synth $(MAKE) --no-print-directory synth
	$(STAGE) run floorplan $(MAKE) --no-print-directory floorplan
	$(STAGE) run place $(MAKE) --no-print-directory place
	$(STAGE) run cts $(MAKE) --no-print-directory cts
	$(STAGE) run route $(MAKE) --no-print-directory route
	$(STAGE) run repair-first $(MAKE) --no-print-directory final-first
	$(STAGE) run repair-second $(MAKE) --no-print-directory final-second
	$(STAGE) run repair-third $(MAKE) --no-print-directory final-third
	rm -f $(BUILD)/signoff_base.status
	( status=0; \
	  $(STAGE) run signoff-base signoff run signoff/ersa_fpe.toml --record -j $(SIGNOFF_JOBS) || status=1; \
	  $(STAGE) run checks-base $(MAKE) --no-print-directory own-checks FLOW_VARIANT=repaired NUM_CORES=2 || status=1; \
	  echo $$status > $(BUILD)/signoff_base.status ) > $(BUILD)/signoff_base.log 2>&1 & \
	status=0; eco=0; \
	$(STAGE) run eco84 $(MAKE) --no-print-directory eco84 NUM_CORES=$(ECO84_CORES) && eco=1 || status=1; \
	wait; \
	cat $(BUILD)/signoff_base.log; \
	test "$$(cat $(BUILD)/signoff_base.status 2>/dev/null)" = 0 || status=1; \
	if [ $$eco = 1 ]; then \
	  $(STAGE) run signoff-eco signoff run signoff/ersa_fpe_eco.toml --record -j $(NUM_CORES) || status=1; \
	  $(STAGE) run checks-eco $(MAKE) --no-print-directory own-checks FLOW_VARIANT=eco84 || status=1; \
	fi; \
	$(STAGE) times; \
	exit $$status

# The routed repair stage's second and third passes (flow/flow.mk, make final) as stages of their own, so
# that a run stopped in the third pass resumes there; each runs where its database is missing or older
# than the one it starts from
REPAIRED = $(FLOW_WORK)/results/sky130hd/ersa_fpe/repaired
.PHONY: final-second final-third
final-second:
	if [ ! -f $(REPAIRED)/5_2_route_second.odb ] || [ $(REPAIRED)/5_2_route_first.odb -nt $(REPAIRED)/5_2_route_second.odb ]; then \
	  $(MAKE) --no-print-directory eco-second ECO_VARIANT=repaired || exit 1; \
	fi

final-third:
	if [ ! -f $(REPAIRED)/6_final.gds ] || [ $(REPAIRED)/5_2_route_second.odb -nt $(REPAIRED)/6_final.gds ]; then \
	  $(MAKE) --no-print-directory eco-third ECO_VARIANT=repaired || exit 1; \
	fi

# The project's own checks on the final database of FLOW_VARIANT, each run whatever the others gave
.PHONY: own-checks
own-checks:
	status=0; \
	$(MAKE) --no-print-directory bench || status=1; \
	$(MAKE) --no-print-directory latency-check || status=1; \
	$(MAKE) --no-print-directory reset-check || status=1; \
	$(MAKE) --no-print-directory utilization || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(FLOW_RESULTS)/6_final.odb SPEF=$(FLOW_RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory scan-flush ODB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	exit $$status

-include flow/flow.mk

# Own checks beside sign-off; each *-broken target runs the check on a broken copy and passes only if it fails
.PHONY: reset-check reset-check-broken

reset-check:
	bash scripts/reset_xcheck.sh $(BUILD)/reset_xcheck

reset-check-broken:
	bash scripts/reset_xcheck.sh --broken $(BUILD)/reset_xcheck

# Equivalence proofs for the mutation check's survivors; each proof also runs on a broken copy, which must fail
.PHONY: mutant-proofs
mutant-proofs:
	bash tb/formal/mutant_proofs.sh $(BUILD)/mutant_proofs

# Utilization, clock tree, latency and interval: what sign-off does not measure
UTILIZATION_DBS = $(wildcard $(addprefix $(FLOW_RESULTS)/,2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb))
UTILIZATION_ENV = SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb DATABASES="$(UTILIZATION_DBS)"
CLOCK_ODB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_ENV = ODB=$(CLOCK_ODB) SRAM_VIEW_DIR=$(FLOW_WORK)/views $(if $(SPEF),PARASITICS=$(SPEF))
CLOCK_CORNERS = ss_100C_1v60 ff_n40C_1v95

.PHONY: utilization utilization-broken clock-report clock-report-broken latency-check latency-check-broken

utilization:
	FLOW_CONFIG=flow/config.mk $(UTILIZATION_ENV) openroad -no_splash -no_init -exit flow/scripts/utilization.tcl

# A core 342 um narrower in a copy of the settings; utilization and aspect must fail
utilization-broken:
	mkdir -p $(BROKEN)
	sed -e 's/^export CORE_AREA = .*/export CORE_AREA = 10.12 10.88 3087.76 1721.76/' flow/config.mk > $(BROKEN)/narrow.mk
	! FLOW_CONFIG=$(BROKEN)/narrow.mk $(UTILIZATION_ENV) \
	  openroad -no_splash -no_init -exit flow/scripts/utilization.tcl > $(BROKEN)/utilization.log 2>&1
	grep "^FAIL" $(BROKEN)/utilization.log
	grep -q "^FAIL starting utilization" $(BROKEN)/utilization.log
	grep -q "^FAIL aspect ratio" $(BROKEN)/utilization.log
	@echo "utilization failed on the narrow core, as it must"

# Skew, insertion delay and SRAM clock offsets at both corners; SPEF=file replaces the estimated parasitics
clock-report:
	mkdir -p $(FLOW_REPORTS)
	status=0; for corner in $(CLOCK_CORNERS); do \
	  $(CLOCK_ENV) CORNER=$$corner openroad -no_splash -no_init -threads $(NUM_CORES) -exit \
	    flow/scripts/report_clock_tree.tcl > $(FLOW_REPORTS)/clock_tree_$$corner.rpt 2>&1 || status=1; \
	  cat $(FLOW_REPORTS)/clock_tree_$$corner.rpt; \
	done; exit $$status

# u_dict2's clk0 moved onto the root net in memory; that SRAM and the skew must fail
clock-report-broken:
	mkdir -p $(BROKEN)
	! BROKEN_SRAM=u_dict2 $(CLOCK_ENV) CORNER=ss_100C_1v60 openroad -no_splash -no_init -threads $(NUM_CORES) -exit \
	  flow/scripts/report_clock_tree.tcl > $(BROKEN)/clock_tree.log 2>&1
	grep "^BROKEN\|^FAIL" $(BROKEN)/clock_tree.log
	grep -Eq "^FAIL clk skew: [1-9][0-9]*\.[0-9]+ ns" $(BROKEN)/clock_tree.log
	grep -q "^FAIL SRAM u_dict2/u_macro" $(BROKEN)/clock_tree.log
	@echo "the clock report failed on the broken copy, as it must"

# Bench latency and interval against the specification, from the logs of make bench
latency-check:
	$(PYTHON) scripts/check_latency.py $(BUILD)/bench

# Copies of the workload log with one latency off by one; each copy must fail
latency-check-broken:
	$(PYTHON) scripts/check_latency.py --broken $(BUILD)/bench

# Shift through every chain of the final netlist (ODB= or NETLIST= for another database)
.PHONY: scan-flush scan-flush-broken

scan-flush:
	ODB=$${ODB:-$(FLOW_RESULTS)/6_final.odb} bash scripts/scan_flush.sh $(BUILD)/scan_flush

# One chain broken in a copy of the netlist; the check must fail on that chain alone
scan-flush-broken:
	ODB=$${ODB:-$(FLOW_RESULTS)/6_final.odb} bash scripts/scan_flush.sh --broken $(BUILD)/scan_flush/broken

# Setup slack at ss at one list of endpoints through the stages (runs record table). The list is written
# from the placed database's worst endpoints at the first call; TRACE_ODB, TRACE_STAGE, SPEF or
# PARASITICS=global_routing and CLOCKS=propagated select the database and its parasitics.
.PHONY: endpoint-trace
TRACE_DIR = $(FLOW_REPORTS)/trace
TRACE_ODB ?= $(FLOW_RESULTS)/3_place.odb
TRACE_STAGE ?= place
endpoint-trace:
	mkdir -p $(TRACE_DIR)
	for period in 12.345 11.851; do \
	  PERIOD=$$period ODB=$(TRACE_ODB) STAGE=$(TRACE_STAGE) ENDPOINTS=$(TRACE_DIR)/endpoints.txt COUNT=20 \
	    SRAM_VIEW_DIR=$(FLOW_WORK)/views $(if $(SPEF),SPEF=$(SPEF)) \
	    openroad -no_splash -no_init -exit flow/scripts/endpoint_trace.tcl > $(TRACE_DIR)/$(TRACE_STAGE)_$$period.log 2>&1 || exit 1; \
	  grep -E "^(stage|worst|tns|endpoint)" $(TRACE_DIR)/$(TRACE_STAGE)_$$period.log; \
	done
