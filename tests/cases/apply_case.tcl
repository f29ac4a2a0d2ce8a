# Writes a broken copy of a placed DEF: CASE_FILE edits the design read from SOURCE_DEF, and the
# result goes to BROKEN_DEF.
source [file dirname [info script]]/../../flow/lib/kit.tcl

# A derivative's settings name its own macro; the level's setup.tcl reads them last, as in the layout.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source [file dirname $::env(GRADE_SETTINGS)]/setup.tcl
}

read_physical_views
read_def $::env(SOURCE_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $::env(CASE_FILE)
write_def $::env(BROKEN_DEF)
