# Top clock trees, constraints on the built trees, setup and hold repair
set block_dir [file dirname [info script]]
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/checks.tcl
source $block_dir/setup.tcl
source $block_dir/partitions.tcl
source $block_dir/backend.tcl

open_top_corner_stage place $timing_corners
estimate_parasitics -placement
read_top_constraints 0

# Clock wires
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_slew -max_skew $clock_skew
detailed_placement

# Constraints on the built trees
# The port budgets now count from the mean arrival at the registers.
estimate_parasitics -placement
read_top_constraints 1

# Control clock level with the step clock
align_clock_root clk_ctrl clk_step slow $clock_align_buffer $clock_align_limit
read_top_constraints 1
report_top_corner_timing cts_tree $timing_corners

# Repair at both corners
repair_design
repair_timing -setup
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
check_top_endpoints $build_dir/cts/endpoints.rpt
check_port_buffers $clock_ports
check_macros [dict values $partition_orientations]
check_supplies VDD VSS
report_top_corner_timing cts $timing_corners
save_stage cts
