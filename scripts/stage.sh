#!/usr/bin/env bash
# Stages of make signoff: content key, resume and stage times
#
#   stage.sh resume          compare the sources' key with the build folder's; on a match, date the
#                            checkout back so that the flow's make takes the finished results as current
#   stage.sh run NAME CMD..  run one stage and record its time; a stage finished under the same key is
#                            skipped, and a sign-off stage then reports the verdict it gave
#   stage.sh times           the stage times of this build folder
set -uo pipefail

build=${BUILD:-build}
stamps=$build/stamps

# Every input of the flow, the rounds and sign-off, and the tools that read them. The thread count is
# part of it, since the router and the placers repeat exactly only at a fixed count.
key() {
  {
    git ls-files -z -- rtl constraints flow eco signoff tb tests scripts ucode model design.json Makefile \
      | xargs -0 sha256sum
    openroad -version
    yosys -V
    signoff --version
    sha256sum "$FLOW_HOME/Makefile" "$FLOW_HOME"/scripts/*.tcl "$FLOW_HOME"/scripts/*.sh
    echo "threads ${NUM_CORES:?} ${SIGNOFF_JOBS:-} ${ECO84_CORES:-}"
  } | sha256sum | cut -c1-16
}

case ${1:-} in
  resume)
    mkdir -p "$stamps"
    current=$(key) || { echo "stage: no key" >&2; exit 1; }
    if [[ -f $stamps/key && $(cat "$stamps/key") == "$current" ]]; then
      git ls-files -z | xargs -0 touch -h -d '2000-01-01 00:00:00'
      echo "stage: build folder matches the sources (key $current); finished stages:"
      ls "$stamps" | sed -n 's/\.done$//p' | sed 's/^/  /'
    else
      if [[ -f $stamps/key ]]; then
        echo "stage: sources changed since the build folder's key $(cat "$stamps/key"); every stage runs"
      fi
      rm -f "$stamps"/*.done "$stamps"/*.log "$stamps/times"
      echo "$current" > "$stamps/key"
      echo "stage: new key $current"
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
    if [[ $name == signoff* || $name == checks* ]]; then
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
    if [[ $status == 0 || $name == signoff* || $name == checks* ]]; then
      echo "$status" > "$stamps/$name.done"
    fi
    exit "$status"
    ;;

  times)
    if [[ ! -f $stamps/times ]]; then
      echo "stage: no stage times in $stamps" >&2
      exit 1
    fi
    echo "key $(cat "$stamps/key")"
    cat "$stamps/times"
    ;;

  *)
    echo "usage: stage.sh resume | run NAME COMMAND... | times" >&2
    exit 2
    ;;
esac
