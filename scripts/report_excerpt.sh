#!/usr/bin/env bash
# Short excerpt of one sign-off run for the runs record: verdict, the slew pins over 0.5 ns at ss and the
# worst setup and hold paths' end points and slacks in func at ss and ff.
#
# usage: scripts/report_excerpt.sh SIGNOFF_DIR LABEL >> runs/reports/FILE.txt
#        scripts/report_excerpt.sh --log CONSOLE_LOG LABEL >> runs/reports/FILE.txt
# SIGNOFF_DIR is build/signoff/NAME of a finished run. With --log, the verdict and the lines of every check
# that did not pass come from the run's console output instead, for a run whose folder a later run emptied.
# A report that is missing, or a log without a verdict, fails.
set -euo pipefail
if [ "$1" = "--log" ]; then
  log=$2
  label=$3
  test -s "$log" || { echo "report_excerpt: $log is missing or empty" >&2; exit 1; }
  grep -q "^SIGNOFF " "$log" || { echo "report_excerpt: no verdict in $log" >&2; exit 1; }
  echo "== $label: verdict and checks that did not pass (console output)"
  grep "^SIGNOFF " "$log"
  awk '/^(FAIL|OPEN) / {show = 1; print; next} /^[A-Z\/]+ / {show = 0} show && /^ +fail / {print substr($0, 1, 300)}' "$log"
  echo
  exit 0
fi
dir=$1
label=$2
ss=$dir/timing/func/ss_100C_1v60
ff=$dir/timing/func/ff_n40C_1v95
for file in "$dir/report.json" "$ss/max_slew.rpt" "$ss/setup.rpt" "$ff/hold.rpt"; do
  test -s "$file" || { echo "report_excerpt: $file is missing or empty" >&2; exit 1; }
done

echo "== $label: verdict (report.json)"
python3 - "$dir/report.json" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
print(report["verdict"])
for name, check in report["checks"].items():
    if check["status"] not in ("pass", "n/a"):
        print(f"  {name}: {check['status']}")
EOF
echo
echo "== $label: pins over 0.5 ns at ss, func (max_slew.rpt; pin, slew in ns)"
awk 'NR > 10 && $3 + 0 > 0.5 {print $1, $3}' "$ss/max_slew.rpt" | sort -u | sort -k2 -nr
echo
# The first path of a group named after a clock is the worst of that group
path_end() {
  local report=$1
  awk '/^Startpoint:/ {start = $0} /^Endpoint:/ {end = $0} /^Path Group: (clk|pclk)$/ {found = 1}
       found && /slack \(/ {print start; print end; print; exit}' "$report" | grep . ||
    { echo "report_excerpt: no clock path in $report" >&2; exit 1; }
}
echo "== $label: worst setup path at ss, func (setup.rpt)"
path_end "$ss/setup.rpt"
echo
echo "== $label: worst hold path at ff, func (hold.rpt)"
path_end "$ff/hold.rpt"
echo
