# Chain 1 hung behind the end of chain 0, which makes one chain of over 300 flops
# expect: chains
set out0 [$block findBTerm {scan_out[0]}]
set end0 [$out0 getNet]
set in1 [[$block findBTerm {scan_in[1]}] getNet]
foreach term [$in1 getITerms] {
  if {![$term isOutputSignal]} {
    $term disconnect
    $term connect $end0
  }
}
