# 1.2 GHz grade, timing views for the top: the flow's run-mode constraints without input drivers

# A driving cell on clk_step would be counted into every arc of the views.
set step_period 833
set here [file dirname [info script]]
source [file join [file dirname $here] clocks.sdc]
source [file join $here ports.sdc]
