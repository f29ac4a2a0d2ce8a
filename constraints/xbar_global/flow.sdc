# Synthesis and layout, run mode: the run-mode clock with scan_en low

# scan_en is low, as in every mode but shift. The layout times shift as a mode of its own (flow_shift.sdc),
# with scan_en free at the shift clock, in the same sessions.
set step_period 1000
set here [file dirname [info script]]
source [file join $here clocks.sdc]
source [file join $here drivers.sdc]

# Mode select
# scan_en is low outside shift, so scan flops take their D inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here targets.sdc]
