# Clocks, limits and derates of the exchange top

# Clocks
create_clock -name clk_step -period $step_period [get_ports clk_step]

# clk_ctrl is divided from clk_step outside the exchange, with rising edges aligned at our pins. Both clocks are
# declared on their ports from one time origin, so every path between them is timed.
create_clock -name clk_ctrl -period $control_period -waveform [list 0 [expr {$control_period / 2}]] [get_ports clk_ctrl]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 6 [all_clocks]

# Transition limits
set_max_transition 100 [current_design]
set_max_transition 60 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
