# Top fill, final database, netlist, DEF, GDS and figures on extracted wires
set block_dir [file dirname [info script]]
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/checks.tcl
source $block_dir/setup.tcl
source $block_dir/partitions.tcl
source $block_dir/backend.tcl
source $block_dir/../lib/eco.tcl

open_top_corner_stage route $timing_corners

# Hold on the route's extraction
# Where the settings give a margin, the ends that miss it on the extracted wires get delay cells, and
# only their nets are routed again.
if {$route_hold_margin ne ""} {
  repair_routed_hold $route_hold_margin
}

# Fill
# Plain fillers only: decap cells put in after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement
check_top_rows_filled
check_supplies VDD VSS
check_macros [dict values $partition_orientations]

# Final layout
# The DEF is written before any extraction, which would drop the router's patches. The partitions
# are left empty in the top's GDS, and their own layouts are merged in after.
save_stage final
write_gds -tech $kit_dir/KLayout/asap7.lyt -cells $kit_cell_layouts -allow_empty "$kit_macro|xbar_.*" \
  $build_dir/final/${design}_own.gds

# Figures on extracted wires
read_top_constraints 1
extract_parasitics
write_spef $build_dir/final/$design.spef
read_spef $build_dir/final/$design.spef
report_top_corner_timing final $timing_corners
write_sdc $build_dir/final/$design.sdc
