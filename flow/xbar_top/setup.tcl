# Exchange top settings
source [file dirname [info script]]/../lib/floorplan.tcl

# Partitions
# Each level's abstract and slow timing view come from its own placed database.
set partition_levels {xbar_quadrant xbar_global}
set views_root [file dirname $::env(BUILD_DIR)]
set partition_orientations {
  u_quadrant0 R0
  u_quadrant1 MY
  u_quadrant2 MX
  u_quadrant3 R180
  u_global R0
}

# Outline
# The die is derived from the partitions' LEF sizes in floorplan.tcl. These are the margins it is
# built from: a strip of top rows along every die edge for the port buffers, the channel between two
# stacked quadrants where the tile network and the register interface come in, and the strip above
# the global, where the control signals cross from east to west beside the clock and scan pins.
# The north and south strips set the die's height, and with it the width at 1.2:1, which goes to
# the two vertical channels. At 2.7 um the channels came to 5.1 and 5.4 um, and global routing found
# 2.8% of the die over what detailed routing can fill, all of it in those channels, which carry the
# buses to the global, their RETIME registers and the trace bus. At 5.0 um they come to about 8 um.
set aspect_ratio 1.2
set edge_strip 2.7
set north_south_strip 5.0
set quadrant_channel 10.8
set north_strip 12.0
set largest_channel 12.0
set core_margin 0.54

# Rows
# The halo keeps top cells off the partition edges, so the pins there stay open to the router. A
# row piece under 2.16 um is dropped: that leaves no rows in the east and west strips beside the
# quadrants, which carry no port and would be rows that no strap reaches.
set partition_halo 0.54
set row_min_width 2.16

# Layers
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M7

# Pins
# The pins of the two mouths and the two trace groups alternate between two layers, so that a group
# of over 100 fits a 10 um mouth at two or three tracks a pin. Each trace group spreads over 12.5 um.
set mouth_layers {M4 M6}
set trace_layers {M5 M3}
set trace_stretch 12.5
set scan_layer M5

# Taps
# The kit asks for a tap within 30 um of every cell along both wells; 25 um steps leave margin.
set tap_distance 25

# Port buffers
# Every port that switches gets its own buffer in the strip beside its pin. The contract's driver,
# an LVT BUFx2, keeps the buffers out of SLVT.
set port_buffer BUFx2_ASAP7_75t_L
set clock_ports {clk_step clk_ctrl}

# Trace stages: each register and the port whose pin it is fixed beside
set trace_stages {u_trace_pipe.trace_mid* trace_in u_trace_pipe.trace_out* trace_out}

# Scan
# The top's own flops form 8 chains on scan_in and scan_out 50 to 57: 7 for clk_step and the last
# for clk_ctrl. The scan ports are on the north edge, so each chain turns back toward it. The
# synchronizer flops stay plain flops and off the chains.
set scan_chains {clk_step {50 51 52 53 54 55 56} clk_ctrl {57}}
set scan_max_length 300
set scan_edge top
set sync_flops {u_rst_step_sync.* u_rst_ctrl_sync.* u_rst_ctrl_ports.*}

# Placement
# The partitions' setting. The top's cells, taps and port buffers fill about a fifth of the rows in
# its strips and channels, so the target binds only where the channels are narrowest.
set place_density 0.60

# Clock tree
# LVT buffers as in the partitions, the largest at the root. Each partition's clock pin is a sink
# whose insertion delay comes from the max_clock_tree_path arcs of its timing views, so the tree
# reaches the partition pins early by that much and the top's registers late, level with the
# partitions' own registers.
set timing_corners {slow fast}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_routing_layers M4-M6
set clock_slew 50
set clock_skew 30

# The control tree is delayed at its root to meet the step tree, by a chain of at most this many
# buffers.
set clock_align_buffer BUFx4_ASAP7_75t_L
set clock_align_limit 40

# Hold
set hold_margin 5
# No hold repair after routing unless a margin is given here.
set route_hold_margin ""

# Routing
# Global routing keeps a quarter of every layer's tracks in hand for detailed routing, as the kit's
# own flow and the partitions do.
set routing_adjustment 0.25
set route_threads 8

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Speed grade
# A grade other than release 1.0's reads its own settings last: make passes them as GRADE_SETTINGS.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}
