# 1.2 GHz grade: the revised fast-corner guidance from the first layout, read after a mode's clocks

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 75 [current_design]
