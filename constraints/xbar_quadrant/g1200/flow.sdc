# 1.2 GHz grade, synthesis and layout, run mode: the run-mode clock with scan_en low

# The layout times shift as a mode of its own (flow_shift.sdc), with scan_en free at the shift clock, in the
# same sessions.
set step_period 833
set here [file dirname [info script]]
source [file join [file dirname $here] clocks.sdc]
source [file join [file dirname $here] drivers.sdc]

# Mode select
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here limits.sdc]
source [file join $here targets.sdc]
