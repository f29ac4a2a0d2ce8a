# Stage checks of the top

# Unconstrained endpoints
# The D pins of the two reset synchronizers' first stages are held only by the set_max_delay on
# their asynchronous ports, which check_setup does not count. Such an endpoint passes if a timed
# path reaches it from its port. Once the tree is built, check_setup also lists the inputs that
# nothing reads (the two low address bits of each AXI channel), which pass too. Every other
# endpoint must have a clocked check, as in the partitions.
proc check_top_endpoints {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set open_ends {}
  set bounded 0
  set unread 0
  foreach line $lines {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    set port [[ord::get_db_block] findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
      incr unread
      continue
    }
    set paths [find_timing_paths -to [get_pins $name] -path_delay max]
    if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] ne "INF"
        && [get_property [get_property [lindex $paths 0] startpoint] direction] eq "input"} {
      incr bounded
    } else {
      lappend open_ends $name
    }
  }
  if {[llength $open_ends] > 0} {
    error "[llength $open_ends] unconstrained endpoints, first [lindex $open_ends 0] (see $report)"
  }
  puts "check: every endpoint is constrained ($bounded by a maximum delay from their port alone,\
    $unread inputs that nothing reads)"
}

# Port buffers
# Every port but the two clocks must reach the design through one buffer of its own: the port's net
# holds the port and that buffer alone. A port that does not switch needs none: an input that
# nothing reads (the two low address bits of each AXI channel) or an output on a tie cell (the top's
# own scan outputs until the chains are stitched).
proc check_port_buffers {clock_ports} {
  set faults {}
  set buffered 0
  set quiet 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    set terms [$net getITerms]
    if {[llength $terms] == 0 && [$bterm getIoType] eq "INPUT"} {
      incr quiet
      continue
    }
    set master [[[lindex $terms 0] getInst] getMaster]
    if {[llength $terms] == 1 && [string match TIE* [$master getName]]} {
      incr quiet
      continue
    }
    if {[llength $terms] != 1 || ![string match BUF* [$master getName]]} {
      lappend faults "[$bterm getName] ([llength $terms] pins on its net)"
    } else {
      incr buffered
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] ports without a buffer of their own, first [lindex $faults 0]"
  }
  puts "check: $buffered ports with a buffer of their own, $quiet that do not switch"
}

# Setup timing of the top at the slow corner
# As in the partitions, with the derates and uncertainty of the constraints, and the partitions
# timed by their slow views: the run mode's figures with its count of failing ends, then the shift
# mode's, with scan_en's worst paths.
proc report_top_timing {stage} {
  global build_dir
  set dir $build_dir/$stage
  file mkdir $dir
  set failing 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
  }

  set summary [open $dir/timing.rpt w]
  puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
  puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
  puts $summary "failing_endpoints $failing"
  puts $summary "cell_area_um2 [format %.1f [expr {[rsz::design_area] * 1e12}]]"
  report_shift_mode $summary $dir $::loaded_corners
  close $summary
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $dir/setup_paths.rpt
  report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $dir/setup_ends.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}
