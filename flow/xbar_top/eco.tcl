# Top B0 ECO: hold and transition repair on the routed A0 layout, with the partitions' B0 views
set block_dir [file dirname [info script]]
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/../lib/eco.tcl
source $block_dir/checks.tcl
source $block_dir/setup.tcl
source $block_dir/partitions.tcl
source $block_dir/backend.tcl
set_thread_count $route_threads

# A0 layout on extracted wires, each partition timed by its B0 view of each corner
# The extraction is written and read back, as the final figures are.
read_db $build_dir/final/$design.odb
read_corner_views $timing_corners
foreach corner $timing_corners {
  foreach level $partition_levels {
    read_corner_library $corner $views_root/$level/b0/views/${level}_$corner.lib $corner
  }
}
define_layout_modes
set_wire_values
set_extraction_rules_file $kit_dir/rcx_patterns.rules
file mkdir $build_dir/b0
extract_parasitics
write_spef $build_dir/b0/start.spef
read_spef $build_dir/b0/start.spef
read_top_constraints 1
report_top_corner_timing b0_start $timing_corners

# Repair
# The layout constraints already hold B0's 10 ps of hold uncertainty (35 ps between the two clocks)
# and a transition limit below B0's 75 ps. The hold margin is the partitions' 6 ps, and only ends
# that miss it are repaired. Setup is repaired only where it fails, a few cells at a time.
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
check_top_rows_filled
check_supplies VDD VSS
check_macros [dict values $partition_orientations]
save_stage b0
write_gds -tech $kit_dir/KLayout/asap7.lyt -cells $kit_cell_layouts -allow_empty "$kit_macro|xbar_.*" \
  $build_dir/b0/${design}_own.gds

# Figures on extracted wires
read_top_constraints 1
extract_parasitics
write_spef $build_dir/b0/$design.spef
read_spef $build_dir/b0/$design.spef
report_top_corner_timing b0 $timing_corners
write_sdc $build_dir/b0/$design.sdc
