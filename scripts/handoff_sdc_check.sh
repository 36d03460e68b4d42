#!/usr/bin/env bash
set -u

level=${HANDOFF_LEVEL:?HANDOFF_LEVEL is not set}
: "${HANDOFF_FOLDER:?HANDOFF_FOLDER is not set}"
out=${HANDOFF_CHECK_OUT:?HANDOFF_CHECK_OUT is not set}
modes=${HANDOFF_MODES:-func shift capture}
corners=${HANDOFF_CHECK_CORNERS:-slow typ fast}
jobs=${HANDOFF_JOBS:-4}
limit=${HANDOFF_TIMEOUT:-1800}
export HANDOFF_LEVEL HANDOFF_FOLDER HANDOFF_CHECK_OUT HANDOFF_CHECK_CORNERS=$corners

run() {
  local name=$1
  shift
  (
    start=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    status=$?
    echo $((SECONDS - start)) > "$out/$name.seconds"
    echo $status > "$out/$name.status"
  ) &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
}

check() {
  # SESSIONS
  # The project's constraints are timed by the layout flow's timer with the
  # abstracts, the hand-off SDC by the plain timer on Liberty views alone.
  for mode in $modes; do
    run "project.$mode" env HANDOFF_ROLE=project HANDOFF_MODE=$mode \
      timeout "$limit" openroad -threads 1 -no_init -no_splash -exit scripts/handoff_sdc_check.tcl
    for corner in $corners; do
      run "handoff.$mode.$corner" env HANDOFF_ROLE=handoff HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
        timeout "$limit" sta -threads 1 -no_init -no_splash -exit scripts/handoff_sdc_check.tcl
    done
  done
  wait

  local failed=0
  for status in "$out"/*.status; do
    name=$(basename "$status" .status)
    if [ "$(cat "$status")" != 0 ]; then
      failed=1
      grep -h -E '^(FAIL|Error|Warning)' "$out/$name.log" | head -5
      if [ "$(cat "$status")" = 124 ]; then
        echo "$name timed out after $limit s"
      fi
      echo "$name failed, log $out/$name.log"
    fi
  done

  # COMPARISON
  python3 scripts/handoff_sdc_compare.py "$out" "$level" "$modes" "$corners" || failed=1
  if [ "$failed" != 0 ]; then
    echo "handoff_sdc_check $level: FAIL (logs in $out)"
    return 1
  fi
  echo "handoff_sdc_check $level: PASS (slacks in $out/ports.tsv and endpoints.tsv)"
}

rm -rf "$out"
mkdir -p "$out"
check 2>&1 | tee "$out/check.log"
exit "${PIPESTATUS[0]}"
