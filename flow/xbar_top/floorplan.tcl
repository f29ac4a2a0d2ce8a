# Top floorplan: outline, partitions, rows, grid, pins, port buffers and scan flops
set block_dir [file dirname [info script]]
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/checks.tcl
source $block_dir/setup.tcl
source $block_dir/partitions.tcl
source $block_dir/chains.tcl

read_physical_views
read_partition_abstracts
read_timing_views
read_partition_timing
read_verilog $::env(NETLIST)
link_design $design
read_layout_modes
set_wire_values

# Outline
# The die is closed around the partitions' LEF sizes, a quadrant Qw x Qh and the global Gw x Gh,
# starting from the south-west corner:
#   u_quadrant2 in the south-west corner, inside a west strip of about 2.7 um and a south strip of
#     about 5 um
#   u_quadrant0 above it, with a channel of at most 10.8 um between the two
#   height H = top of u_quadrant0 plus a north strip as wide as the south one
#   width  W = 1.2 H
#   u_quadrant3 and u_quadrant1 mirror the west column inside an east strip as wide as the west one
#   u_global centred between the columns, with at most 12 um above it
# Each partition then moves to the nearest spot at which its pins meet the top's tracks, which recur
# every 0.432 um across and every 2.16 um up and down. That sets the channel between stacked
# quadrants to 9.72 um. With quadrants of 150.12 x 158.49 um and a global of 82.134 x 314.01 um
# the die comes to 403.056 x 335.88 um, with north and south strips of 4.59 um, east and west
# strips of 2.38 and 2.59 um, vertical channels of 7.72 and 7.99 um, and 10.8 um under the global,
# which is 2.97 um shorter than two stacked quadrants. A first outline of the nominal size fixes the
# grids, which start at the die's corner and do not move when the outline is made again at its
# final size.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}
lassign [master_size xbar_quadrant] quadrant_width quadrant_height
lassign [master_size xbar_global] global_width global_height
set site [[lindex [[ord::get_db] getLibs] 0] findSite $kit_site]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc make_outline {width height} {
  global kit_site kit_dir core_margin min_routing_layer max_routing_layer
  initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
  source $kit_dir/openRoad/make_tracks.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

set die_height [expr {2 * $north_south_strip + 2 * $quadrant_height + $quadrant_channel}]
make_outline [expr {round($aspect_ratio * $die_height / $site_width) * $site_width}] $die_height

# West column
set block [ord::get_db_block]
proc box_um {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
    [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
}
place_partition u_quadrant2 $edge_strip $north_south_strip [dict get $partition_orientations u_quadrant2] nearest nearest
lassign [box_um u_quadrant2] q2_x0 q2_y0 q2_x1 q2_y1
place_partition u_quadrant0 $q2_x0 [expr {$q2_y1 + $quadrant_channel}] [dict get $partition_orientations u_quadrant0] \
  nearest down
lassign [box_um u_quadrant0] q0_x0 q0_y0 q0_x1 q0_y1

# Final outline
set die_height [expr {$q0_y1 + $q2_y0}]
set die_width [expr {round($aspect_ratio * $die_height / $site_width) * $site_width}]
make_outline $die_width $die_height
puts [format "outline: die %.3f x %.3f um, ratio %.4f" $die_width $die_height [expr {$die_width / $die_height}]]

# East column and global
set east [expr {$die_width - $q2_x0 - $quadrant_width}]
place_partition u_quadrant3 $east $q2_y0 [dict get $partition_orientations u_quadrant3] nearest nearest
lassign [box_um u_quadrant3] q3_x0 q3_y0 q3_x1 q3_y1
place_partition u_quadrant1 $q3_x0 $q0_y0 [dict get $partition_orientations u_quadrant1] nearest nearest
lassign [box_um u_quadrant1] q1_x0 q1_y0 q1_x1 q1_y1
place_partition u_global [expr {($die_width - $global_width) / 2}] [expr {$die_height - $north_strip - $global_height}] \
  [dict get $partition_orientations u_global] nearest up
lassign [box_um u_global] g_x0 g_y0 g_x1 g_y1

# Channels and strips as placed, each within the plan's 12 um
set channels [dict create \
  west [expr {$g_x0 - max($q0_x1, $q2_x1)}] \
  east [expr {min($q1_x0, $q3_x0) - $g_x1}] \
  west_quadrants [expr {$q0_y0 - $q2_y1}] \
  east_quadrants [expr {$q1_y0 - $q3_y1}] \
  north_of_global [expr {$die_height - $g_y1}] \
  west_strip $q2_x0 east_strip [expr {$die_width - $q3_x1}] \
  south_strip $q2_y0 north_strip [expr {$die_height - $q0_y1}]]
dict for {name width} $channels {
  puts [format "channel %s: %.3f um" $name $width]
  if {$width > $largest_channel || $width <= 0} {
    error "channel $name is [format %.3f $width] um"
  }
}

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $row_min_width

# Power grid
source $block_dir/pdn.tcl

# Pins
# Clusters: every cluster port straight out from the quadrant pin it is wired to, so the reversed
# order of the mirrored quadrants (cluster 15 - k at local cluster k of u_quadrant1) comes out of
# their placement, and no wires cross in the edge strip.
foreach name {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3} {
  place_facing_pins [$block findInst $name] cluster_*
}

# Clock and scan ports of the global stand right above its pins on the north edge of the middle
# column.
set global [$block findInst u_global]
place_facing_pins $global scan_*
place_facing_pins $global clk_step
set global_pins [lsort -real [lmap entry [ports_facing $global scan_*] {lindex [pin_centre [lindex $entry 0]] 0}]]
set global_first [lindex $global_pins 0]
set global_last [lindex $global_pins end]

# Trace: bits 0-127 enter beside the mouth of the west vertical channel and 128-255 beside the east
# one, each group just inside the cluster pins of its quadrant. trace_out leaves on the south edge
# exactly below the trace_in bit of the same number, so the two stages lie on straight runs.
set cluster_x [lsort -real [lmap entry [concat [ports_facing [$block findInst u_quadrant0] cluster_*] \
  [ports_facing [$block findInst u_quadrant1] cluster_*]] {lindex [pin_centre [lindex $entry 0]] 0}]]
set west_trace_from [expr {[lindex $cluster_x [expr {[llength $cluster_x] / 2 - 1}]] + 1.0}]
set east_trace_to [expr {[lindex $cluster_x [expr {[llength $cluster_x] / 2}]] - 1.0}]
spread_on_layers top $west_trace_from [expr {$west_trace_from + $trace_stretch}] [bus_bits trace_in 0 127] $trace_layers
spread_on_layers top [expr {$east_trace_to - $trace_stretch}] $east_trace_to [bus_bits trace_in 128 255] $trace_layers
for {set bit 0} {$bit < 256} {incr bit} {
  place_pin -pin_name "trace_out\[$bit\]" -layer [pin_layer_name "trace_in\[$bit\]"] \
    -location [list [lindex [pin_centre "trace_in\[$bit\]"] 0] 0] -force_to_die_boundary
}

# Scan ports of the quadrants and the top's own chains, beside those of the global: the western
# quadrants' west of them and the eastern ones' and the top's east of them.
set west_scan {}
set east_scan {}
foreach quadrant {0 2} {
  lappend west_scan {*}[bus_bits scan_in [expr {10 * $quadrant}] [expr {10 * $quadrant + 9}]]
  lappend west_scan {*}[bus_bits scan_out [expr {10 * $quadrant}] [expr {10 * $quadrant + 9}]]
}
foreach quadrant {1 3} {
  lappend east_scan {*}[bus_bits scan_in [expr {10 * $quadrant}] [expr {10 * $quadrant + 9}]]
  lappend east_scan {*}[bus_bits scan_out [expr {10 * $quadrant}] [expr {10 * $quadrant + 9}]]
}
lappend east_scan {*}[bus_bits scan_in 50 57] {*}[bus_bits scan_out 50 57]
spread_on_layers top [expr {$west_trace_from + $trace_stretch + 1.0}] [expr {$global_first - 1.0}] $west_scan $scan_layer
spread_on_layers top [expr {$global_last + 1.0}] [expr {$east_trace_to - $trace_stretch - 1.0}] $east_scan $scan_layer

# Tile network: the west mouth between the two western quadrants, in the order of the global's
# tile pins from south to north.
set tile_pins [lmap entry [ports_facing $global tile_*] {
  set box [[lindex $entry 1] getBBox]
  list [lindex $entry 0] [expr {[$box yMin] + [$box yMax]}]
}]
set tile_ports [lmap entry [lsort -integer -index 1 $tile_pins] {lindex $entry 0}]
spread_on_layers left [expr {$q2_y1 + 0.5}] [expr {$q0_y0 - 0.5}] $tile_ports $mouth_layers

# Register interface, step control, clk_ctrl and resets: the east mouth between the two eastern
# quadrants, with the write channel below the clock and resets and the read channel above.
set east_ports [concat \
  [bus_bits s_axi_awaddr 0 11] s_axi_awvalid s_axi_awready \
  [bus_bits s_axi_wdata 0 31] [bus_bits s_axi_wstrb 0 3] s_axi_wvalid s_axi_wready \
  [bus_bits s_axi_bresp 0 1] s_axi_bvalid s_axi_bready \
  step_run step_restart load_mode rst_step_n clk_ctrl rst_ctrl_n [bus_bits step_index 0 7] \
  [bus_bits s_axi_araddr 0 11] s_axi_arvalid s_axi_arready \
  [bus_bits s_axi_rdata 0 31] [bus_bits s_axi_rresp 0 1] s_axi_rvalid s_axi_rready]
spread_on_layers right [expr {$q3_y1 + 0.5}] [expr {$q1_y0 - 0.5}] $east_ports $mouth_layers

# Every port has its pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports have no pin, first [lindex $unplaced 0]"
}

# Scan flops, then port buffers, which then also drive every SE pin from the scan_en buffer
# The ports are buffered in the shift mode, where scan_en is free: the run mode holds it low, and a
# port under case analysis would get no buffer.
swap_top_scan_flops scan_en $sync_flops
set_mode shift
buffer_ports -buffer_cell $port_buffer
set_mode run

# The port buffers and the nets between them and the pins are kept as they are. Repair would
# otherwise replace a buffer by a chain of its own or hang other loads on a port's net. The ports
# of the top's own chains get theirs when the chains are stitched.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set terms [$net getITerms]
  if {[llength $terms] != 1 || ![string match BUF* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  set_dont_touch [get_cells [[[lindex $terms 0] getInst] getName]]
}

global_connect

check_port_buffers $clock_ports
check_macros [dict values $partition_orientations]
check_supplies VDD VSS 0
report_design_area
save_stage floorplan
