# The global lowered by two of its grid steps, which widens the strip above it past 12 um
# expect: channels
set inst [$block findInst u_global]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - round(4.32 * $dbu)}]
$inst setPlacementStatus FIRM
