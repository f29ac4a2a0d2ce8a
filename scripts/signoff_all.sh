#!/usr/bin/env bash
# Every level from its sources to GDS, the sign-off of each level, partitions first, the B0 ECO and
# its sign-off, the project's own checks and the hand-off files of both revisions. A level is signed
# off only when its run ends in SIGNOFF PASS.
# GRADE=1200 does the same for the 1.2 GHz grade in build/g1200, from its configurations LEVEL_1200;
# the grade has a single revision, so the B0 steps are left out. VARIANT=wide does the same for the
# wide-macro derivative in build/wide, from LEVEL_wide, also with a single revision.
set -u
cd "$(dirname "$0")/.."

grade=${GRADE:-}
variant=${VARIANT:-}
if [ -n "$grade" ] && [ -n "$variant" ]; then
  echo "signoff: GRADE and VARIANT do not combine"
  exit 2
fi
case $grade in
  '') build=build ;;
  1200) build=build/g1200 ;;
  *) echo "signoff: no grade $grade"; exit 2 ;;
esac
case $variant in
  '') ;;
  wide) build=build/wide ;;
  *) echo "signoff: no variant $variant"; exit 2 ;;
esac
suffix=${grade:+_$grade}${variant:+_$variant}
# One revision, with the extra checks of the grade
one_revision=${grade}${variant}
jobs=${SIGNOFF_JOBS:-4}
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

# make, for the grade or derivative being signed off
grade_make() {
  make ${grade:+GRADE=$grade} ${variant:+VARIANT=$variant} "$@"
}

# One whole run; anything but SIGNOFF PASS on its last line is a miss.
# The top's power counts each partition's power from the partition's whole run just made, so the top
# records its figures in runs/signoff.csv (--record) instead of comparing them with the file.
signoff_level() {
  local level=$1
  local threads=${2:-$jobs}
  local record=()
  [ "${3:-}" = record ] && record=(--record)
  signoff run -j "$threads" "signoff/$level.toml" "${record[@]}" --out "$build/signoff/$level" \
    > "$build/signoff/$level.log" 2>&1
  grep -E '^(FAIL|ERROR|OPEN)' "$build/signoff/$level.log"
  tail -1 "$build/signoff/$level.log"
  tail -1 "$build/signoff/$level.log" | grep -q '^SIGNOFF PASS'
}

mkdir -p "$build/signoff"

# The two partitions' layouts go side by side.
step "partitions to GDS and their views" grade_make -j2 final views

# The top is laid out while the partitions are signed off, one whole sign-off at a time.
(grade_make top-final top-gds > "$build/signoff/top_layout.log" 2>&1; echo $? > "$build/signoff/top_layout.status") &
top_layout=$!
step "sign-off of xbar_quadrant$suffix" signoff_level "xbar_quadrant$suffix" 8
step "sign-off of xbar_global$suffix" signoff_level "xbar_global$suffix" 8
wait "$top_layout"
top_layout_result() {
  tail -5 "$build/signoff/top_layout.log"
  [ "$(cat "$build/signoff/top_layout.status" 2>/dev/null)" = 0 ]
}
step "top to GDS" top_layout_result
step "sign-off of xbar_top$suffix" signoff_level "xbar_top$suffix" 8 record

# Revision B0: the ECO on every level's routed A0 layout, its change budget and its sign-off runs
if [ -z "$one_revision" ]; then
  step "B0 ECO on every level" make -j2 b0
  step "B0 change budget and its cases" make b0-check b0-check-cases
  step "sign-off of xbar_quadrant_b0" signoff_level xbar_quadrant_b0 8
  step "sign-off of xbar_global_b0" signoff_level xbar_global_b0 8
  step "sign-off of xbar_top_b0" signoff_level xbar_top_b0 8 record
fi

if [ -n "$variant" ]; then
  step "schedule write hazards and their cases" make wide-hazards wide-hazards-cases
fi
step "macro power against 2.0 mW" grade_make macro-power macro-power-case
step "flat timing across the levels" grade_make flat-timing
if [ -z "$one_revision" ]; then
  step "B0 flat timing across the levels" env REVISION=B0 make flat-timing
fi
step "flat timing fails on its broken cases" grade_make flat-timing-cases
step "scan_en in the shift mode at every level" grade_make -j3 scan-enable
if [ -z "$one_revision" ]; then
  step "B0 scan_en in the shift mode at every level" env REVISION=B0 make -j3 scan-enable
fi
step "the scan_en report fails on its broken cases" grade_make scan-enable-cases
step "scan shift, four-state and control reset runs" grade_make verify
step "floorplan checks and their cases" grade_make check-floorplan check-floorplan-cases check-top-floorplan-cases
step "SLVT share" grade_make count-vt count-vt-case
if [ -n "$one_revision" ]; then
  step "hold buffers of every level and their case" grade_make hold-cells hold-cells-case
  step "partition budgets against the top and their case" grade_make boundary-budgets boundary-budgets-case
fi
if [ -z "$one_revision" ]; then
  step "hand-off files of A0" make handoff
  step "hand-off files of B0" make handoff REVISION=B0
elif [ -n "$grade" ]; then
  step "hand-off files of the 1.2 GHz grade" grade_make handoff
else
  step "hand-off files of the wide-macro derivative" grade_make handoff
fi

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
