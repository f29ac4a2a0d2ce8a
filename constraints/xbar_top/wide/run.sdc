# Wide-macro derivative, run mode: the sequencer steps through the schedule

# Release 1.0's constraints of this mode, which the top keeps with its ports, budgets and clocks, and the
# derivative's limits after them.
set wide_dir [file dirname [info script]]
source [file join [file dirname $wide_dir] run.sdc]
source [file join $wide_dir limits.sdc]
