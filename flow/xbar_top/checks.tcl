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
  report_boundary $dir/boundary.rpt
  report_path_groups $dir/groups.rpt slow [top_path_groups]
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}

# The top's share of the period at the partition pins
# For each partition and pin group, the latest arrival at its input pins and the period less the
# earliest required time at its output pins, in the run mode at the slow corner, counted from the
# mean clock arrival at the partition's registers, as its port budgets are. Before the tree is built
# every clock edge is at time 0. Once it is built, the reference is the clock's arrival at the
# partition's clock pin plus the arrival at the partition's own reference register, from its final
# layout's figures: the late arrivals for the inputs, which launch from it, and the early ones for the
# outputs, which are captured against it, as in the partition's own checks. The earliest arrival at
# each input group is given too, at the fast corner where it is loaded, against the early arrivals there.
proc report_boundary {file {tree_built 0}} {
  global views_root
  set period [get_property [get_clocks clk_step] period]
  # The required times count the setup uncertainty, which the partition's own check counts too.
  set setup_uncertainty 30.0
  set fast [expr {$tree_built && "fast" in $::loaded_corners}]
  set shares {}
  foreach inst [get_cells -filter "ref_name == xbar_quadrant || ref_name == xbar_global"] {
    set level [get_property $inst ref_name]
    set clock_pin [get_pins [get_full_name $inst]/clk_step]
    set reference 0.0
    set output_reference 0.0
    if {$tree_built} {
      set stream [open $views_root/$level/final/timing.rpt]
      set figures [read $stream]
      close $stream
      if {![regexp {clock_reference_late_ps_slow (\S+)} $figures -> insertion]} {
        error "boundary: no clock reference in the $level figures"
      }
      set arrival [clock_arrival $clock_pin clk_step slow]
      set reference [expr {[lindex $arrival 1] + $insertion}]
      regexp {clock_reference_early_ps_slow (\S+)} $figures -> insertion
      set output_reference [expr {[lindex $arrival 0] + $insertion}]
      if {$fast} {
        regexp {clock_reference_early_ps_fast (\S+)} $figures -> insertion
        set fast_reference [expr {[lindex [clock_arrival $clock_pin clk_step fast] 0] + $insertion}]
      }
    }
    foreach pin [get_pins -of_objects $inst] {
      set port [get_property $pin lib_pin_name]
      if {$port eq "clk_step"} {
        continue
      }
      set share ""
      set earliest ""
      if {[get_property $pin direction] eq "input"} {
        foreach path [find_timing_paths -to $pin -path_delay max -scenes slow] {
          set share [expr {[get_property [lindex [get_property $path points] end] arrival] - $reference}]
        }
        if {$fast} {
          foreach path [find_timing_paths -to $pin -path_delay min -scenes fast] {
            set earliest [expr {[get_property [lindex [get_property $path points] end] arrival] - $fast_reference}]
          }
        }
      } else {
        foreach path [find_timing_paths -through $pin -path_delay max -scenes slow] {
          foreach point [get_property $path points] {
            if {[get_property $point pin] eq $pin} {
              set share [expr {$period - ([get_property $point required] - $output_reference) - $setup_uncertainty}]
            }
          }
        }
      }
      if {$share eq ""} {
        continue
      }
      set key [list [get_property $inst ref_name] [regsub {\[[0-9]+\]$} $port {}] [get_property $pin direction]]
      if {![dict exists $shares $key]} {
        dict set shares $key [list $share [get_full_name $pin] $earliest]
      }
      lassign [dict get $shares $key] worst worst_pin first
      if {$share > $worst} {
        set worst $share
        set worst_pin [get_full_name $pin]
      }
      if {$earliest ne "" && ($first eq "" || $earliest < $first)} {
        set first $earliest
      }
      dict set shares $key [list $worst $worst_pin $first]
    }
  }
  set stream [open $file w]
  puts $stream [format "%-14s %-14s %-7s %8s %11s  %s" partition group pins top_ps earliest_ps "worst pin"]
  foreach key [lsort [dict keys $shares]] {
    lassign [dict get $shares $key] share pin earliest
    set earliest [expr {$earliest eq "" ? "-" : [format %.1f $earliest]}]
    puts $stream [format "%-14s %-14s %-7s %8.1f %11s  %s" {*}$key $share $earliest $pin]
  }
  close $stream
}

# Path groups of the top
# The top's own registers by clock and the crossings between the clocks, the paths into and out of
# the partitions, the bus retiming registers, the stage B copies of the step control and the load
# bus, then each port bus. A partition is timed by its view, so a path into it ends at its pin.
proc top_path_groups {} {
  set partitions [get_cells -filter "ref_name == xbar_quadrant || ref_name == xbar_global"]
  set partition_names [lmap inst $partitions {get_full_name $inst}]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $partitions] {
    if {[get_property $pin lib_pin_name] eq "clk_step"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set groups {}
  foreach clock {clk_step clk_ctrl} {
    set starts [all_registers -clock $clock -clock_pins]
    set ends [all_registers -clock $clock -data_pins]
    lappend groups "$clock registers" [list -from $starts -to $ends]
  }
  lappend groups "clk_ctrl to clk_step" [list -from [get_clocks clk_ctrl] -to [get_clocks clk_step]]
  lappend groups "clk_step to clk_ctrl" [list -from [get_clocks clk_step] -to [get_clocks clk_ctrl]]
  lappend groups "into partitions" [list -to $inputs]
  lappend groups "out of partitions" [list -through $outputs]
  lappend groups "to RETIME" [list -to [get_pins -quiet u_retime*.*/D]]
  lappend groups "from RETIME" [list -from [get_pins -quiet u_retime*.*/CLK]]
  lappend groups "to stage B copies" [list -to [get_pins -quiet {u_step_sequencer.part_*/D u_schedule_loader.part_*/D}]]
  dict for {key ports} [port_buses {clk_step clk_ctrl VDD VSS}] {
    lassign $key bus direction
    if {$direction eq "input"} {
      lappend groups "$bus (in)" [list -from $ports]
    } else {
      lappend groups "$bus (out)" [list -to $ports]
    }
  }
  return $groups
}
