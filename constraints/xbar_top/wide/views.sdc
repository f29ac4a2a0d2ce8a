# Wide-macro derivative, timing views for the chip: the flow's constraints without input drivers

# Release 1.0's constraints of this mode, which the top keeps with its ports, budgets and clocks, and the
# derivative's limits after them.
set wide_dir [file dirname [info script]]
source [file join [file dirname $wide_dir] views.sdc]
source [file join $wide_dir limits.sdc]
