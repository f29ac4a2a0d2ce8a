# Wide-macro derivative, timing views for the top: the flow's constraints without input drivers

# A driving cell on clk_step would be counted into every arc of the views.
set step_period 1000
set here [file dirname [info script]]
source [file join $here clocks.sdc]
source [file join $here ports.sdc]
