# 1.2 GHz grade, load mode: the loader writes schedule words while the exchange is halted

set step_period 833
set control_period 1666
set here [file dirname [info script]]
source [file join [file dirname $here] clocks.sdc]
source [file join [file dirname $here] drivers.sdc]

# Mode select
# load_mode is high in load mode, which holds the sequencer halted and lets schedule writes through.
set_case_analysis 1 [get_ports load_mode]
# scan_en is low outside shift, so scan flops take their D inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here limits.sdc]
