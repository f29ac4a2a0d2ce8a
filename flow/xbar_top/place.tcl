# Top placement: timing-driven global placement, repairs and legal placement
set block_dir [file dirname [info script]]
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/checks.tcl
source $block_dir/setup.tcl
source $block_dir/partitions.tcl

open_top_stage scan

# Global placement
# It goes on from the first placement, so that the stitched chains keep their order.
global_placement -timing_driven -incremental -density $place_density

# Electrical repair
# This also builds the scan enable's buffer tree, which the shift mode times.
estimate_parasitics -placement
repair_design

# Setup repair
repair_timing -setup

# Legal placement
detailed_placement
check_placement

estimate_parasitics -placement
check_top_endpoints $build_dir/place/endpoints.rpt
check_port_buffers $clock_ports
check_macros [dict values $partition_orientations]
check_supplies VDD VSS
report_top_timing place
save_stage place
