# Partition views for the top: abstract, layout and one corner's timing model, from the final layout
source [file dirname [info script]]/stage.tcl

set corner $::env(CORNER)
if {![dict exists $kit_corner_codes $corner]} {
  error "views: no corner $corner"
}

# The A0 views come from the final layout, and B0's from the ECO's (VIEW_STAGE b0).
set stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
set views [expr {$stage eq "final" ? "views" : "$stage/views"}]

read_physical_views
read_db $build_dir/$stage/$design.odb

# Libraries of this corner only
# With several corners loaded, the fast model would take the slow clock-to-output and hide hold
# misses at the top. The macro has a typical view alone, which the constraints derate.
read_corner_libraries $corner

# Extracted wires of the final layout, and the view constraints on the built tree
# The view constraints leave out the input drivers, which would count into every arc.
read_spef $build_dir/$stage/$design.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set dir $build_dir/$views
file mkdir $dir
write_timing_model -library_name ${design}_$corner -cell_name $design $dir/${design}_$corner.lib
report_checks -path_delay max -group_path_count 5 -digits 1 > $dir/${design}_$corner.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/${design}_$corner.hold_paths.rpt

# Abstract, layout and database, once
# Every layer that the partition uses is closed over its whole outline, so the top routes over it on
# M7 alone. The pins stay open on the edge, and the M6 straps are its supply pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
  file copy -force $build_dir/$stage/$design.gds $dir/$design.gds
  save_stage $views
}
