# Revision B0: the revised fast-corner guidance, read after a mode's constraints

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 75 [current_design]

# Skew between the two clock pins, on top of B0's hold uncertainty
set_clock_uncertainty -hold [expr {10 + $clock_pin_skew}] -from [get_clocks clk_ctrl] -to [get_clocks clk_step]
set_clock_uncertainty -hold [expr {10 + $clock_pin_skew}] -from [get_clocks clk_step] -to [get_clocks clk_ctrl]
