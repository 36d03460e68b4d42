#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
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
step slice-function signoff_step signoff/rsw_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-rsw_slice-function
step top-function signoff_step signoff/downhaul_rsw.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-downhaul_rsw-function
step eco-patch make downhaul_rsw_eco1-src
step eco-function signoff_step signoff/downhaul_rsw_eco1.toml --only lock,design,bench --out build/signoff/ci-downhaul_rsw_eco1-function
step eco2-function signoff_step signoff/downhaul_rsw_eco2.toml --only lock,design,bench --out build/signoff/ci-downhaul_rsw_eco2-function
step slice-placement make rsw_slice-place
step slice-floorplan make rsw_slice-check-floorplan
step slice-equivalence make rsw_slice-equiv
step slice-early signoff_step signoff/rsw_slice.toml --early build/rsw_slice/4_place.def --out build/signoff/ci-rsw_slice-early
step top-synthesis make downhaul_rsw-synth
step top-early signoff_step signoff/downhaul_rsw.toml --early build/downhaul_rsw/synth/downhaul_rsw.v --out build/signoff/ci-downhaul_rsw-early

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
  exit 1
fi
