#!/usr/bin/env bash
# Scan flush test of the netlist: scripts/scan_flush.sh [--broken] [work folder]
set -uo pipefail

broken=0
if [ "${1:-}" = --broken ]; then
  broken=1
  shift
fi

# Paths given from the caller's folder
work=
[ -z "${1:-}" ] || work=$(realpath -m "$1")
[ -z "${NETLIST:-}" ] || NETLIST=$(realpath -m "$NETLIST")
[ -z "${ODB:-}" ] || ODB=$(realpath -m "$ODB")
cd "$(dirname "$0")/.."
work=${work:-$PWD/build/scan_flush}
mkdir -p "$work"

fail() {
  echo "$*"
  echo "SCAN FLUSH FAIL"
  exit 1
}

ms() { echo $(( $(date +%s%N) / 1000000 )); }
seconds() { echo $(( ($(ms) - $1 + 500) / 1000 )); }

# Tools and models
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_models=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for tool in verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/scan_flush_tb.sv scripts/scan_trace.py; do
  [ -f "$file" ] || fail "$file not found"
done

# Netlist, as given or written from the database
start=$(ms)
if [ -n "${NETLIST:-}" ]; then
  [ -f "$NETLIST" ] || fail "netlist $NETLIST not found"
  netlist=$NETLIST
else
  odb=${ODB:-build/flow/results/sky130hd/ersa_fpe/base/6_final.odb}
  [ -f "$odb" ] || fail "database $odb not found"
  command -v openroad > /dev/null || fail "openroad not found"
  netlist=$work/ersa_fpe.v
  if ! ODB=$odb NETLIST=$netlist openroad -no_splash -no_init -exit flow/scripts/write_netlist.tcl \
      > "$work/write_netlist.log" 2>&1; then
    tail -5 "$work/write_netlist.log"
    fail "netlist not written from $odb, see $work/write_netlist.log"
  fi
  echo "netlist written from $odb in $(seconds "$start") s"
fi

# The SRAMs are on no chain, so the simulation takes stubs with their ports and outputs tied low instead of
# the kit's models, which would print every access of the random data that the shift drives into them.
sram_stubs() {
  : > "$1"
  local macro model masks data address
  for macro in $(grep -o '^ *sky130_sram_[0-9a-z_]* ' "$2" | sort -u); do
    model=$sram_models/$macro.v
    [ -f "$model" ] || return 1
    masks=$(sed -n 's/^ *parameter NUM_WMASKS *= *\([0-9]*\).*/\1/p' "$model")
    data=$(sed -n 's/^ *parameter DATA_WIDTH *= *\([0-9]*\).*/\1/p' "$model")
    address=$(sed -n 's/^ *parameter ADDR_WIDTH *= *\([0-9]*\).*/\1/p' "$model")
    [ -n "$masks" ] && [ -n "$data" ] && [ -n "$address" ] || return 1
    cat >> "$1" << EOF
module $macro (
  input clk0, input csb0, input web0, input [$((masks - 1)):0] wmask0,
  input [$((address - 1)):0] addr0, input [$((data - 1)):0] din0, output [$((data - 1)):0] dout0,
  input clk1, input csb1, input [$((address - 1)):0] addr1, output [$((data - 1)):0] dout1
);
  assign dout0 = '0;
  assign dout1 = '0;
endmodule
EOF
  done
}

