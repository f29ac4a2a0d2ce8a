# 1.2 GHz grade, run mode: the partition steps through its schedule at 833 ps

set step_period 833
set here [file dirname [info script]]
source [file join [file dirname $here] clocks.sdc]
source [file join [file dirname $here] drivers.sdc]

# Mode select
# scan_en is low outside shift, so scan flops take their D inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here limits.sdc]
