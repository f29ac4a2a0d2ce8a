# Global partition: global route and repair on its parasitics
set block_dir [file dirname [info script]]
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/../lib/backend.tcl
source $block_dir/setup.tcl

open_corner_stage cts $timing_corners
estimate_parasitics -placement
read_stage_constraints 1
set_macro_hold_margin $macro_master $hold_uncertainty $macro_hold_margin

# Global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build_dir/groute/congestion.rpt
estimate_parasitics -global_routing
report_corner_timing groute_first $timing_corners

# Repair on global-route parasitics
repair_design
repair_timing -setup {*}$setup_repair_options

# Power recovery, where the settings give the share of paths with slack to give to it
# Hold is repaired after it, on the resized cells.
if {$recover_power ne ""} {
  repair_timing -recover_power $recover_power -setup_margin $recover_power_margin
}
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $build_dir/groute/congestion.rpt

estimate_parasitics -global_routing
check_endpoints $build_dir/groute/endpoints.rpt
check_supplies VDD VSS
# Every port must keep a buffer once the last repair is done, and setup repair can take one out.
check_port_buffers clk_step
report_corner_timing groute $timing_corners
save_stage groute
