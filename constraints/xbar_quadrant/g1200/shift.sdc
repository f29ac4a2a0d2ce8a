# 1.2 GHz grade, shift mode: scan chains at 100 MHz, as in the 1.0 GHz grade

set step_period 10000
set here [file dirname [info script]]
source [file join [file dirname $here] clocks.sdc]
source [file join [file dirname $here] drivers.sdc]

# Mode select
# scan_en is free: its change between shift and capture is timed at this clock with its port budget, into
# every scan flop, clock gate test enable and macro write gate, and its transition is judged.

source [file join $here ports.sdc]
source [file join $here limits.sdc]
