#!/usr/bin/env bash
# ============================================================================
# ci.sh    Runs the CI steps and counts passes and failures
# ============================================================================
set -uo pipefail
threads=${1:-12}
passed=0
failed=0
failures=()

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
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A signoff verdict of PASS, OPEN or PARTIAL exits 0, FAIL and ERROR do not.
verdict() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  local rc=${PIPESTATUS[0]}
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' && [ "$rc" -eq 0 ]
}

mkdir -p build/ci

# Function: lock, design rules, the bench on RTL, coverage and mutants
step top-function verdict build/ci/top_function.log \
  signoff run signoff/trf_top.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/top_function

# Partition flow through global placement
step part-flow make part-ci FLOW_THREADS="$threads"

# Early sign-off of each level
step part-early verdict build/ci/part_early.log \
  signoff run signoff/trf_part.toml --early build/trf_part/ci/trf_part.odb -j "$threads" --out build/ci/part_early
step top-synth make top-synth TOP_THREADS="$threads"
step part-abstract make part-abstract FLOW_THREADS="$threads"
step top-early verdict build/ci/top_early.log \
  signoff run signoff/trf_top.toml --early build/trf_top/synth/trf_top.v \
    -D part_views=build/trf_part/abstract -j "$threads" --out build/ci/top_early

# Floorplan and scan targets, and the check seen failing on a moved pin
step part-floorplan-check make check-floorplan FLOW_THREADS="$threads"
step part-floorplan-selftest make check-floorplan-selftest FLOW_THREADS="$threads"
step fourstate make fourstate
step fourstate-selftest make fourstate-selftest
step slvt make slvt SLVT_INPUTS="build/trf_part/ci/trf_part.odb build/trf_top/synth/trf_top.v"
step slvt-selftest make slvt-selftest

# Nets joined across the partition edges, on the hand-written case
step spef-join-selftest make spef-join-selftest

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