# Trace, build and shift one netlist in a folder of its own; prints one line a chain and returns 1 on any fault
flush() {
  local netlist=$1 dir=$2 status=0 start
  mkdir -p "$dir"

  # Chains traced through the netlist
  if ! python3 scripts/scan_trace.py "$netlist" --plusargs "$dir/plusargs" --order "$dir/chains.txt" \
      > "$dir/trace.log" 2>&1; then
    status=1
  fi
  grep -v '^trace chain [0-9]*: [0-9]' "$dir/trace.log"
  [ -s "$dir/plusargs" ] || return 1

  sram_stubs "$dir/srams.v" "$netlist" || { echo "no SRAM model to take the ports from"; return 1; }

  # Simulation model. The C++ is compiled without optimization: it builds in about four minutes where the
  # default took thirteen, and the shift still runs in seconds.
  start=$(ms)
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      -DFUNCTIONAL -DUNIT_DELAY= --x-assign unique --x-initial unique --top-module scan_flush_tb \
      -j 4 -MAKEFLAGS "OPT_FAST=-O0" --Mdir "$dir/obj" -o scan_flush_tb \
      tb/scan_flush_tb.sv "$netlist" "$dir/srams.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
      > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "simulation build failed, see $dir/build.log"
    return 1
  fi
  echo "simulation built in $(seconds "$start") s"

  # Shift from a random state
  start=$(ms)
  # shellcheck disable=SC2046
  "$dir/obj/scan_flush_tb" $(cat "$dir/plusargs") +verilator+seed+7 +verilator+rand+reset+2 > "$dir/sim.log" 2>&1
  grep '^chain \|cycles shifted' "$dir/sim.log"
  echo "simulated in $(seconds "$start") s"
  if ! grep -q '^SIMULATION PASS$' "$dir/sim.log"; then
    grep -m3 'ERROR\|%Error' "$dir/sim.log"
    status=1
  fi
  return $status
}

if [ $broken -eq 0 ]; then
  if flush "$netlist" "$work"; then
    echo "SCAN FLUSH PASS"
    exit 0
  fi
  echo "SCAN FLUSH FAIL"
  exit 1
fi

# Broken copy: one flop of a chain takes its scan input from a logic gate instead of the flop before it, and the
# check must fail on that chain alone
chain=${BROKEN_CHAIN:-5}
python3 scripts/scan_trace.py "$netlist" --order "$work/chains.txt" > "$work/trace.log" 2>&1 ||
  fail "the netlist must trace cleanly before the broken copy is made, see $work/trace.log"
count=$(awk -v chain="$chain" '$1 == chain' "$work/chains.txt" | wc -l)
[ "$count" -gt 2 ] || fail "chain $chain has $count flops"
flop=$(awk -v chain="$chain" -v middle=$((count / 2)) '$1 == chain && $2 == middle { print $3 }' "$work/chains.txt")
mkdir -p "$work/broken"
python3 - "$netlist" "$work/broken/ersa_fpe.v" "$flop" << 'EOF' || fail "netlist not broken"
import re
import sys

source, target, flop = sys.argv[1:]
with open(source) as netlist:
    text = netlist.read()
gate = re.search(r"sky130_fd_sc_hd__nand2_1 \S+\s*\([^;]*?\.Y\(([^()]*?)\s*\)", text)
name = flop if re.fullmatch(r"[A-Za-z_][\w$]*", flop) else "\\" + flop + " "
instance = re.compile(r"(" + re.escape(name) + r"\s*\([^;]*?\.SCD\()([^()]*?)(\s*\))")
if gate is None or instance.search(text) is None:
    sys.exit("no nand2_1 output or no " + flop)
print(f"{flop}: SCD moved to {gate.group(1).strip()}, the output of a nand2_1")
with open(target, "w") as broken:
    broken.write(instance.sub(lambda match: match.group(1) + gate.group(1) + match.group(3), text, count=1))
EOF
echo "broken copy: chain $chain broken at flop $((count / 2)) of $count"

flush "$work/broken/ersa_fpe.v" "$work/broken" > "$work/broken/flush.log"
status=$?
cat "$work/broken/flush.log"
failed=$(grep '^chain [0-9]' "$work/broken/flush.log" | grep 'FAIL$' | awk '{print $2}' | paste -sd ' ')
echo "chains that failed: ${failed:-none}"
if [ $status -ne 0 ] && [ "$failed" = "$chain" ] && grep -q "^trace chain $chain: FAIL" "$work/broken/flush.log"; then
  echo "SCAN FLUSH FAIL on the broken copy, chain $chain, as it must"
  exit 0
fi
echo "the broken copy did not fail on chain $chain alone"
exit 1
