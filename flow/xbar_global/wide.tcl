# Layout settings of the wide-macro derivative, read after setup.tcl
# The derivative keeps release 1.0's outline, pins and layers; what it changes stands here.

# Schedule macro
set kit_macro fakeram7_256x256
set macro_master fakeram7_256x256

# Macros
# A pair at the north end, whose pin edges face the 12 um channel, and the third macro (MY) at the south
# end, with its pins toward the 46.7 um of logic east of it. The pair's west macro is turned R180, so its
# read pins (the lowest 37 um of an upright macro) lie at the top of the channel while the east macro's
# lie at the bottom. With MY | R0 both read bands met in the lowest 37 um of the channel, where global
# route found 660 gcell edges over capacity against 358 (floorplan trials of the derivative). The
# turned macro sits 1.08 um higher, at the nearest row that puts its pins on the M4 tracks.
set macro_channel 12.0
set macro_orientations {R0 MY R180}
set macro_rows [list \
  [list [expr {$core_height - 84.0}] {{0 R180 0.0} {1 R0 12.0}}] \
  [list 0.0 {{2 MY 0.0}}]]
set macro_pairs {{0 1}}
set floorplan_targets {utilization 44 macros 3}

# Power grid
# The 1.2 GHz grade's grid: M5 straps every 2.7 um and M6 every 5.4 um. Release 1.0's grid dropped 0.93%
# of the 1% share in the channel of a pair, and the derivative's pair puts twice the shadow registers there.
set rail_strap_pitch 2.7
set pin_strap_pitch 5.4

# Repair
# The derivative is built to the revised fast-corner guidance from its first layout (10 ps of hold
# uncertainty, 75 ps of data transition), the 1.2 GHz grade's; it takes the grade's repair settings with
# it: nets are rebuffered after each hold repair, hold is repaired with 8 ps in hand, and no setup repair
# takes a port buffer out (sign-off's electrical check wants one of its own at every port).
set repair_slew_after_hold 1
set hold_margin 8
set setup_repair_options {-skip_buffer_removal}

# Transition after routing
# The first whole sign-off found 13 pins over the 75 ps limit at SS (worst 82.5 ps), all at the mouth of
# the pair's channel, where the routed nets detour; the flow's final figures showed them too. A second
# transition repair on the last global route's guides crowded that mouth further (706 gcell edges over
# capacity, 108 ps left). The nets are repaired on the routed wires instead, and only they are routed again.
# One round left one new buffer's net at 81.9 ps, so there are two.
set route_repair_rounds 2

# Power
# The first whole sign-off of the derivative's global drew 27.25 mW on the workload, over its goal of
# 27.0 mW. Every path with more than 40 ps of setup slack at global route gives the rest to power,
# before hold is repaired: on the same layout that took it to 26.46 mW (1,000 cells resized, 825 buffers
# taken out, 1% of the cell area).
set recover_power 100
set recover_power_margin 40
