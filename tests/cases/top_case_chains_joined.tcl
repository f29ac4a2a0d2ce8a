# Chain 51 hung behind the end of chain 50, which makes one chain of over 300 flops
# expect: chains
set out_buffer [[lindex [[[$block findBTerm {scan_out[50]}] getNet] getITerms] 0] getInst]
set last [[$out_buffer findITerm A] getNet]
set in_buffer [[lindex [[[$block findBTerm {scan_in[51]}] getNet] getITerms] 0] getInst]
foreach term [[[$in_buffer findITerm Y] getNet] getITerms] {
  if {![$term isOutputSignal]} {
    $term disconnect
    $term connect $last
  }
}
