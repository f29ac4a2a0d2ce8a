# Wide-macro derivative, shift mode: scan chains at 100 MHz

set step_period 10000
set here [file dirname [info script]]
set release [file dirname $here]
source [file join $here clocks.sdc]
source [file join $release drivers.sdc]

# Mode select
# scan_en is free: its change between shift and capture is timed at this clock with its port budget, into
# every scan flop, clock gate test enable and macro write gate, and its transition is judged.

source [file join $here ports.sdc]
