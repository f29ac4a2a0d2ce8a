# Wide-macro derivative, layout, shift mode: scan chains and scan_en at the shift clock of 100 MHz on both clocks

# Release 1.0's constraints of this mode, whose repair targets (10 ps of hold uncertainty, 70 ps of transition)
# already sit inside the derivative's limits, which sign-off reads from limits.sdc.
source [file join [file dirname [file dirname [info script]]] flow_shift.sdc]
