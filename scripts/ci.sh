#!/usr/bin/env bash
# Landing checks: bench and function checks, the quadrant's flow through placement with its
# equivalence and floorplan checks, and the early sign-off of every level.
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-4}
early_jobs=${CI_EARLY_JOBS:-3}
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
  signoff run -j "$early_jobs" "signoff/$level.toml" --early "$database" --out "build/signoff/ci-$level-early" \
    > "build/ci/$level-early.log" 2>&1
  local status=$?
  tail -15 "build/ci/$level-early.log"
  return $status
}

# A step that runs beside the others; finish_step collects its verdict.
start_step() {
  local name=$1
  shift
  ( "$@" > "build/ci/$name.out" 2>&1; echo $? > "build/ci/$name.status" ) &
}

finish_step() {
  local name=$1 title=$2
  wait
  echo "=== $title"
  cat "build/ci/$name.out"
  if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
    echo "--- $title: passed"
  else
    failed=$((failed + 1))
    failures+=("$title")
    echo "--- $title: FAILED"
  fi
}

mkdir -p build/ci
rm -f build/ci/*.status

# Function checks run beside the flow, which uses other cores.
start_step function signoff_only xbar_top lock,design,bench,mutants,coverage

# Flow of the quadrant through placement, equivalence and floorplan checks
step "quadrant flow, equivalence, floorplan check and its cases" make ci-flow

# Every level placed, the top on the partitions' views, and the top's own floorplan check
step "placement of every level and the partition views" make place views
step "top floorplan check and its cases" make check-floorplan-xbar_top check-top-floorplan-cases
step "B0 change budget check on its cases" make b0-check-cases
finish_step function "sign-off lock, design, bench, mutants and coverage (xbar_top)"

# Constraints and taps of every level on its placed DEF, the three side by side
for level in xbar_quadrant xbar_global xbar_top; do
  start_step "early-$level" signoff_early "$level" "build/$level/place/$level.def"
done
for level in xbar_quadrant xbar_global xbar_top; do
  finish_step "early-$level" "early sign-off ($level)"
done

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
