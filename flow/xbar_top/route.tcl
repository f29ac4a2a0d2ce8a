# Top detailed route
set block_dir [file dirname [info script]]
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/checks.tcl
source $block_dir/setup.tcl
source $block_dir/partitions.tcl
source $block_dir/backend.tcl
set_thread_count $route_threads

open_top_corner_stage groute $timing_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route
estimate_parasitics -global_routing
read_top_constraints 1

# Detailed route
detailed_route -output_drc $build_dir/route/drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
check_wiring

# Timing on extracted wires
extract_parasitics -for_timing
report_top_corner_timing route $timing_corners
save_stage route
