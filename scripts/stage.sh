#!/usr/bin/env bash
# Stages of make signoff: content key, resume and stage times
#
#   stage.sh resume          compare the sources' keys with the build folder's; where the layout's key
#                            matches, date the checkout back so that the flow's make takes the finished
#                            results as current, and keep the finished layout stages; where the whole key
#                            differs too, the sign-off and own-check stages run again
#   stage.sh run NAME CMD..  run one stage and record its time; a stage finished under the same key is
#                            skipped, and a sign-off stage then reports the verdict it gave
#   stage.sh times           the stage times of this build folder
set -uo pipefail

build=${BUILD:-build}
stamps=$build/stamps

# Two keys. The layout's key covers every input of the layout stages (synthesis to the routed repair
# stage and the ECO rounds, whose share check reads scripts/eco_compare.tcl) and the tools that run them;
# the whole key adds what sign-off and the own checks read. The thread count is part of both, since the
# router and the placers repeat exactly only at a fixed count.
layout_inputs() {
  git ls-files -z -- rtl constraints flow eco ucode scripts/eco_compare.tcl | xargs -0 sha256sum
  openroad -version
  yosys -V
  sha256sum "$FLOW_HOME/Makefile" "$FLOW_HOME"/scripts/*.tcl "$FLOW_HOME"/scripts/*.sh
  echo "threads ${NUM_CORES:?} ${ECO84_CORES:-}"
}

layout_key() {
  layout_inputs | sha256sum | cut -c1-16
}

key() {
  {
    layout_inputs
    git ls-files -z -- signoff tb tests scripts model design.json Makefile | xargs -0 sha256sum
    signoff --version
    echo "jobs ${SIGNOFF_JOBS:-}"
  } | sha256sum | cut -c1-16
}

# Sign-off and own-check stages, which the whole key governs; every other stage is a layout stage
is_check() {
  [[ $1 == signoff* || $1 == checks* ]]
}

case ${1:-} in
  resume)
    mkdir -p "$stamps"
    current=$(key) || { echo "stage: no key" >&2; exit 1; }
    layout=$(layout_key) || { echo "stage: no layout key" >&2; exit 1; }
    if [[ -f $stamps/layout_key && $(cat "$stamps/layout_key") == "$layout" ]]; then
      git ls-files -z | xargs -0 touch -h -d '2000-01-01 00:00:00'
      if [[ $(cat "$stamps/key" 2>/dev/null) != "$current" ]]; then
        echo "stage: layout sources unchanged (key $layout), sign-off or check sources changed; those stages run again"
        for done in "$stamps"/*.done; do
          [[ -e $done ]] || continue
          name=$(basename "$done" .done)
          if is_check "$name"; then rm -f "$done" "$stamps/$name.log"; fi
        done
        echo "$current" > "$stamps/key"
      fi
      echo "stage: build folder matches the layout sources (key $layout, whole key $current); finished stages:"
      ls "$stamps" | sed -n 's/\.done$//p' | sed 's/^/  /'
    else
      if [[ -f $stamps/layout_key ]]; then
        echo "stage: layout sources changed since the build folder's key $(cat "$stamps/layout_key"); every stage runs"
      fi
      rm -f "$stamps"/*.done "$stamps"/*.log "$stamps/times" "$stamps/key"
      echo "$layout" > "$stamps/layout_key"
      echo "$current" > "$stamps/key"
      echo "stage: new key $layout (whole key $current)"
    fi
    ;;

  run)
    name=$2
    shift 2
    mkdir -p "$stamps"
    if [[ -f $stamps/$name.done ]]; then
      status=$(cat "$stamps/$name.done")
      echo "stage $name: finished in an earlier run with status $status, not run again"
      if [[ -f $stamps/$name.log ]]; then
        cat "$stamps/$name.log"
      fi
      exit "$status"
    fi
    start=$(date +%s)
    echo "stage $name: start $(date -u -d @"$start" '+%F %T')"
    if is_check "$name"; then
      # Sign-off and the own checks report a verdict, which is kept for a resumed run
      "$@" 2>&1 | tee "$stamps/$name.log"
      status=${PIPESTATUS[0]}
    else
      "$@"
      status=$?
    fi
    end=$(date +%s)
    printf '%-22s %s %s %6d s  status %d\n' "$name" "$(date -u -d @"$start" '+%F %T')" \
      "$(date -u -d @"$end" '+%T')" $((end - start)) "$status" >> "$stamps/times"
    echo "stage $name: end $(date -u -d @"$end" '+%F %T'), $(( (end - start) / 60 )) min, status $status"
    if [[ $status == 0 ]] || is_check "$name"; then
      echo "$status" > "$stamps/$name.done"
    fi
    exit "$status"
    ;;

  times)
    if [[ ! -f $stamps/times ]]; then
      echo "stage: no stage times in $stamps" >&2
      exit 1
    fi
    echo "layout key $(cat "$stamps/layout_key"), whole key $(cat "$stamps/key")"
    cat "$stamps/times"
    ;;

  *)
    echo "usage: stage.sh resume | run NAME COMMAND... | times" >&2
    exit 2
    ;;
esac
