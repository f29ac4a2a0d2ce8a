# Load mode: the loader writes schedule words while the exchange is halted

set step_period 1000
set control_period 2000
set here [file dirname [info script]]
source [file join $here clocks.sdc]
source [file join $here drivers.sdc]

# Mode select
# load_mode is high in load mode, which holds the sequencer halted and lets schedule writes through.
set_case_analysis 1 [get_ports load_mode]
# scan_en is low outside shift, so scan flops take their D inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
