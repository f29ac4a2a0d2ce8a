# Top global route and repair on its parasitics
set block_dir [file dirname [info script]]
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/checks.tcl
source $block_dir/setup.tcl
source $block_dir/partitions.tcl
source $block_dir/backend.tcl

open_top_corner_stage cts $timing_corners
estimate_parasitics -placement
read_top_constraints 1

# Global route
# The partitions are closed on M1-M6, so the top has M7 alone over them, and M7 runs north and
# south. Every net between the east and west columns goes around the global through the north or
# south strip.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build_dir/groute/congestion.rpt
estimate_parasitics -global_routing
report_top_corner_timing groute_first $timing_corners

# Repair on global-route parasitics
repair_design
repair_timing -setup
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $build_dir/groute/congestion.rpt

estimate_parasitics -global_routing
check_top_endpoints $build_dir/groute/endpoints.rpt
check_port_buffers $clock_ports
check_supplies VDD VSS
report_top_corner_timing groute $timing_corners
save_stage groute
