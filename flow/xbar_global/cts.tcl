# Global partition clock tree, constraints on the built tree, setup and hold repair
set block_dir [file dirname [info script]]
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/../lib/backend.tcl
source $block_dir/setup.tcl

open_corner_stage place $timing_corners
estimate_parasitics -placement
read_stage_constraints 0

# Clock wires
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Tree
set macro_clocks [detach_macro_clocks $macro_master clk]
place_macro_gates $macro_clocks $macro_halo
detailed_placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_slew -max_skew $clock_skew
attach_macro_clocks $macro_clocks
buffer_macro_clocks $macro_clocks $macro_clock_buffer $macro_halo
detailed_placement

# Constraints on the built tree
# The port budgets now count from the mean arrival at the registers.
estimate_parasitics -placement
read_stage_constraints 1

# Macro clocks ahead of the registers
hang_macro_gates $macro_clocks $macro_clock_lead slow $macro_clock_reach $macro_branch_buffer
detailed_placement
estimate_parasitics -placement
report_corner_timing cts_tree $timing_corners

# Repair at both corners
set_macro_hold_margin $macro_master $hold_uncertainty $macro_hold_margin
repair_design
repair_timing -setup {*}$setup_repair_options
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
check_endpoints $build_dir/cts/endpoints.rpt
check_macros $macro_orientations
check_supplies VDD VSS
report_corner_timing cts $timing_corners
save_stage cts
