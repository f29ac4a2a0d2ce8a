# Wide-macro derivative, layout, shift mode: scan chains and scan_en at the shift clock of 100 MHz

# scan_en is free, as in sign-off's shift mode, so the layout builds and repairs its buffer tree at this clock.
set step_period 10000
set here [file dirname [info script]]
set release [file dirname $here]
source [file join $here clocks.sdc]
source [file join $release drivers.sdc]
source [file join $here ports.sdc]
source [file join $release targets.sdc]
