# Flat timing of the exchange: every level's final netlist linked at the top, with its own parasitics

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set codes {slow SS typical TT fast FF}
if {![dict exists $codes $corner]} {
  error "flat timing: no corner $corner"
}

# Libraries of the corner
# The schedule macro has a typical view alone, which serves every corner.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro [expr {[info exists ::env(MACRO)] && $::env(MACRO) ne "" ? $::env(MACRO) : "fakeram_256x128"}]
set code [dict get $codes $corner]
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
}
read_liberty $lib_dir/$macro.lib

# Netlists
read_verilog $::env(FLAT_QUADRANT_NETLIST)
read_verilog $::env(FLAT_GLOBAL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design xbar_top

# Parasitics, each partition copy by its own path
set partitions {u_quadrant0 QUADRANT u_quadrant1 QUADRANT u_quadrant2 QUADRANT u_quadrant3 QUADRANT u_global GLOBAL}
read_spef $::env(FLAT_TOP_SPEF)
foreach {instance level} $partitions {
  read_spef -path $instance $::env(FLAT_${level}_SPEF)
}

# Constraints of the mode, on the built trees
# The top's constraints name only its ports, so they serve the flat design as they are. The macros
# inside the partitions keep their 10% derate, as in the partitions' own constraints.
set constraints_dir [expr {[info exists ::env(FLAT_CONSTRAINTS_DIR)] ? $::env(FLAT_CONSTRAINTS_DIR) : "constraints/xbar_top"}]
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
if {[info exists ::env(FLAT_REVISION_SDC)]} {
  read_sdc $::env(FLAT_REVISION_SDC)
}
set_propagated_clock [all_clocks]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]

# Every loaded net must carry its parasitics
# A driver whose net has no load is listed apart: there is nothing to time on it.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set unloaded {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
  if {[llength $loads] == 0} {
    lappend unloaded $name
  } else {
    incr unannotated
  }
}

# A tree buffer that drives nothing is a fault of the clock flow, in any level
set unloaded_clock [lsearch -all -inline -glob $unloaded *clkbuf_*]

# Slack and the worst paths
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set stream [open $report w]
puts $stream "mode $mode, corner $corner"
puts $stream [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts $stream [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
puts $stream "loaded nets without parasitics: $unannotated"
puts $stream "drivers without a load: [llength $unloaded] ([join $unloaded {, }])"
puts $stream "clock tree buffers without a load: [llength $unloaded_clock]"
puts $stream $annotation
close $stream
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report

puts [format "flat %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d nets without parasitics, %d clock tree buffers without a load" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unannotated [llength $unloaded_clock]]
if {$setup_wns < 0 || $hold_wns < 0 || $unannotated > 0 || [llength $unloaded_clock] > 0} {
  puts "flat $mode $corner: FAIL"
  exit 1
}
