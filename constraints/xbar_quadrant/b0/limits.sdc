# Revision B0: the revised fast-corner guidance, read after a mode's constraints

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 75 [current_design]
