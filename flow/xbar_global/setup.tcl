# Global partition settings
source [file dirname [info script]]/../lib/floorplan.tcl

# Outline
# Synthesis gives 15,964 cells, 2,334 of them flops. By their LEF sizes that is 1,571 um2 of logic
# and 851 um2 of flops once they are SDFH, and the taps add 127 um2 (4,344 of them, mostly endcaps
# of the rows that the macros cut). With the six macros (8,427 um2) that is 10,975 um2, so 44% asks
# for a core of 24,944 um2. The macro rows set the width: three macros, a 12 um channel between the
# pin edges of the pair, 2.16 um behind it and a channel of about 15.6 um for the third macro's
# pins, 79.974 um (1,481 sites) in all. The height is then 24,944 / 79.974 = 311.9 um, or 1,155
# rows of 0.27 um, which leaves a band of 140 um between the macro rows.
set core_width 79.974
set core_height 311.85
set core_margin 1.08
set target_utilization 44
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Macros
# Three at each end, leaving the middle of the height to the logic, where the four buses arrive.
# Macros 0 to 2 stand along the north edge, 3 to 5 along the south edge. Each end has one pair
# (MY | R0) sharing a 12 um channel, and a third macro whose pins face a channel of its own: at the
# east side in the north row and at the west side in the south row, so that the two ends balance.
set macro_master fakeram_256x128
set macro_halo 1.08
set macro_orientations {R0 MY}
set macro_channel 12.0
set macro_rows [list \
  [list [expr {$core_height - 84.0}] {{0 MY 0.0} {1 R0 12.0} {2 MY 2.16}}] \
  [list 0.0 {{3 R0 15.6} {4 MY 2.16} {5 R0 12.0}}]]
set macro_pairs {{0 1} {4 5}}

# Layers
set min_routing_layer M2
set max_routing_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M6

# Pins by edge, in die coordinates (um)
# Each group is {edge from to ports run}, spread over the stretch in runs of a few pins, south to
# north or west to east. The buses enter beside the logic band, each quadrant's up bus on its own
# side and at its own end: u_quadrant0 and u_quadrant2 on the west edge, u_quadrant1 and
# u_quadrant3 on the east. Each side's broadcast copy leaves in the middle of its edge. The tile
# network comes in through the west channel, and the step and load bus from the sequencer and
# loader in the east channel. The clock and scan pins are on the north edge, under the top's own
# clock and scan ports.
set band_bottom 88.0
set band_top [expr {$die_height - 88.0}]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set pin_groups [list \
  [list left $band_bottom [expr {$band_bottom + 24.0}] [bus_bits up_in 64 95] 4] \
  [list left [expr {$band_bottom + 24.0}] [expr {$band_middle - 2.0}] \
    [interleave [bus_bits tile_src 0 31] [bus_bits tile_dst 0 31]] 4] \
  [list left [expr {$band_middle + 2.0}] [expr {$band_top - 24.0}] [bus_bits bcast_west 0 63] 4] \
  [list left [expr {$band_top - 24.0}] $band_top [bus_bits up_in 0 31] 4] \
  [list right $band_bottom [expr {$band_bottom + 24.0}] [bus_bits up_in 96 127] 4] \
  [list right [expr {$band_bottom + 24.0}] [expr {$band_middle - 2.0}] [concat \
    [bus_bits load_data 0 31] [bus_bits load_step 0 7] [bus_bits load_macro 0 2] [bus_bits load_beat 0 1] load_valid \
    [bus_bits step_addr 0 7] step_restart step_run rst_step_n] 4] \
  [list right [expr {$band_middle + 2.0}] [expr {$band_top - 24.0}] [bus_bits bcast_east 0 63] 4] \
  [list right [expr {$band_top - 24.0}] $band_top [bus_bits up_in 32 63] 4] \
  [list top 20.0 [expr {$die_width - 20.0}] \
    [concat [bus_bits scan_in 0 9] scan_en clk_step [bus_bits scan_out 0 9]] 2]]

# Power grid
# M5 straps every 5.4 um put every rail within 2.7 um of a strap and three pairs over each macro,
# 16.72 um wide. M6 crosses them every 10.8 um.
set rail_strap_pitch 5.4
set pin_strap_pitch 10.8

# Taps
# The kit asks for a tap within 30 um of every cell along both wells; 25 um steps leave margin.
set tap_distance 25

# Scan
# The scan ports are on the north edge, so each chain runs south and turns back toward it.
set scan_chains 10
set scan_max_length 300
set scan_edge top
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

# Power recovery at global route: the share of paths with slack that may give it up, and the setup
# slack (ps) that they keep (in the settings of a level that needs it)
set recover_power ""
set recover_power_margin 0

# Rounds of transition and hold repair on the routed wires (in the settings of a level that needs them)
set route_repair_rounds 0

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
