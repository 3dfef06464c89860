#!/usr/bin/env bash
# Extraction of one step of the routed repair stage at ss, tt and ff, side by side
#
# usage: eco_extract.sh RESULTS_DIR STEP STEM COMMAND...
# STEP is extract (before the edits) or extract_after; COMMAND is the stage's make command. The extraction
# after a pass's edits is the next pass's extraction before them whenever the database is the same, so
# extract takes those SPEFs where the database's checksum equals the one they were made from.
set -u

results=$1
step=$2
stem=$3
shift 3
corners="max nom min"
database=$results/5_2_route.odb

if [[ $step == extract && -f $results/5_2_route_eco_after.sum ]]; then
  if [[ $(sha256sum < "$database") == "$(cat "$results/5_2_route_eco_after.sum")" ]]; then
    for corner in $corners; do
      cp -p "$results/5_2_route_eco_after_$corner.spef" "$results/5_2_route_eco_before_$corner.spef" || exit 1
    done
    echo "eco_extract: $database is the database of the last extraction after edits; its SPEFs are taken"
    exit 0
  fi
fi

pids=()
for corner in $corners; do
  "$@" ECO_STEP="$step" ECO_RC_CORNER="$corner" RUN_LOG_NAME_STEM="${stem}_$corner" > /dev/null &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
if [[ $status != 0 ]]; then
  echo "eco_extract: $step failed at a corner (logs ${stem}_{max,nom,min}.log)" >&2
  exit 1
fi
if [[ $step == extract_after ]]; then
  sha256sum < "$database" > "$results/5_2_route_eco_after.sum"
fi
echo "eco_extract: $step at max, nom and min"
