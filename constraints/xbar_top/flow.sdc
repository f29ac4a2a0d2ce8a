# Synthesis and layout: run-mode clocks with both mode inputs free

# load_mode and scan_en get no case analysis here, so that one set of constraints covers run, load and shift
# paths alike. Shift paths then get hold repair, and the clock gates' test enables are timed.
set step_period 1000
set control_period 2000
set here [file dirname [info script]]
source [file join $here clocks.sdc]
source [file join $here drivers.sdc]
source [file join $here ports.sdc]
