#!/usr/bin/env bash
# Edit step of the routed repair stage, with its routing resumed after a DRT-1231 stop
#
# usage: eco_edit_step.sh LOG_DIR STEM COMMAND...
# COMMAND is the stage's make command without RUN_LOG_NAME_STEM. The router can stop in its first
# iteration on a pin without an access point on a net that no edit reached (DRT-1231, run K's first pass).
# The stage then has written the released database, and routing resumes from it with the nets of the
# named pins released too; up to three resumes, each with every pin named so far.
set -u

log_dir=$1
stem=$2
shift 2
pins=$log_dir/${stem}_release_pins.txt
rm -f "$pins"

"$@" RUN_LOG_NAME_STEM=$stem && exit 0
log=$log_dir/$stem.log

for attempt in 1 2 3; do
  # DRT-1231 lines: "[ERROR DRT-1231] Pin NAME does not have access point"
  new=$(sed -n 's/^.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log")
  if [ -z "$new" ]; then
    echo "eco_edit_step: $stem failed without a DRT-1231 stop ($log)" >&2
    exit 1
  fi
  before=$(cat "$pins" 2>/dev/null | wc -l)
  printf '%s\n' "$new" | cat - "$pins" 2>/dev/null | sort -u > "$pins.new"
  mv "$pins.new" "$pins"
  if [ "$(wc -l < "$pins")" -eq "$before" ]; then
    echo "eco_edit_step: DRT-1231 again on pins already released ($log)" >&2
    exit 1
  fi
  echo "eco_edit_step: resume $attempt of $stem's routing with $(wc -l < "$pins") pins released ($pins)"
  "$@" ECO_STEP=route ECO_RELEASE_PINS=$pins RUN_LOG_NAME_STEM=${stem}_resume_$attempt && exit 0
  log=$log_dir/${stem}_resume_$attempt.log
done
echo "eco_edit_step: $stem still stopped after three resumes" >&2
exit 1
