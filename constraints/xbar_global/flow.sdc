# Synthesis and layout: the run-mode clock with scan_en free

# scan_en gets no case analysis here, so that one set of constraints covers run and shift paths alike. Shift
# paths then get hold repair, and the clock gates' test enables are timed.
set step_period 1000
set here [file dirname [info script]]
source [file join $here clocks.sdc]
source [file join $here drivers.sdc]
source [file join $here ports.sdc]
