#!/usr/bin/env bash
# Compares the port delays of the hand-off SDCs of one revision (make views) with the constraints that a
# finished sign-off run of the same database timed, mode by mode and corner by corner: every
# set_input_delay and set_output_delay line, its value rounded to 0.1 ps, its clock, its -reference_pin
# and its ports. Prints one line for each mode and corner and fails on any difference, on a missing file
# or on a file without port delays.
#
# usage: scripts/view_sdc_compare.sh VIEW_DIR SIGNOFF_DIR
# VIEW_DIR is build/views/VARIANT; SIGNOFF_DIR is build/signoff/NAME, whose
# timing/MODE/CORNER/effective.sdc sign-off writes.
set -euo pipefail
views=$1
signoff=$2
status=0
port_delays() {
  grep -E '^set_(input|output)_delay ' "$1" | perl -pe 's/(\d+\.\d+)/sprintf("%.4f", $1)/ge' | sort
}
for mode in func shift; do
  for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
    view=$views/ersa_fpe_${mode}_$corner.sdc
    judged=$signoff/timing/$mode/$corner/effective.sdc
    for file in "$view" "$judged"; do
      test -s "$file" || { echo "view_sdc_compare: $file is missing or empty" >&2; exit 1; }
    done
    lines=$(port_delays "$view" | wc -l)
    judged_lines=$(port_delays "$judged" | wc -l)
    if [ "$lines" -eq 0 ] || [ "$judged_lines" -eq 0 ]; then
      echo "view_sdc_compare: $mode $corner: no port delays ($lines in the view, $judged_lines in sign-off's)" >&2
      exit 1
    fi
    differing=$(diff <(port_delays "$view") <(port_delays "$judged") | grep -c '^[<>]' || true)
    references=$(grep -o -- '-reference_pin \[get_pins {[^}]*}' "$view" | sort -u | sed 's/.*{//; s/}$//' | tr '\n' ' ')
    if [ "$differing" -eq 0 ]; then
      echo "$mode $corner: equal, $lines port delays, reference pins: $references"
    else
      echo "$mode $corner: DIFFERENT, $differing of $lines view lines and $judged_lines sign-off lines differ"
      status=1
    fi
  done
done
exit $status
