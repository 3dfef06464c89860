#!/usr/bin/env bash
# Builds the top-level testbench once and runs every entry of design.json's bench plusargs from each start
# state: all-zero registers and memories (as sign-off's bench runs them), all ones, and two random states.
#
# Registers without a reset and the memories hold arbitrary values at power-up. Verilator gives every variable
# without an initial value its start value at time zero (--x-initial unique, chosen at run time by
# +verilator+rand+reset), and at time zero also runs every process that waits on an edge (--x-initial-edge),
# in place of the edges that a four-state simulator sees as its signals leave the unknown state. So an
# asynchronous reset that is low from time zero clears its flops at once, as the level-sensitive clear of the
# cells does. Without those edges Verilator clears such a flop only at a falling
# edge of its reset or at an edge of its clock, and a flop behind a clock gate that starts closed keeps its
# start value through the whole reset.
#
# Usage: run_bench.sh [--broken] [WORK]
#   --broken  the same runs on a copy of the RTL in which each lane's copy of the SETE value for the exponent
#             (sete_value[3] in mac_lane.sv) is never loaded; passes only if some run fails
# BENCH_RUNS (one plusargs entry a line) replaces design.json's runs; BENCH_STARTS (words among zeros, ones and
# random) replaces the start states.
set -euo pipefail
cd "$(dirname "$0")/.."

broken=0
work=build/bench
while [ $# -gt 0 ]; do
  case $1 in
    --broken) broken=1 ;;
    -*) echo "usage: $0 [--broken] [WORK]"; exit 2 ;;
    *) work=$1 ;;
  esac
  shift
done
mkdir -p "$work"
work=$(cd "$work" && pwd)

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

rtl=(rtl/fpe_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/fpe_pkg.sv ] || rtl+=("$file")
done

# The broken copy: the line that loads sete_value[3] is removed, so the exponent that SETE gives is the
# register's start value. The microprogram's SETEs all write ONE, whose low byte is 0, so only a start other
# than zeros can show it.
if [ "$broken" = 1 ]; then
  rm -rf "$work/rtl"
  cp -r rtl "$work/rtl"
  sed -i '/^    sete_value\[3\] <= sete_value\[2\];$/d' "$work/rtl/mac_lane.sv"
  removed=$(diff rtl/mac_lane.sv "$work/rtl/mac_lane.sv" | grep -c '^<' || true)
  if [ "$removed" != 1 ]; then
    echo "broken copy: expected to remove the one line that loads sete_value[3] in mac_lane.sv, removed $removed"
    exit 1
  fi
  echo "broken copy: sete_value[3] is never loaded in a copy of mac_lane.sv"
  diff rtl/mac_lane.sv "$work/rtl/mac_lane.sv" || true
  rtl=("${rtl[@]/#/$work/}")
fi
# The reset and scan checks have benches of their own, built by their scripts
bench=()
for file in tb/*.sv; do
  case "$file" in
    tb/reset_xcheck_tb.sv | tb/scan_flush_tb.sv) ;;
    *) bench+=("$file") ;;
  esac
done
models=(
  "$sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  "$sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  "$sram/sky130_sram_1kbyte_1rw1r_8x1024_8.v"
  "$cells/primitives.v"
  "$cells/sky130_fd_sc_hd.v"
)

ms() { echo $(( $(date +%s%N) / 1000000 )); }
seconds() { printf '%d.%01d' $(( ($(ms) - $1) / 1000 )) $(( ($(ms) - $1) % 1000 / 100 )); }

# Build
start=$(ms)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-assign unique --x-initial unique --x-initial-edge \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module ersa_fpe_tb -j "${BENCH_JOBS:-4}" \
    --Mdir "$work/obj" -o ersa_fpe_tb "${rtl[@]}" "${bench[@]}" "${models[@]}" > "$work/build.log" 2>&1; then
  tail -40 "$work/build.log"
  echo "bench build failed, see $work/build.log"
  exit 1
fi
echo "build $(seconds "$start") s"

# Runs, as design.json lists them unless BENCH_RUNS gives others (one a line)
if [ -n "${BENCH_RUNS:-}" ]; then
  mapfile -t runs <<< "$BENCH_RUNS"
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
if [ "${#runs[@]}" -eq 0 ] || [ -z "${runs[0]}" ]; then
  echo "no bench runs listed"
  exit 1
fi
read -r -a starts <<< "${BENCH_STARTS:-zeros ones random random}"
for state in "${starts[@]}"; do
  case $state in
    zeros | ones | random) ;;
    *) echo "unknown start state '$state' in BENCH_STARTS (zeros, ones, random)"; exit 1 ;;
  esac
done
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
find "$work" -maxdepth 1 -name '*.log' ! -name build.log -delete
passed=0
failed=0
draw=0
total_start=$(ms)
for plusargs in "${runs[@]}"; do
  for state in "${starts[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    case $state in
      zeros) start_args="+verilator+rand+reset+0" ;;
      ones) start_args="+verilator+rand+reset+1"; name="$name,start=ones" ;;
      random)
        draw=$((draw + 1))
        start_args="+verilator+rand+reset+2 +verilator+seed+$draw"
        name="$name,start=random,verilator_seed=$draw" ;;
    esac
    log="$work/${name//[^A-Za-z0-9=,_-]/_}.log"
    run_start=$(ms)
    # shellcheck disable=SC2086
    "$work/obj/ersa_fpe_tb" $plusargs $start_args "+period_ns=$period" > "$log" 2>&1 || true
    took=$(seconds "$run_start")
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^%Error\|Assertion failed' "$log"; then
      echo "PASS  $name  ${took} s"
      passed=$((passed + 1))
    else
      echo "FAIL  $name  ${took} s  ($(grep -m1 'ERROR\|BENCH FAIL\|%Error' "$log" || echo "$last"))"
      failed=$((failed + 1))
    fi
    [ "$state" != zeros ] || grep '^FIGURE' "$log" || true
  done
done
echo "runs $(seconds "$total_start") s"
echo "$passed passed, $failed failed"

# The broken copy passes only if the runs caught it
if [ "$broken" = 1 ]; then
  if [ "$failed" -gt 0 ]; then
    echo "broken copy: $failed of $((passed + failed)) runs failed, as they must"
    exit 0
  fi
  echo "broken copy: every run passed, the bench did not find the fault"
  exit 1
fi
[ "$failed" -eq 0 ]
