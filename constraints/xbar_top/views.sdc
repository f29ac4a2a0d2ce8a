# Timing views for the chip: the flow's constraints without input drivers

# A driving cell on the clock pins would be counted into every arc of the views, so the chip would see each
# one slower than the block's own timing does.
set step_period 1000
set control_period 2000
set here [file dirname [info script]]
source [file join $here clocks.sdc]
source [file join $here ports.sdc]
