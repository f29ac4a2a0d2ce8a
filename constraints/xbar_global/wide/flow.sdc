# Wide-macro derivative, synthesis and layout, run mode: the run-mode clock with scan_en low

# The port budgets and repair targets are release 1.0's: the pins, their positions and the top around them
# do not change. The layout times shift as a mode of its own (flow_shift.sdc) in the same sessions.
set step_period 1000
set here [file dirname [info script]]
set release [file dirname $here]
source [file join $here clocks.sdc]
source [file join $release drivers.sdc]

# Mode select
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $release targets.sdc]
