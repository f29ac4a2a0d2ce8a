# The first macro turned from MY to R0, so that its pins face the core edge
# expect: macros
set macro [$block findInst {u_schedule_store.g_macro\[0\].u_ram.u_macro}]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
