# Top: first global placement and scan stitching
set block_dir [file dirname [info script]]
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/checks.tcl
source $block_dir/setup.tcl
source $block_dir/partitions.tcl
source $block_dir/chains.tcl

open_top_stage floorplan

# First placement
global_placement -timing_driven -density $place_density

# Port buffers and trace stages
# The first trace stage goes to the trace_in pins at the north end of its vertical channel, and the
# second to the trace_out pins at the south end. The one-cycle run between the stages then takes the
# height of the die, and the port paths, with 420 ps each, stay a few um long.
fix_beside_pins $clock_ports $trace_stages

# Chains
# The buffers of the top's own scan ports come with the chains, and are fixed beside their pins too.
stitch_top_chains $scan_chains $scan_max_length $scan_edge $port_buffer
global_connect
fix_beside_pins $clock_ports {}

check_top_endpoints $build_dir/scan/endpoints.rpt
check_port_buffers $clock_ports
check_macros [dict values $partition_orientations]
check_supplies VDD VSS
report_top_timing scan
save_stage scan
