# Layout settings of the wide-macro derivative, read after setup.tcl
# The derivative keeps release 1.0's outline, pins, layers and grid; what it changes stands here.

# Schedule macro
set kit_macro fakeram7_256x256
set macro_master fakeram7_256x256

# Macros
# Three macros of 33.25 x 84.0 um in the south row: a mirrored pair (MY | R0) whose pin edges face a
# 20 um channel, then the third (MY) with its pins toward the east edge, where the load and step pins
# are. The row leaves that macro 25.99 um up to the core edge, its channel and the load logic together.
# The wider channels carry twice the pins of release 1.0's and the 512 shadow registers of the pair.
set macro_channel 14.0
set macro_row {
  {0 MY 0.0}
  {1 R0 20.0}
  {2 MY 2.16}
}
set macro_pairs {{0 1}}
set floorplan_targets {utilization 46 macros 3}
set largest_channel 20.0

# Repair
# The derivative is built to the revised fast-corner guidance from its first layout (10 ps of hold
# uncertainty, 75 ps of data transition), the 1.2 GHz grade's; it takes the grade's repair settings with
# it: nets are rebuffered after each hold repair, hold is repaired with 8 ps in hand, and no setup repair
# takes a port buffer out (sign-off's electrical check wants one of its own at every port).
set repair_slew_after_hold 1
set hold_margin 8
set setup_repair_options {-skip_buffer_removal}
