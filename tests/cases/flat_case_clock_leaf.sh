# A quadrant with a tree buffer that drives nothing, as the clock flow once left behind
# expect: [1-9][0-9]* clock tree buffers without a load
mkdir -p "$FLAT_CASE_DIR"
netlist="$FLAT_CASE_DIR/xbar_quadrant.v"
awk '{ lines[NR] = $0 } /^endmodule/ { last = NR }
  END {
    for (i = 1; i <= NR; i++) {
      if (i == last) {
        print "  wire case_unloaded;"
        print "  BUFx4_ASAP7_75t_L clkbuf_case_unloaded (.A(clknet_0_clk_step), .Y(case_unloaded));"
      }
      print lines[i]
    }
  }' "$FLAT_QUADRANT_NETLIST" > "$netlist"
grep -q clkbuf_case_unloaded "$netlist" || exit 2
FLAT_QUADRANT_NETLIST="$netlist" exec $STA -no_splash -exit scripts/flat_timing.tcl
