# Ersa-FPE build targets
#
# make test          model tests and every bench run (the CI test command)
# make ucode         regenerate the microcode ROM from ucode/
# make cases         regenerate tests/cases from the reference model
# make lint          Verilator lint of the RTL
# make synth|floorplan|place|cts|route|final   flow stages (flow/flow.mk)
# make check-floorplan   floorplan and scan targets on the placed design
# make signoff-quick     signoff groups that need only the sources
# make signoff       the whole sign-off run on the final database

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build

RTL_FILES := rtl/fpe_pkg.sv $(filter-out rtl/fpe_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: test pytest bench ucode cases lint signoff-quick signoff

test: pytest bench

pytest:
	$(PYTHON) -m pytest -q tests

bench:
	bash scripts/run_bench.sh $(BUILD)/bench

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

signoff:
	signoff run signoff/ersa_fpe.toml

-include flow/flow.mk

# Own checks beside sign-off; each *-broken target runs the check on a broken copy and passes only if it fails
.PHONY: reset-check reset-check-broken

reset-check:
	bash scripts/reset_xcheck.sh $(BUILD)/reset_xcheck

reset-check-broken:
	bash scripts/reset_xcheck.sh --broken $(BUILD)/reset_xcheck
