# 1.2 GHz grade, layout, shift mode: scan chains and scan_en at the shift clock of 100 MHz

# scan_en is free, as in sign-off's shift mode, so the layout builds and repairs its buffer tree at this clock.
set step_period 10000
set here [file dirname [info script]]
source [file join [file dirname $here] clocks.sdc]
source [file join [file dirname $here] drivers.sdc]
source [file join $here ports.sdc]
source [file join $here limits.sdc]
source [file join $here targets.sdc]
