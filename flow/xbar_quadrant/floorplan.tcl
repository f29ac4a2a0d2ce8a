# Quadrant floorplan: outline, macros, taps, grid, pins and scan flops
set block_dir [file dirname [info script]]
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/scan.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/setup.tcl

read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC_FILE)
set_wire_values

# Outline
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Macros
place_macro_row $macro_master $macro_row $macro_row_y

# Taps
tapcell -distance $tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source $block_dir/pdn.tcl

# Pins
foreach group $pin_groups {
  spread_pins {*}$group
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Scan flops
swap_scan_flops scan_en
global_connect

check_macros $macro_orientations
check_supplies VDD VSS 0
report_design_area
save_stage floorplan
