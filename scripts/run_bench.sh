#!/usr/bin/env bash
# Builds the top-level testbench once and runs every entry of design.json's bench plusargs
set -euo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/bench}
mkdir -p "$work"
work=$(cd "$work" && pwd)

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

rtl=(rtl/fpe_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/fpe_pkg.sv ] || rtl+=("$file")
done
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
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
passed=0
failed=0
total_start=$(ms)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$work/${name//[^A-Za-z0-9=,_-]/_}.log"
  run_start=$(ms)
  # shellcheck disable=SC2086
  "$work/obj/ersa_fpe_tb" $plusargs "+period_ns=$period" > "$log" 2>&1 || true
  took=$(seconds "$run_start")
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^%Error\|Assertion failed' "$log"; then
    echo "PASS  $name  ${took} s"
    passed=$((passed + 1))
  else
    echo "FAIL  $name  ${took} s  ($(grep -m1 'ERROR\|BENCH FAIL\|%Error' "$log" || echo "$last"))"
    failed=$((failed + 1))
  fi
  grep '^FIGURE' "$log" || true
done
echo "runs $(seconds "$total_start") s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
