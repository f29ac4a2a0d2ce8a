#!/bin/sh
# scan_en in the shift mode at one level and corner: worst setup and hold paths, and its tree's transition
#   scripts/scan_enable.sh LEVEL CORNER [CONSTRAINTS]
# CONSTRAINTS replaces the level's shift-mode constraints (tests/cases hold a broken one).
# REVISION=B0 takes the ECO's layouts, sign-off runs and B0 limits in place of A0's. GRADE=1200 takes the
# 1.2 GHz grade's final layouts from build/g1200, its sign-off runs (LEVEL_1200) and its shift constraints
# in constraints/LEVEL/g1200, which read the grade's limits themselves. VARIANT=wide takes the wide-macro
# derivative's from build/wide, LEVEL_wide and constraints/LEVEL/wide in the same way, and MACRO names
# its schedule macro (fakeram7_256x256).
# SIGNOFF_OUT names the folder of the sign-off runs whose extraction is taken (default build/signoff, or
# build/g1200/signoff for the grade and build/wide/signoff for the derivative).
# The transition limit is the specification's (100 ps in A0, 75 ps in B0, in the 1.2 GHz grade and in the
# derivative); SLEW_LIMIT replaces it.
level=$1
corner=$2
case ${GRADE:-}${VARIANT:+/$VARIANT} in
  '') build=${BUILD:-build} constraints_dir=constraints/$level limit=100 ;;
  1200)
    build=${BUILD:-build/g1200} constraints_dir=constraints/$level/g1200 limit=75
    if [ "${REVISION:-A0}" != A0 ]; then
      echo "scan_en: no revision $REVISION in the 1.2 GHz grade, which has its final layouts alone; leave REVISION unset"
      exit 2
    fi ;;
  /wide)
    build=${BUILD:-build/wide} constraints_dir=constraints/$level/wide limit=75
    export MACRO=${MACRO:-fakeram7_256x256}
    if [ "${REVISION:-A0}" != A0 ]; then
      echo "scan_en: no revision $REVISION in the wide-macro derivative, which has its final layouts alone; leave REVISION unset"
      exit 2
    fi ;;
  /*) echo "scan_en: no variant $VARIANT"; exit 2 ;;
  */*) echo "scan_en: GRADE and VARIANT do not combine"; exit 2 ;;
  *) echo "scan_en: no grade $GRADE"; exit 2 ;;
esac
constraints=${3:-$constraints_dir/shift.sdc}
case ${REVISION:-A0} in
  A0) stage=final run_suffix=${GRADE:+_$GRADE}${VARIANT:+_$VARIANT} revision_sdc= ;;
  B0) stage=b0 run_suffix=_b0 revision_sdc=constraints/$level/b0/limits.sdc limit=75 ;;
  *) echo "scan_en: no revision $REVISION"; exit 2 ;;
esac
case $corner in
  slow) code=SS ;;
  typical) code=TT ;;
  fast) code=FF ;;
  *) echo "scan_en: no corner $corner"; exit 2 ;;
esac
case $level in
  xbar_top) levels="xbar_top xbar_quadrant xbar_global" ;;
  xbar_quadrant|xbar_global) levels=$level ;;
  *) echo "scan_en: no level $level"; exit 2 ;;
esac

# Sign-off's extraction of a level is taken where a whole run has left one that is newer than the
# level's netlist, else the flow's own.
parasitics() {
  extracted=${SIGNOFF_OUT:-$build/signoff}/$1$run_suffix/parasitics/$code.spef
  if [ "$extracted" -nt "$build/$1/$stage/$1.v" ]; then
    echo "$extracted"
  else
    echo "$build/$1/$stage/$1.spef"
  fi
}

for name in $levels; do
  key=$(echo "$name" | tr a-z A-Z)
  netlist=$build/$name/$stage/$name.v
  spef=$(parasitics "$name")
  for file in "$netlist" "$spef"; do
    if [ ! -f "$file" ]; then
      echo "scan_en $level $corner: FAIL, no $file"
      exit 1
    fi
  done
  export SE_NETLIST_$key="$netlist" SE_SPEF_$key="$spef"
done
if [ ! -f "$constraints" ]; then
  echo "scan_en $level $corner: FAIL, no $constraints"
  exit 1
fi

out=$build/$level/scan_enable
[ "$stage" = final ] || out=$build/$level/scan_enable_$stage
mkdir -p "$out"
name=$(basename "$constraints" .sdc)
export SE_LEVEL=$level SE_CORNER=$corner SE_CONSTRAINTS=$constraints SE_REVISION_SDC=$revision_sdc
export SE_SLEW_LIMIT=${SLEW_LIMIT:-$limit} SE_REPORT=$out/$name.$corner.rpt
log=$out/$name.$corner.log
${STA:-sta} -no_splash -exit scripts/scan_enable.tcl > "$log" 2>&1

# The run passes only if it printed its figures and no failure.
grep -E '^(scan_en|Error)' "$log"
grep -q "^scan_en $level $corner: setup" "$log" && ! grep -q '^scan_en .*FAIL' "$log"
