#!/bin/sh
# Flat timing of one mode and corner: each level's final netlist and parasitics, then the timer
#   scripts/flat_timing.sh MODE CORNER [CASE]
# With a case from tests/cases, the case's script runs the timer on its broken input instead.
# REVISION=B0 takes the ECO's layouts, sign-off runs and constraints in place of A0's. GRADE=1200 takes
# the 1.2 GHz grade's final layouts from build/g1200, its sign-off runs (LEVEL_1200) and its constraints
# in constraints/xbar_top/g1200, which read the grade's limits themselves. VARIANT=wide takes the
# wide-macro derivative's from build/wide, LEVEL_wide and constraints/xbar_top/wide in the same way, and
# MACRO names its schedule macro (fakeram7_256x256).
mode=$1
corner=$2
case_script=$3
case ${GRADE:-}${VARIANT:+/$VARIANT} in
  '') build=${BUILD:-build} ;;
  1200)
    build=${BUILD:-build/g1200}
    if [ "${REVISION:-A0}" != A0 ]; then
      echo "flat timing: no revision $REVISION in the 1.2 GHz grade, which has its final layouts alone; leave REVISION unset"
      exit 2
    fi
    export FLAT_CONSTRAINTS_DIR=constraints/xbar_top/g1200 ;;
  /wide)
    build=${BUILD:-build/wide}
    if [ "${REVISION:-A0}" != A0 ]; then
      echo "flat timing: no revision $REVISION in the wide-macro derivative, which has its final layouts alone; leave REVISION unset"
      exit 2
    fi
    export FLAT_CONSTRAINTS_DIR=constraints/xbar_top/wide MACRO=${MACRO:-fakeram7_256x256} ;;
  /*) echo "flat timing: no variant $VARIANT"; exit 2 ;;
  */*) echo "flat timing: GRADE and VARIANT do not combine"; exit 2 ;;
  *) echo "flat timing: no grade $GRADE"; exit 2 ;;
esac
case ${REVISION:-A0} in
  A0) stage=final run_suffix=${GRADE:+_$GRADE}${VARIANT:+_$VARIANT} ;;
  B0) stage=b0 run_suffix=_b0; export FLAT_REVISION_SDC=constraints/xbar_top/b0/limits.sdc ;;
  *) echo "flat timing: no revision $REVISION"; exit 2 ;;
esac
case $corner in
  slow) code=SS ;;
  typical) code=TT ;;
  fast) code=FF ;;
  *) echo "flat timing: no corner $corner"; exit 2 ;;
esac

# Sign-off's extraction of a level is taken where a whole run has left one that is newer than the
# level's final netlist, else the flow's own.
parasitics() {
  extracted=$build/signoff/$1$run_suffix/parasitics/$code.spef
  if [ "$extracted" -nt "$build/$1/$stage/$1.v" ]; then
    echo "$extracted"
  else
    echo "$build/$1/$stage/$1.spef"
  fi
}

for level in xbar_top xbar_quadrant xbar_global; do
  for file in "$build/$level/$stage/$level.v" "$(parasitics $level)"; do
    if [ ! -f "$file" ]; then
      echo "flat $mode $corner: FAIL, no $file"
      exit 1
    fi
  done
done

export FLAT_MODE=$mode FLAT_CORNER=$corner
export FLAT_TOP_NETLIST=$build/xbar_top/$stage/xbar_top.v
export FLAT_QUADRANT_NETLIST=$build/xbar_quadrant/$stage/xbar_quadrant.v
export FLAT_GLOBAL_NETLIST=$build/xbar_global/$stage/xbar_global.v
export FLAT_TOP_SPEF=$(parasitics xbar_top)
export FLAT_QUADRANT_SPEF=$(parasitics xbar_quadrant)
export FLAT_GLOBAL_SPEF=$(parasitics xbar_global)
export STA=${STA:-sta}
echo "flat parasitics: $FLAT_TOP_SPEF $FLAT_QUADRANT_SPEF $FLAT_GLOBAL_SPEF"

out=$build/xbar_top/flat
[ "$stage" = final ] || out=$build/xbar_top/$stage/flat
if [ -n "$case_script" ]; then
  name=$(basename "$case_script" .sh)
  mkdir -p "$out/cases"
  export FLAT_REPORT=$out/cases/$name.rpt FLAT_CASE_DIR=$out/cases/$name
  log=$out/cases/$name.log
  sh "$case_script" > "$log" 2>&1
else
  mkdir -p "$out"
  export FLAT_REPORT=$out/$mode.$corner.rpt
  log=$out/$mode.$corner.log
  $STA -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1
fi

# The run passes only if it printed its figures and no failure.
grep -E '^(flat|Error)' "$log"
grep -q "^flat $mode $corner: setup" "$log" && ! grep -q '^flat .*FAIL' "$log"
