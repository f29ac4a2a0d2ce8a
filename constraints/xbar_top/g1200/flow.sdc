# 1.2 GHz grade, synthesis and layout, run mode: run-mode clocks with load_mode free and scan_en low

# load_mode gets no case analysis here, so that one set of constraints covers run and load paths alike. The
# layout times shift as a mode of its own (flow_shift.sdc), with scan_en free at the shift clock.
set step_period 833
set control_period 1666
set here [file dirname [info script]]
source [file join [file dirname $here] clocks.sdc]
source [file join [file dirname $here] drivers.sdc]

# Mode select
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here limits.sdc]
source [file join $here targets.sdc]
