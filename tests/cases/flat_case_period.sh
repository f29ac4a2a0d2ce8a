# Run mode at a step period of 600 ps, which the partitions' selects cannot meet
# expect: setup WNS -
mkdir -p "$FLAT_CASE_DIR"
cp constraints/xbar_top/*.sdc "$FLAT_CASE_DIR"
sed -i 's/^set step_period 1000$/set step_period 600/' "$FLAT_CASE_DIR/run.sdc"
grep -q '^set step_period 600$' "$FLAT_CASE_DIR/run.sdc" || exit 2
FLAT_CONSTRAINTS_DIR="$FLAT_CASE_DIR" exec $STA -no_splash -exit scripts/flat_timing.tcl
