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
step patch make downhaul_rsw_revb1-src
step slice-function signoff_step signoff/rsw_slice_revb1.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-rsw_slice_revb1-function
step top-function signoff_step signoff/downhaul_rsw_revb1.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-downhaul_rsw_revb1-function
# The bench again at revision C's 7.5 ns, the shortest clk_core period that it serves
step top-bench-7.5 signoff_step signoff/downhaul_rsw_revc.toml --only lock,design,bench --out build/signoff/ci-downhaul_rsw_revc-bench
step top-patch make downhaul_rsw_eco1-src
step slice-placement make rsw_slice_revb-place
step slice-floorplan make rsw_slice_revb-check-floorplan
step slice-equivalence make rsw_slice_revb-equiv
step slice-early signoff_step signoff/rsw_slice_revb.toml --early build/rsw_slice_revb/4_place.def --out build/signoff/ci-rsw_slice_revb-early
# The top's early run reads its placed DEF, whose scan chains are stitched: on the
# synthesized netlist, which has the slices' stitched chains but none of its own,
# the exceptions on the scan hops between clk_core and clk_adc match no path once
# the slice's view gives the slices their arcs.
step top-placement make downhaul_rsw_revb-place
step top-early signoff_step signoff/downhaul_rsw_revb.toml --early build/downhaul_rsw_revb/4_place.def --out build/signoff/ci-downhaul_rsw_revb-early

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
  exit 1
fi
