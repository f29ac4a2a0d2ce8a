# The buffer of step_run moved 40 um into the channel, away from its pin
# expect: port_buffers
set buffer [[lindex [[[$block findBTerm step_run] getNet] getITerms] 0] getInst]
lassign [$buffer getLocation] x y
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {$x - round(40.0 * $dbu)}] $y
$buffer setPlacementStatus FIRM
