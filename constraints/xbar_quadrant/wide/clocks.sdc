# Wide-macro derivative: clock, limits and derates of the quadrant partition

# As release 1.0's, with the derate on the wide schedule macro, whose library is the one loaded here, and the
# derivative's limits (limits.sdc) read after it.
create_clock -name clk_step -period $step_period [get_ports clk_step]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 6 [all_clocks]

# Transition limits
set_max_transition 100 [current_design]
set_max_transition 60 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The schedule macro has a typical view only, which serves every corner, so its delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

source [file join [file dirname [info script]] limits.sdc]
