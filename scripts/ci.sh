#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# CI runs alone on the machine, so sign-off's runs take 14 of its 15 cores: the
# top's mutant run took 353 s at 14 jobs and 557 s at 8, with the same mutants
# drawn and caught.
jobs=${CI_JOBS:-14}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A sign-off run passes on PASS, OPEN or PARTIAL, which signoff reports with exit 0.
signoff_step() {
  signoff run -j "$jobs" "$@"
}

step lock signoff lock
step patch make downhaul_rsw_revb1-src downhaul_rsw_revc-src downhaul_rsw_revc1-src
step slice-function signoff_step signoff/rsw_slice_revc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-rsw_slice_revc-function
step top-function signoff_step signoff/downhaul_rsw_revc1.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-downhaul_rsw_revc1-function
# Release 2.1's bench at its own clk_core period, 8.5106 ns
step top-bench-8.5106 signoff_step signoff/downhaul_rsw_revb1.toml --only lock,design,bench --out build/signoff/ci-downhaul_rsw_revb1-bench
step output-stage make test-revc-output-stage test-revc-output-stage-n2 test-revc-output-stage-reset test-revc-bench-four-state test-revc-bench-four-state-eq
step ring-reset make test-ring-reset
step slice-placement make rsw_slice_revc-place
step slice-floorplan make rsw_slice_revc-check-floorplan test-check-floorplan-kept
step slice-equivalence make rsw_slice_revc-equiv
step slice-early signoff_step signoff/rsw_slice_revc.toml --early build/rsw_slice_revc/4_place.def --out build/signoff/ci-rsw_slice_revc-early
# The top's early run reads its placed DEF, whose scan chains are stitched: on the
# synthesized netlist, which has the slices' stitched chains but none of its own,
# the exceptions on the scan hops between clk_core and clk_adc match no path once
# the slice's view gives the slices their arcs.
step top-placement make downhaul_rsw_revc1-place
step top-early signoff_step signoff/downhaul_rsw_revc1.toml --early build/downhaul_rsw_revc1/4_place.def --out build/signoff/ci-downhaul_rsw_revc1-early

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
  exit 1
fi
