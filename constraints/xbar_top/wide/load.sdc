# Wide-macro derivative, load mode: the loader writes schedule words while the exchange is halted

# Release 1.0's constraints of this mode, which the top keeps with its ports, budgets and clocks, and the
# derivative's limits after them.
set wide_dir [file dirname [info script]]
source [file join [file dirname $wide_dir] load.sdc]
source [file join $wide_dir limits.sdc]
