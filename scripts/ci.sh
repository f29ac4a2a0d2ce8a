#!/usr/bin/env bash
# Landing checks: bench and function checks, the quadrant's flow through placement with its
# equivalence and floorplan checks, and the early sign-off of every level.
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-4}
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
    echo "--- $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAILED in $((SECONDS - start)) s"
  fi
}

signoff_only() {
  local level=$1 checks=$2
  signoff run -j "$jobs" "signoff/$level.toml" --only "$checks" --out "build/signoff/ci-$level" \
    > "build/ci/$level-function.log" 2>&1
  local status=$?
  tail -25 "build/ci/$level-function.log"
  return $status
}

signoff_early() {
  local level=$1 database=$2
  signoff run -j "$jobs" "signoff/$level.toml" --early "$database" --out "build/signoff/ci-$level-early" \
    > "build/ci/$level-early.log" 2>&1
  local status=$?
  tail -15 "build/ci/$level-early.log"
  return $status
}

mkdir -p build/ci

# Function
step "sign-off lock, design, bench and mutants (xbar_top)" signoff_only xbar_top lock,design,bench,mutants

# Flow of the quadrant through placement, equivalence and floorplan checks
step "quadrant flow, equivalence, floorplan check and its cases" make ci-flow

# Every level placed, the top on the partitions' views, and the top's own floorplan check
step "placement of every level and the partition views" make place views
step "top floorplan check and its cases" make check-floorplan-xbar_top check-top-floorplan-cases

# Constraints and taps of every level on its placed DEF
step "early sign-off (xbar_quadrant)" signoff_early xbar_quadrant build/xbar_quadrant/place/xbar_quadrant.def
step "early sign-off (xbar_global)" signoff_early xbar_global build/xbar_global/place/xbar_global.def
step "early sign-off (xbar_top)" signoff_early xbar_top build/xbar_top/place/xbar_top.def

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
