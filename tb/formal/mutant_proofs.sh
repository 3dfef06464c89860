#!/usr/bin/env bash
# Equivalence proofs for the mutation check's survivors, each also run on a broken copy that must fail
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/mutant_proofs}
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

for tool in sby yosys yosys-smtbmc yices-smt2 python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  $tool not found"
    exit 1
  fi
done

# A copy of an RTL file with one text replaced, under another module name if asked. The text must occur
# exactly once, so that a change in the RTL stops the proof rather than proving something else.
derive() {
  local source=$1 target=$2 module=$3 old=$4 new=$5
  python3 - "$source" "$target" "$module" "$old" "$new" <<'EOF'
import re
import sys
source, target, module, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"{source}: the text to replace occurs {text.count(old)} times: {old!r}")
text = text.replace(old, new)
if module:
    text = re.sub(r"^module \w+", f"module {module}", text, count=1, flags=re.M)
open(target, "w").write(text)
EOF
}

# One proof. expect is pass (proved) or fail (a counterexample from the start state, in the base case).
status=0
prove() {
  local name=$1 expect=$2 pair=$3 check=$4 depth=$5 multiclock=$6 extra=$7
  shift 7
  local job=$work/$name
  mkdir -p "$job"
  local files=("$@")
  local sources=()
  for file in "${files[@]}"; do
    cp "$file" "$job/"
    sources+=("$(basename "$file")")
  done
  cp "tb/formal/$pair.sv" "tb/formal/$check.v" "$job/"
  {
    echo "[options]"
    echo "mode prove"
    echo "depth $depth"
    [ "$multiclock" = yes ] && echo "multiclock on"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "read_slang --ignore-assertions --top $pair ${sources[*]} $pair.sv"
    echo "read_verilog -formal $check.v"
    echo "prep -top $check"
    echo "flatten"
    echo "memory_map"
    echo "setundef -zero -init"
    [ -n "$extra" ] && echo "$extra"
    echo "opt -full"
    echo
    echo "[files]"
    for file in "${sources[@]}" "$pair.sv" "$check.v"; do
      echo "$job/$file"
    done
  } > "$job/proof.sby"

  local start rc took verdict
  start=$(date +%s)
  rc=0
  (cd "$job" && timeout 900 sby -f proof.sby > proof.log 2>&1) || rc=$?
  took=$(( $(date +%s) - start ))
  case $rc in
    0) verdict=pass ;;
    2) verdict=fail ;;
    4) verdict=unproved ;;
    *) verdict="error $rc" ;;
  esac
  if [ "$verdict" = "$expect" ]; then
    if [ "$expect" = pass ]; then
      echo "PROVED  $name  ${took} s"
    else
      echo "FAILED AS IT MUST  $name  ${took} s"
      grep "summary: *failed assertion" "$job/proof.log" | head -2 | while read -r line; do
        if [[ $line =~ \ at\ ([a-z_]+\.v):([0-9]+)\.[0-9.-]+(\ step\ ([0-9]+))? ]]; then
          file=${BASH_REMATCH[1]}
          number=${BASH_REMATCH[2]}
          echo "  step ${BASH_REMATCH[4]:-0}: $file:$number  $(sed -n "${number}p" "$job/$file" | sed 's/^ *//')"
        fi
      done
    fi
  else
    echo "FAIL  $name  ${took} s  (expected $expect, got $verdict; see $job/proof.log)"
    status=1
  fi
}

mutants=$work/mutants
mkdir -p "$mutants"

# Sampler, consume_used never reset and held at 0 (late stuck at 1 in its '!late')
consume_line="      consume_used <= active && (step == 8'(LAST_STEP)) && !late;"
derive rtl/bit_sampler.sv "$mutants/never_reset.sv" bit_sampler_mutant \
  "      consume_used <= 1'b0;
" ""
derive "$mutants/never_reset.sv" "$mutants/never_reset_moved.sv" "" \
  "$consume_line
" ""
derive "$mutants/never_reset_moved.sv" "$mutants/consume_used_never_reset.sv" "" \
  "
endmodule" "
  always_ff @(posedge clk) begin
$(echo "$consume_line" | sed 's/^  //')
  end

endmodule"
derive rtl/bit_sampler.sv "$mutants/consume_used_held.sv" bit_sampler_mutant \
  "$consume_line" "      consume_used <= active && (step == 8'(LAST_STEP)) && !1'b1;"
