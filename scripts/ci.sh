#!/usr/bin/env bash
# Landing checks: bench and function checks, the quadrant's flow through placement with its
# equivalence and floorplan checks, and the early sign-off of every level, in release 1.0's grade,
# in the 1.2 GHz grade and in the wide-macro derivative, with the derivative's hazard tests and the AXI
# slave's control reset tests.
set -u
cd "$(dirname "$0")/.."

# GRADE would carry into every make call below and turn the release's steps into the grade's.
if [ -n "${GRADE:-}" ]; then
  echo "ci: the landing checks cover both grades; leave GRADE unset"
  exit 2
fi
if [ -n "${VARIANT:-}" ]; then
  echo "ci: the landing checks cover the wide-macro derivative too; leave VARIANT unset"
  exit 2
fi

jobs=${CI_JOBS:-4}
# Threads of each early sign-off, by its length: the quadrant's is the longest of the three.
declare -A early_jobs=([xbar_quadrant]=3 [xbar_global]=2 [xbar_top]=2)
declare -A grade_early_jobs=([xbar_quadrant]=3 [xbar_global]=2 [xbar_top]=2)
declare -A wide_early_jobs=([xbar_quadrant]=3 [xbar_global]=2 [xbar_top]=2)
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
  local level=$1 database=$2 threads=$3
  signoff run -j "$threads" "signoff/$level.toml" --early "$database" --out "build/signoff/ci-$level-early" \
    > "build/ci/$level-early.log" 2>&1
  local status=$?
  tail -15 "build/ci/$level-early.log"
  return $status
}

# The AXI slave at a control reset, on release 1.0's RTL (the grade's too) and on the derivative's
control_reset_tests() {
  make control-reset control-reset-cases && make VARIANT=wide control-reset
}

# Lock of each configuration of the 1.2 GHz grade (_1200) or of the derivative (_wide)
locks() {
  local suffix=$1 level status=0
  for level in xbar_quadrant$suffix xbar_global$suffix xbar_top$suffix; do
    signoff run "signoff/$level.toml" --only lock --out "build/signoff/ci-$level-lock" \
      > "build/ci/$level-lock.log" 2>&1 || status=1
    tail -3 "build/ci/$level-lock.log"
  done
  return $status
}

# A step that runs beside the others; finish_step collects its verdict.
declare -A step_pids
start_step() {
  local name=$1
  shift
  ( "$@" > "build/ci/$name.out" 2>&1; echo $? > "build/ci/$name.status" ) &
  step_pids[$name]=$!
}

finish_step() {
  local name=$1 title=$2
  wait "${step_pids[$name]}"
  echo "=== $title"
  cat "build/ci/$name.out"
  if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
    echo "--- $title: passed, $((SECONDS - ci_start)) s into CI"
  else
    failed=$((failed + 1))
    failures+=("$title")
    echo "--- $title: FAILED, $((SECONDS - ci_start)) s into CI"
  fi
}

ci_start=$SECONDS
mkdir -p build/ci
rm -f build/ci/*.status

placed() {
  local build=$1 level
  shift
  for level in "$@"; do
    echo "$build/$level/place/$level.odb"
  done
}

# Function checks run beside the flow, which uses other cores.
start_step function signoff_only xbar_top lock,design,bench,mutants,coverage
start_step grade-locks locks _1200
start_step wide-locks locks _wide
start_step wide-hazards make wide-hazards wide-hazards-cases
start_step control-reset control_reset_tests

# The partitions of the 1.2 GHz grade and of the wide-macro derivative are placed beside the release's
# steps, and each early sign-off starts as soon as its level is placed: the early sign-offs of the
# partitions, not the layouts, set CI's length.
start_step grade-partitions make GRADE=1200 $(placed build/g1200 xbar_quadrant xbar_global)
start_step wide-partitions make VARIANT=wide $(placed build/wide xbar_quadrant xbar_global)

# Flow of the quadrant through placement, equivalence and floorplan checks
step "quadrant flow, equivalence, floorplan check and its cases" make ci-flow
step "placement of the global" make $(placed build xbar_global)
for level in xbar_quadrant xbar_global; do
  start_step "early-$level" signoff_early "$level" "build/$level/place/$level.def" "${early_jobs[$level]}"
done

finish_step grade-partitions "placement of the partitions (1.2 GHz grade)"
for level in xbar_quadrant xbar_global; do
  start_step "early-${level}_1200" signoff_early "${level}_1200" "build/g1200/$level/place/$level.def" \
    "${grade_early_jobs[$level]}"
done
start_step grade-top make GRADE=1200 place views

# The derivative's early sign-offs and top, as the grade's
finish_step wide-partitions "placement of the partitions (wide-macro derivative)"
for level in xbar_quadrant xbar_global; do
  start_step "early-${level}_wide" signoff_early "${level}_wide" "build/wide/$level/place/$level.def" \
    "${wide_early_jobs[$level]}"
done
start_step wide-top make VARIANT=wide place views

# The partitions' views and the top, placed on them
step "placement of the top on the partition views" make place views
start_step early-xbar_top signoff_early xbar_top build/xbar_top/place/xbar_top.def "${early_jobs[xbar_top]}"

# The top's own floorplan check and the B0 budget cases are short, and run beside them.
step "top floorplan check and its cases" make check-floorplan-xbar_top check-top-floorplan-cases
step "B0 change budget check on its cases" make b0-check-cases

finish_step grade-top "placement of the top on the partition views (1.2 GHz grade)"
start_step early-xbar_top_1200 signoff_early xbar_top_1200 build/g1200/xbar_top/place/xbar_top.def \
  "${grade_early_jobs[xbar_top]}"

finish_step wide-top "placement of the top on the partition views (wide-macro derivative)"
start_step early-xbar_top_wide signoff_early xbar_top_wide build/wide/xbar_top/place/xbar_top.def \
  "${wide_early_jobs[xbar_top]}"

finish_step function "sign-off lock, design, bench, mutants and coverage (xbar_top)"
finish_step grade-locks "sign-off lock of the 1.2 GHz grade"
finish_step wide-locks "sign-off lock of the wide-macro derivative"
finish_step wide-hazards "schedule write hazards and their cases (wide-macro derivative)"
finish_step control-reset "AXI slave at a control reset and its case (release and derivative RTL)"
for level in xbar_quadrant xbar_global xbar_top; do
  finish_step "early-$level" "early sign-off ($level)"
done
for level in xbar_quadrant xbar_global xbar_top; do
  finish_step "early-${level}_1200" "early sign-off (${level}_1200)"
done
for level in xbar_quadrant xbar_global xbar_top; do
  finish_step "early-${level}_wide" "early sign-off (${level}_wide)"
done

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed in $((SECONDS - ci_start)) s"
[ "$failed" -eq 0 ]
