# Layout settings of the 1.2 GHz grade, read after setup.tcl
# The grade starts from release 1.0's settings; what it changes stands here, with the run that showed why.

# Hold repair
# At 833 ps the global-route repair hangs delay cells on the macro read data ahead of the shadow registers
# of g_shadow[2], up to 200 ps of transition against 75 (first layout of the grade). The nets are
# rebuffered after every hold repair.
set repair_slew_after_hold 1

# Power grid
# At 833 ps the global draws 41.1 mW on the workload, and release 1.0's grid dropped 1.09% on VDD and 1.18%
# on VSS against the 1% share. The drop gathers in the channel between the pin edges of macros 4 and 5,
# where the shadow registers of two macros sit (8.3 mV, against at most 3 mV elsewhere in the logic band).
# M5 and M6 straps at half the pitch halve the way from any rail to a strap and to a supply pin.
set rail_strap_pitch 2.7
set pin_strap_pitch 5.4

# Setup repair
# The placement's setup repair took the port buffers of up_in[0] and up_in[9] out, which sign-off's
# electrical check refuses (first whole run of the grade's global). No setup repair takes a buffer out.
set setup_repair_options {-skip_buffer_removal}

# Hold
# The first whole run of the grade's global found +2.8 ps of hold at FF, where the flow had +7.6 ps at
# global route and +3.4 ps once extracted. Hold is repaired with 8 ps in hand instead of 5.
set hold_margin 8
