# The global's parasitics dropped: its SPEF keeps the header, name map, ports and first net alone
# expect: [1-9][0-9]* nets without parasitics
mkdir -p "$FLAT_CASE_DIR"
awk '{ print } /^\*END/ { exit }' "$FLAT_GLOBAL_SPEF" > "$FLAT_CASE_DIR/xbar_global.spef"
FLAT_GLOBAL_SPEF="$FLAT_CASE_DIR/xbar_global.spef" exec $STA -no_splash -exit scripts/flat_timing.tcl
