# Wide-macro derivative, synthesis and layout, run mode: run-mode clocks with load_mode free and scan_en low

# Release 1.0's constraints of this mode, whose repair targets (10 ps of hold uncertainty, 70 ps of transition)
# already sit inside the derivative's limits, which sign-off reads from limits.sdc.
source [file join [file dirname [file dirname [info script]]] flow.sdc]
