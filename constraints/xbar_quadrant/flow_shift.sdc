# Layout, shift mode: scan chains and scan_en at the shift clock of 100 MHz

# scan_en is free, as in sign-off's shift mode: its change from shift to capture is timed with its port budget
# into every scan flop, the clock gates' test enables and the macros' write gates, so the layout builds and
# repairs its buffer tree at this clock. The layout reads this mode beside the run mode of flow.sdc.
set step_period 10000
set here [file dirname [info script]]
source [file join $here clocks.sdc]
source [file join $here drivers.sdc]
source [file join $here ports.sdc]
source [file join $here targets.sdc]
