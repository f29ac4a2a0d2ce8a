# Quadrant: first global placement and scan stitching
set block_dir [file dirname [info script]]
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/scan.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/setup.tcl

open_stage floorplan

# First placement
global_placement -timing_driven -density $place_density

# Chains
stitch_scan_chains $scan_chains $scan_max_length $scan_edge $sync_first_stages

check_endpoints $build_dir/scan/endpoints.rpt
check_macros $macro_orientations
check_supplies VDD VSS 0
report_stage_timing scan
save_stage scan
