# Layout settings of the 1.2 GHz grade, read after setup.tcl
# The grade starts from release 1.0's settings; what it changes stands here, with the run that showed why.

# Hold repair
# At 833 ps the global-route repair hangs delay cells on the macro read data ahead of the shadow registers
# of g_shadow[2], up to 200 ps of transition against 75 (first layout of the grade). The nets are
# rebuffered after every hold repair.
set repair_slew_after_hold 1
