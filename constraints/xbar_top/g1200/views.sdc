# 1.2 GHz grade, timing views for the chip: the flow's constraints without input drivers

# A driving cell on the clock pins would be counted into every arc of the views.
set step_period 833
set control_period 1666
set here [file dirname [info script]]
source [file join [file dirname $here] clocks.sdc]
source [file join $here ports.sdc]
