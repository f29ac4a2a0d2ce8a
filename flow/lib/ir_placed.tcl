# Static IR drop of a placed partition
# Power is taken at the typical corner on the placement's wire estimates, with every input and
# register output toggling in one cycle of ten. The grid is fed where the analysis feeds it by default,
# so the figures compare floorplans with each other and do not stand for sign-off's drop.
set block_dir [file normalize [file dirname [info script]]/../$::env(DESIGN)]
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/backend.tcl
source $block_dir/setup.tcl

open_corner_stage place typical
estimate_parasitics -placement
read_stage_constraints 0

# Power
set activity 0.1
set_power_activity -input -activity $activity
set_power_activity -global -activity $activity
report_power -corner typical > $build_dir/place/ir_power.rpt

# Drop on each supply
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner typical
}
