# Quadrant fill, final database, netlist, DEF, GDS, SPEF and figures on extracted wires
set block_dir [file dirname [info script]]
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/../lib/backend.tcl
source $block_dir/setup.tcl

open_corner_stage route $timing_corners

# Fill
# Plain fillers only: decap cells put in after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement
check_filled_rows
check_supplies VDD VSS

# Final layout
# The DEF is written before any extraction, which would drop the router's patches.
save_stage final
write_gds -tech $kit_dir/KLayout/asap7.lyt -cells $kit_cell_layouts -allow_empty $kit_macro \
  $build_dir/final/$design.gds

# Figures on extracted wires
read_stage_constraints 1
report_final_timing final $timing_corners
