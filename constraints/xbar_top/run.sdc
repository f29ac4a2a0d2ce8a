# Run mode: the sequencer steps through the schedule

set step_period 1000
set control_period 2000
set here [file dirname [info script]]
source [file join $here clocks.sdc]
source [file join $here drivers.sdc]

# Mode select
# load_mode gets no case analysis. It can rise while the exchange runs, and the sequencer's run register takes
# it in that cycle, so its path is timed at clk_step with its budget, as step_run's is.
# scan_en is low outside shift, so scan flops take their D inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
