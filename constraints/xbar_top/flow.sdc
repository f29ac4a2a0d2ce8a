# Synthesis and layout: run-mode clocks with both mode inputs free

# load_mode and scan_en get no case analysis here, so that one set of constraints covers run, load and shift
# paths alike. Shift paths then get hold repair, and the clock gates' test enables are timed.
set step_period 1000
set control_period 2000
set here [file dirname [info script]]
source [file join $here clocks.sdc]
source [file join $here drivers.sdc]
source [file join $here ports.sdc]

# Repair targets of the layout
# Revision A0 is built to the B0 ECO's limits with a margin, so that the ECO can meet them within its change
# budget with the floorplan and clock trees frozen (specification, Revisions): 10 ps of hold uncertainty,
# against A0's 6, and 70 ps of data transition, against A0's 100 and B0's 75. Sign-off judges A0 by
# clocks.sdc alone, in the mode constraints.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 70 [current_design]
set_clock_uncertainty -hold [expr {10 + $clock_pin_skew}] -from [get_clocks clk_ctrl] -to [get_clocks clk_step]
set_clock_uncertainty -hold [expr {10 + $clock_pin_skew}] -from [get_clocks clk_step] -to [get_clocks clk_ctrl]
