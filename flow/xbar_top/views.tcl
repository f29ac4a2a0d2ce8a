# Views of the exchange for the chip: abstract and one corner's timing model, from the final layout
set block_dir [file dirname [info script]]
source $block_dir/../lib/stage.tcl
source $block_dir/setup.tcl

set corner $::env(CORNER)
if {![dict exists $kit_corner_codes $corner]} {
  error "views: no corner $corner"
}

# The A0 views come from the final layout, and B0's from the ECO's (VIEW_STAGE b0), each with the
# partitions' views of the same revision.
set stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
set views [expr {$stage eq "final" ? "views" : "$stage/views"}]
read_db $build_dir/$stage/$design.odb

# Libraries of this corner only, the partitions' views of the same corner among them
# With several corners loaded, the fast model would take the slow clock-to-output.
read_corner_libraries $corner
foreach level $partition_levels {
  read_liberty $views_root/$level/$views/${level}_$corner.lib
}

# Extracted wires of the top, and the view constraints on the built tree
read_spef $build_dir/$stage/$design.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set dir $build_dir/$views
file mkdir $dir
write_timing_model -library_name ${design}_$corner -cell_name $design $dir/${design}_$corner.lib
report_checks -path_delay max -group_path_count 5 -digits 1 > $dir/${design}_$corner.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/${design}_$corner.hold_paths.rpt

# Abstract, once
# Every layer that the exchange uses is closed over its whole outline, so the chip routes over it on M8
# and above. The pins stay open on the edge, and the M7 straps are its supply pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
}
