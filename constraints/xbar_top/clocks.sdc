# Clocks, limits and derates of the exchange top

# Clocks
create_clock -name clk_step -period $step_period [get_ports clk_step]

# clk_ctrl is divided from clk_step outside the exchange, with rising edges aligned at our pins. Both clocks are
# declared on their ports from one time origin, so every path between them is timed.
create_clock -name clk_ctrl -period $control_period -waveform [list 0 [expr {$control_period / 2}]] [get_ports clk_ctrl]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 6 [all_clocks]

# Skew between the two clock pins
# The chip may deliver the two clocks' rising edges up to 25 ps apart at our pins, either way (interface
# specification, Clocks). Both clocks start at time 0 here, so that skew counts as uncertainty on every path
# between them, in both directions: 30 + 25 ps for setup and 6 + 25 ps for hold.
set clock_pin_skew 25
set_clock_uncertainty -setup [expr {30 + $clock_pin_skew}] -from [get_clocks clk_ctrl] -to [get_clocks clk_step]
set_clock_uncertainty -setup [expr {30 + $clock_pin_skew}] -from [get_clocks clk_step] -to [get_clocks clk_ctrl]
set_clock_uncertainty -hold [expr {6 + $clock_pin_skew}] -from [get_clocks clk_ctrl] -to [get_clocks clk_step]
set_clock_uncertainty -hold [expr {6 + $clock_pin_skew}] -from [get_clocks clk_step] -to [get_clocks clk_ctrl]

# Transition limits
set_max_transition 100 [current_design]
set_max_transition 60 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
