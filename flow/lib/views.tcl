# Partition views for the top: abstract and one corner's timing model
source [file dirname [info script]]/stage.tcl

set corner $::env(CORNER)
set kit_corners {slow SS typical TT fast FF}
if {![dict exists $kit_corners $corner]} {
  error "views: no corner $corner"
}

read_physical_views
read_db $build_dir/place/$design.odb

# Libraries of this corner only
# With several corners loaded, the fast model would take the slow clock-to-output and hide hold
# misses at the top. The macro has a typical view alone, which the constraints derate.
set lib_dir $kit_dir/lib/NLDM
set code [dict get $kit_corners $corner]
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
}
read_liberty $lib_dir/$kit_macro.lib

# The view constraints leave out the input drivers, which would count into every arc.
read_constraints $::env(SDC_FILE)
set_wire_values
estimate_parasitics -placement

set dir $build_dir/views
file mkdir $dir
write_timing_model -library_name ${design}_$corner -cell_name $design $dir/${design}_$corner.lib
report_checks -path_delay max -group_path_count 5 -digits 1 > $dir/${design}_$corner.paths.rpt

# Abstract and database, once
# Every layer that the partition uses is closed over its whole outline, so the top routes over it on
# M7 alone. The pins stay open on the edge, and the M6 straps are its supply pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
  save_stage views
}
