# Wide-macro derivative, run mode: the partition steps through its schedule

set step_period 1000
set here [file dirname [info script]]
set release [file dirname $here]
source [file join $here clocks.sdc]
source [file join $release drivers.sdc]

# Mode select
# scan_en is low outside shift, so scan flops take their D inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
