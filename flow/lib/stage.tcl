# Stage databases and constraints
source [file dirname [info script]]/kit.tcl

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set_thread_count 4

# Constraints, refusing any query that matches nothing
# The queries are wrapped while the file is read, so that a port or pin renamed in the RTL
# stops the flow here instead of leaving a path unconstrained. Queries with -quiet may be empty.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched_queries {}
  foreach query $queries {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_QUERY {*}$args]
      if {$found eq "" && [lsearch -exact $args -quiet] < 0} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_$query ::$query
  }
  if {$status} {
    error "constraints $sdc: $message"
  }
  if {[llength $::unmatched_queries] > 0} {
    foreach query $::unmatched_queries {
      puts "constraint matches nothing: $query"
    }
    error "[llength $::unmatched_queries] constraint queries in $sdc match nothing"
  }
}

proc open_stage {stage} {
  global design build_dir
  read_db $build_dir/$stage/$design.odb
  read_timing_views
  read_constraints $::env(SDC_FILE)
  set_wire_values
}

proc save_stage {stage} {
  global design build_dir
  set dir $build_dir/$stage
  file mkdir $dir
  write_db $dir/$design.odb
  write_def $dir/$design.def
  write_verilog $dir/$design.v
}

# Setup timing at the slow corner, with the derates and uncertainty of the constraints
proc report_stage_timing {stage} {
  global design build_dir
  set dir $build_dir/$stage
  file mkdir $dir
  set summary [open $dir/timing.rpt w]
  puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
  puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
  puts $summary "cell_area_um2 [format %.1f [expr {[rsz::design_area] * 1e12}]]"

  # scan_en is free in these constraints but static in every mode, so its paths are shown apart
  set starts [concat [all_registers -clock_pins] [delete_from_list [all_inputs -no_clocks] [get_ports scan_en]]]
  set worst [lindex [find_timing_paths -from $starts -path_delay max -group_path_count 1] 0]
  puts $summary "setup_wns_without_scan_enable_ps [format %.1f [get_property $worst slack]]"
  close $summary
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $dir/setup_paths.rpt
  report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $dir/setup_ends.rpt
  report_checks -from $starts -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $dir/setup_paths_without_scan_enable.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}
