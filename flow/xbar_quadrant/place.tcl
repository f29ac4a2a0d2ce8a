# Quadrant placement: timing-driven global placement, repairs and legal placement
set block_dir [file dirname [info script]]
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/setup.tcl

open_stage scan

# Global placement
# It goes on from the first placement, so that the stitched chains keep their order.
global_placement -timing_driven -incremental -density $place_density

# Port buffers
# Every port that switches gets a buffer of its own beside its pin, so that no pin meets logic
# directly. The clock port is left to the tree. The ports are buffered in the shift mode, where
# scan_en is free: the run mode holds it low, and a port under case analysis would get no buffer.
set_mode shift
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set_mode run

# Electrical repair
# This also builds the scan enable's buffer tree, which the shift mode times.
estimate_parasitics -placement
repair_design

# Setup repair
# Both modes: the run mode's paths at the run clock, and in the shift mode scan_en into over 2,000
# scan flops, six macro write gates and the clock gates' test enables at the shift clock.
repair_timing -setup {*}$setup_repair_options

# Legal placement
detailed_placement
check_placement

estimate_parasitics -placement
check_endpoints $build_dir/place/endpoints.rpt
check_macros $macro_orientations
check_supplies VDD VSS
report_stage_timing place
save_stage place
