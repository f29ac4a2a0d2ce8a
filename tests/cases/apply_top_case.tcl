# Writes a broken copy of the placed top's DEF: CASE_FILE edits the design read from SOURCE_DEF, and
# the result goes to BROKEN_DEF.
set flow_dir [file dirname [info script]]/../../flow
source $flow_dir/lib/kit.tcl
source $flow_dir/xbar_top/setup.tcl
source $flow_dir/xbar_top/partitions.tcl

read_physical_views
read_partition_abstracts
read_def $::env(SOURCE_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $::env(CASE_FILE)
write_def $::env(BROKEN_DEF)
