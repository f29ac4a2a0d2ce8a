# Wide-macro derivative: the revised fast-corner guidance from its first layout, read after the clocks

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 75 [current_design]
