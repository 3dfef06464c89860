#!/usr/bin/env bash
# Four-state reset check: no control output of ersa_fpe is unknown after reset (Icarus)
set -euo pipefail
cd "$(dirname "$0")/.."

broken=0
netlist=
work=build/reset_xcheck
# Options: --broken (copy of the RTL without the m_pose_tvalid reset, must fail), --netlist FILE (gate level)
while [ $# -gt 0 ]; do
  case $1 in
    --broken) broken=1 ;;
    --netlist) netlist=${2:?--netlist needs a file}; shift ;;
    -*) echo "usage: $0 [--broken] [--netlist FILE] [WORK]"; exit 2 ;;
    *) work=$1 ;;
  esac
  shift
done
if [ "$broken" = 1 ]; then
  [ -z "$netlist" ] || { echo "--broken runs on the RTL only"; exit 2; }
  work=$work/broken
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)

fail() {
  echo "$*"
  echo "RESET XCHECK FAIL"
  exit 1
}

for tool in iverilog vvp yosys timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
macros=(sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8)
for macro in "${macros[@]}"; do
  [ -f "$sram/$macro.v" ] || fail "missing $sram/$macro.v"
done
for file in verilog/primitives.v verilog/sky130_fd_sc_hd.v lib/sky130_fd_sc_hd__tt_025C_1v80.lib; do
  [ -f "$cells/$file" ] || fail "missing $cells/$file"
done

ms() { echo $(( $(date +%s%N) / 1000000 )); }
seconds() { printf '%d.%01d' $(( ($(ms) - $1) / 1000 )) $(( ($(ms) - $1) % 1000 / 100 )); }
start=$(ms)

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# Demo: the output register of the pose stream loses its reset
if [ "$broken" = 1 ]; then
  rm -rf "$work/rtl"
  cp -r rtl "$work/rtl"
  sed -i '/^      out_valid <= '"'"'0;$/d' "$work/rtl/pose_formatter.sv"
  removed=$(diff rtl/pose_formatter.sv "$work/rtl/pose_formatter.sv" | grep -c '^<' || true)
  if [ "$removed" != 1 ]; then
    fail "broken copy: expected to remove one reset line of out_valid in pose_formatter.sv, removed $removed"
  fi
  echo "broken copy: removed the reset of out_valid (m_pose_tvalid) in a copy of pose_formatter.sv"
  diff rtl/pose_formatter.sv "$work/rtl/pose_formatter.sv" || true
  rtl=("${rtl[@]/#/$work/}")
fi

# Icarus cannot parse the RTL (assignment patterns on unpacked arrays), so yosys elaborates it to plain
# Verilog at RTL level first. Only proc and opt -keepdc run, with no technology mapping and no setundef,
# so every flop and memory without a reset starts unknown. An unknown select of the resulting muxes gives
# an unknown result, which is more pessimistic than the if and case of the RTL.
design=$work/design.v
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  design=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
  echo "design: gate-level netlist $design"
else
  if ! yosys -q -l "$work/yosys.log" -p "
      read_verilog -lib $(printf "$sram/%s.v " "${macros[@]}")
      read_liberty -lib $cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
      read_slang --ignore-assertions --top ersa_fpe ${rtl[*]}
      hierarchy -check -top ersa_fpe
      proc
      opt -keepdc
      write_verilog -noattr $design" > "$work/yosys.out" 2>&1; then
    tail -20 "$work/yosys.out"
    fail "yosys conversion failed, see $work/yosys.log"
  fi
  echo "design: RTL elaborated by yosys to $design ($(seconds "$start") s)"
fi

# Icarus does not accept a memory used before its declaration, so each SRAM model is copied with its
# memory declared ahead of the always blocks.
mkdir -p "$work/models"
for macro in "${macros[@]}"; do
  awk 'NR == FNR { if ($0 ~ /mem \[0:RAM_DEPTH-1\];/) declaration = $0; next }
       $0 ~ /mem \[0:RAM_DEPTH-1\];/ { next }
       /^ *always/ && !moved { print declaration; moved = 1 }
       { print }' "$sram/$macro.v" "$sram/$macro.v" > "$work/models/$macro.v"
  grep -q 'mem \[0:RAM_DEPTH-1\];' "$work/models/$macro.v" || fail "SRAM model $macro not understood"
done

# Build, the testbench first so that its timescale holds for the files without one
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" \
    tb/reset_xcheck_tb.sv "$design" "$work"/models/*.v \
    "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" > "$work/iverilog.log" 2>&1; then
  tail -20 "$work/iverilog.log"
  fail "iverilog build failed, see $work/iverilog.log"
fi
echo "build $(seconds "$start") s"

# Runs: both resets at their minimum length (rst_n 2 clk, presetn 3 pclk periods) with either release
# last or rst_n over before presetn falls, and both held long
runs=(
  "min_together +seed=1 +rst_cycles=2 +presetn_cycles=3 +rst_offset=0"
  "min_rst_n_last +seed=2 +rst_cycles=2 +presetn_cycles=3 +rst_offset=50"
  "min_apart +seed=4 +rst_cycles=2 +presetn_cycles=3 +rst_offset=-40"
  "long +seed=3 +rst_cycles=40 +presetn_cycles=30 +rst_offset=-7.5"
)
if [ "$broken" = 1 ]; then
  runs=("${runs[0]}")
fi

declare -A pids
for run in "${runs[@]}"; do
  name=${run%% *}
  # shellcheck disable=SC2086
  timeout 120 vvp -n "$work/reset_xcheck.vvp" ${run#* } > "$work/$name.log" 2>&1 &
  pids[$name]=$!
done
status=0
for run in "${runs[@]}"; do
  name=${run%% *}
  code=0
  wait "${pids[$name]}" || code=$?
  echo "run $name"
  grep '^run \|^start \|^checked \|^PASS \|^FAIL \|^      \|^note ' "$work/$name.log" | sed 's/^/  /' || true
  if [ "$code" != 0 ] || ! grep -q '^RESET XCHECK \(PASS\|FAIL\)$' "$work/$name.log"; then
    echo "  no result (exit $code, 124 is the timeout), see $work/$name.log"
    status=1
  elif ! grep -q '^RESET XCHECK PASS$' "$work/$name.log"; then
    status=1
  fi
done
echo "runtime $(seconds "$start") s"

# The broken copy passes only if the check caught the unknown m_pose_tvalid
if [ "$broken" = 1 ]; then
  log=$work/${runs[0]%% *}.log
  if grep -q '^RESET XCHECK FAIL' "$log" && grep -q '^FAIL  m_pose_tvalid' "$log"; then
    echo "broken copy: the check failed on the missing reset, as it must"
    exit 0
  fi
  echo "broken copy: the check did not find the missing reset"
  exit 1
fi

if [ "$status" = 0 ]; then
  echo "RESET XCHECK PASS"
else
  echo "RESET XCHECK FAIL"
fi
exit "$status"
