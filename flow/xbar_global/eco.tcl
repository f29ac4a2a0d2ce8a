# Global B0 ECO: hold and transition repair on the routed A0 layout
set block_dir [file dirname [info script]]
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/../lib/backend.tcl
source $block_dir/../lib/eco.tcl
source $block_dir/setup.tcl
set_thread_count $route_threads

# A0 layout on extracted wires
# The layout constraints already hold B0's 10 ps of hold uncertainty and a transition limit below
# B0's 75 ps. The ECO adds only the hold margin that covers the difference to sign-off's timing.
# The extraction is written and read back, as the flow's final figures are, because these come within
# a picosecond of sign-off's and the extraction held in memory does not.
open_corner_stage final $timing_corners
file mkdir $build_dir/b0
extract_parasitics
write_spef $build_dir/b0/start.spef
read_spef $build_dir/b0/start.spef
read_stage_constraints 1
set_macro_hold_margin $macro_master $hold_uncertainty $macro_hold_margin
report_corner_timing b0_start $timing_corners

# Repair
# The 6 ps of hold margin allow for hold inside a partition reading a few ps worse in flat timing
# across the levels than in the partition alone, in any of its placements. Only ends that miss it are
# repaired. Setup is repaired only where it fails, a few cells at a time, since a whole repair resizes
# thousands of cells for area. New and resized cells are legalized around the locked rest.
set eco_hold_margin 6
remove_fillers
set start [cell_snapshot]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental
repair_design
if {[worst_slack -max] < 0} {
  repair_timing -setup -few_cells -skip_cell_moves
}
repair_hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
place_changed_cells $start
set changes [cell_changes $start]
report_cell_changes $changes [dict size $start] $build_dir/b0/changes.rpt

# Wires of the changed nets only
set nets [changed_nets $changes]
if {[llength $nets] > 0} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/b0/drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
}
puts "eco: [llength $nets] nets rerouted"
check_wiring

# Fill and the B0 layout
filler_placement $fill_cells
global_connect
check_placement
check_filled_rows
check_supplies VDD VSS
save_stage b0
write_gds -tech $kit_dir/KLayout/asap7.lyt -cells $kit_cell_layouts -allow_empty $kit_macro \
  $build_dir/b0/$design.gds

# Figures on extracted wires
read_stage_constraints 1
set_macro_hold_margin $macro_master $hold_uncertainty $macro_hold_margin
report_final_timing b0 $timing_corners
