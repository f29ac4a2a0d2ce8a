# Wide-macro derivative: the revised fast-corner guidance from its first layout, read after a mode's clocks

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 75 [current_design]

# Skew between the two clock pins, on top of the derivative's hold uncertainty
set_clock_uncertainty -hold [expr {10 + $clock_pin_skew}] -from [get_clocks clk_ctrl] -to [get_clocks clk_step]
set_clock_uncertainty -hold [expr {10 + $clock_pin_skew}] -from [get_clocks clk_step] -to [get_clocks clk_ctrl]
