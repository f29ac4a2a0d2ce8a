# Quadrant partition settings
source [file dirname [info script]]/../lib/floorplan.tcl

# Outline
# Synthesis gives 14,058 cells, 2,174 of them flops. By their LEF sizes that is 1,318 um2 of logic
# and 795 um2 of flops once they are SDFH, and the taps add 109 um2 (3,730 of them, mostly endcaps
# of the rows that the macros cut). With the six macros (16.72 x 84.0 um, 8,427 um2 together) that
# is 10,648 um2, so 46% asks for a core of 23,149 um2. The macro row sets the width: six macros, a
# 12 um channel between the pin edges of each pair, 2.16 um between the backs of two pairs and a
# 7.3 um strip on the east side for the load and step logic, 147.96 um (2,740 sites). The height is
# then 23,149 / 147.96 = 156.5 um, or 579 rows of 0.27 um.
set core_width 147.96
set core_height 156.33
set core_margin 1.08
set target_utilization 46
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Macros
# One row along the south edge (R0 view), index 0 at the west. Each pair stands MY | R0, so that its
# pin edges face a shared 12 um channel, where the shadow registers sit. The halo keeps rows 1.08 um
# off every macro edge, which leaves the pin columns on M4 free and takes the 2.16 um gaps between
# pairs out of the rows.
set macro_master fakeram_256x128
set macro_halo 1.08
set macro_orientations {R0 MY}
set macro_channel 12.0
set macro_row {
  {0 MY 0.0}
  {1 R0 12.0}
  {2 MY 2.16}
  {3 R0 12.0}
  {4 MY 2.16}
  {5 R0 12.0}
}
set macro_row_y 0.0
set macro_pairs {{0 1} {2 3} {4 5}}

# Layers
set min_routing_layer M2
set max_routing_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M6

# Pins by edge, in die coordinates (um)
# Each group is {edge from to ports run}: the ports spread over the stretch in runs of a few pins,
# in the order given (west to east, or south to north). Clusters leave on the north edge, local
# cluster 0 at the west, each cluster's source and destination bits in turn. Everything else faces
# the global on the east edge: the bus beside the logic band, and the step, load, reset, scan and
# clock pins beside the macro row, where the step address and the load word are used.
set pin_groups {}
set cluster_slot [expr {($die_width - 4.0) / 8}]
for {set cluster 0} {$cluster < 8} {incr cluster} {
  set from [expr {2.0 + $cluster * $cluster_slot}]
  set low [expr {8 * $cluster}]
  lappend pin_groups [list top $from [expr {$from + $cluster_slot}] \
    [interleave [bus_bits cluster_src $low [expr {$low + 7}]] [bus_bits cluster_dst $low [expr {$low + 7}]]] 2]
}
lappend pin_groups [list right 90.0 [expr {$die_height - 2.0}] \
  [concat [bus_bits bcast_in 0 63] [bus_bits up_out 0 31]] 4]
lappend pin_groups [list right 4.0 86.0 [concat \
  [bus_bits scan_out 0 9] [bus_bits scan_in 0 9] scan_en \
  [bus_bits load_data 0 31] [bus_bits load_step 0 7] [bus_bits load_macro 0 2] [bus_bits load_beat 0 1] load_valid \
  [bus_bits step_addr 0 7] step_restart step_run rst_step_n clk_step] 4]

# Taps
# The kit asks for a tap within 30 um of every cell along both wells; 25 um steps leave margin.
set tap_distance 25

# Scan
# The scan ports are on the east edge, so each chain turns back toward it.
set scan_chains 10
set scan_max_length 300
set scan_edge right
# A chain must not end on the first flop of a sync_cell; this partition has none.
set sync_first_stages {*_sync.first*}

# Port buffers: the contract's driver, an LVT BUFx2
set port_buffer BUFx2_ASAP7_75t_L

# Placement
# A lower target density spreads the logic further from the macro channels for more wire and no
# less congestion.
set place_density 0.60

# Setup repair
# Options of every setup repair from placement to global route.
set setup_repair_options {}

# Clock tree
# LVT buffers, the largest at the root. The platform prices clock wires at 51 ohm/um, where M5,
# on which the trunks run with M4 and M6, has 19.
set timing_corners {slow fast}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_routing_layers M4-M6
set clock_slew 50
set clock_skew 30

# Macro clocks
# Each macro's clock gate gets a buffer beside the macro's clock pin and is hung on the register tree
# where the pin leads the registers' mean arrival by 60 ps at the slow corner. The macro's read has
# several hundred ps to spare, while its 50 ps hold would otherwise take a chain of hold buffers on
# each of its 138 inputs.
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_branch_buffer BUFx16f_ASAP7_75t_L
set macro_clock_lead 60
set macro_clock_reach 80

# Hold
# The macro asks 50 ps of hold at every corner, from a typical view alone. Its inputs get 20 ps more
# than the other ends, as uncertainty at its clock pin on top of the layout constraints' 10 ps.
set hold_uncertainty 10
set hold_margin 5
set macro_hold_margin 20

# Routing
# Global routing keeps a quarter of every layer's tracks in hand for detailed routing, as the kit's
# own flow does.
set routing_adjustment 0.25
set route_threads 8

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Speed grade
# A grade other than release 1.0's reads its own settings last: make passes them as GRADE_SETTINGS.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}
