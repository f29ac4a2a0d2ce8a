# u_quadrant1 placed in R0 instead of its mirrored view
# expect: partitions
set inst [$block findInst u_quadrant1]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