derive rtl/bit_sampler.sv "$mutants/consume_used_set.sv" bit_sampler_mutant \
  "$consume_line" "      consume_used <= 1'b1;"

sampler_files=(rtl/fpe_pkg.sv rtl/bit_sampler.sv rtl/tile_intake.sv)
prove consume_used_never_reset pass consume_used_pair consume_used_check 8 no "" \
  "${sampler_files[@]}" "$mutants/consume_used_never_reset.sv"
prove consume_used_held pass consume_used_pair consume_used_check 8 no "" \
  "${sampler_files[@]}" "$mutants/consume_used_held.sv"
prove consume_used_set fail consume_used_pair consume_used_check 8 no "" \
  "${sampler_files[@]}" "$mutants/consume_used_set.sv"

# Reset synchronizer, assert_sync_stage2 stuck at 1 and a copy that skips the assertion stages
sync_line="  assign rst_sync_n = assert_sync_stage2 | scan_mode;"
derive rtl/reset_sync.sv "$mutants/assert_stage_stuck.sv" reset_sync_mutant \
  "$sync_line" "  assign rst_sync_n = 1'b1 | scan_mode;"
derive rtl/reset_sync.sv "$mutants/assert_stages_skipped.sv" reset_sync_mutant \
  "$sync_line" "  assign rst_sync_n = release_sync_stage2 | scan_mode;"

cut="cutpoint w:u_config_sync.request w:u_config_sync.payload_kind w:u_config_sync.payload_index w:u_config_sync.payload_data"
reset_files=(rtl/fpe_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/config_sync.sv rtl/code_matcher.sv)
prove assert_stage_stuck pass reset_stage_pair reset_stage_check 12 no "$cut" \
  "${reset_files[@]}" "$mutants/assert_stage_stuck.sv"
prove assert_stages_skipped fail reset_stage_pair reset_stage_check 12 no "$cut" \
  "${reset_files[@]}" "$mutants/assert_stages_skipped.sv"

# Matcher clock gate, test enable high and a matcher whose gate enable leaves out payload_valid
derive rtl/code_matcher.sv "$mutants/code_matcher.sv" "" \
  "  assign clk_en = payload_valid || busy;" "  assign clk_en = busy;"

prove gate_match_open pass gate_match_pair gate_match_check 12 yes "" \
  rtl/fpe_pkg.sv rtl/code_matcher.sv
prove gate_match_late_enable fail gate_match_pair gate_match_check 12 yes "" \
  rtl/fpe_pkg.sv "$mutants/code_matcher.sv"

# Moment accumulator and lanes with their gates closed, the two other domains that the inverted gate
# test enable opens. A moment accumulator that leaves its origin tag set in reset, and a sequencer
# whose lane gate opens a cycle late, must fail.
derive rtl/moment_accumulator.sv "$mutants/moment_accumulator.sv" "" \
  "      tag_origin <= '0;" "      tag_origin <= 2'b01;"
derive rtl/pose_sequencer.sv "$mutants/pose_sequencer.sv" "" \
  "  assign lanes_clk_en = running | issuing |" "  assign lanes_clk_en = issuing |"

prove moment_gate_quiet pass moment_quiet_pair moment_quiet_check 20 no "" \
  rtl/fpe_pkg.sv rtl/moment_accumulator.sv
prove moment_gate_tag_left fail moment_quiet_pair moment_quiet_check 20 no "" \
  rtl/fpe_pkg.sv "$mutants/moment_accumulator.sv"

lane_files=(rtl/fpe_pkg.sv rtl/pose_ucode_rom.sv rtl/recip_seed_rom.sv rtl/recip_unit.sv rtl/pose_const_rom.sv
            rtl/lane_multiplier.sv rtl/lane_window_select.sv rtl/lane_window.sv rtl/mac_lane.sv)
prove lanes_gate_quiet pass lanes_quiet_pair lanes_quiet_check 20 no "" \
  "${lane_files[@]}" rtl/pose_sequencer.sv
prove lanes_gate_late fail lanes_quiet_pair lanes_quiet_check 20 no "" \
  "${lane_files[@]}" "$mutants/pose_sequencer.sv"

[ "$status" -eq 0 ] && echo "mutant proofs pass" || echo "mutant proofs FAIL"
exit "$status"
