# Shift mode: scan chains at 100 MHz on both clocks

set step_period 10000
set control_period 10000
set here [file dirname [info script]]
source [file join $here clocks.sdc]
source [file join $here drivers.sdc]

# Mode select
# scan_en is high while shifting, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join $here ports.sdc]
