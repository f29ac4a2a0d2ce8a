# Writes a broken copy of a placed DEF: CASE_FILE edits the design read from SOURCE_DEF, and the
# result goes to BROKEN_DEF.
source [file dirname [info script]]/../../flow/lib/kit.tcl

read_physical_views
read_def $::env(SOURCE_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $::env(CASE_FILE)
write_def $::env(BROKEN_DEF)
