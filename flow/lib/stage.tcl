# Stage databases and constraints
source [file dirname [info script]]/kit.tcl

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set_thread_count 4

# Constraints, refusing any query that matches nothing
# The queries are wrapped while the file is read, so that a port or pin renamed in the RTL
# stops the flow here instead of leaving a path unconstrained. Queries with -quiet may be empty.
proc read_constraints {sdc {mode ""}} {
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
  set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
  set status [catch {read_sdc {*}$options $sdc} message]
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

# Layout modes
# The layout times run and shift in the same session, as sign-off times them one at a time. The run
# mode reads SDC_FILE, with scan_en low, and keeps the scenes of the corners loaded (slow, or slow and
# fast). The shift mode reads SHIFT_SDC_FILE, with scan_en free at the shift clock, and gets a scene
# of each of those corners, shift_CORNER, from the same libraries. Every repair then works on both
# modes, so scan_en's buffer tree is built and repaired at the shift clock, and the shift paths get
# their hold repair. Commands that name no scene take the run mode's first. Called again, it reads
# both files again, as on a built tree.
# The modes and their scenes are made once every library of the session has been read, and before any
# parasitics are read, which then serve the scenes of both modes.
proc define_layout_modes {} {
  if {[info exists ::layout_modes]} {
    return
  }
  set_mode run
  set_mode shift
  foreach corner $::loaded_corners {
    define_scene shift_$corner -mode shift -liberty $::corner_libraries($corner)
  }
  set_mode run
  set ::layout_modes [list run shift]
}

proc read_layout_modes {} {
  define_layout_modes
  read_constraints $::env(SDC_FILE) run
  read_constraints $::env(SHIFT_SDC_FILE) shift
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode {shift run} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode run
}

# Worst setup and hold slack of the shift mode's scenes, with the worst path from scan_en, in ps
proc shift_mode_figures {corners} {
  set figures {}
  foreach corner $corners {
    set scene shift_$corner
    dict set figures shift_setup_wns_ps_$corner [format %.1f [worst_slack -max -scene $scene]]
    dict set figures shift_hold_wns_ps_$corner [format %.1f [worst_slack -min -scene $scene]]
    foreach {delay name} {max setup min hold} {
      # One path comes from each path group, so the worst of them is taken.
      set path ""
      foreach candidate [find_timing_paths -from [get_ports scan_en] -path_delay $delay -scenes $scene \
          -group_path_count 1] {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
          set path $candidate
        }
      }
      if {$path eq ""} {
        error "shift mode: no timed path from scan_en at $scene"
      }
      dict set figures scan_enable_${name}_ps_$corner [format %.1f [get_property $path slack]]
    }
  }
  return $figures
}

# Nets of scan_en's buffer tree and the worst transition at their loads, in ps, over every scene
# The tree is every net reached from the port through buffers, inverters and delay cells.
proc scan_enable_tree_slew {} {
  set nets [list [get_nets -of_objects [get_ports scan_en]]]
  set seen {}
  set worst 0.0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      set cell [get_property [get_property $pin instance] ref_name]
      if {[string match BUF* $cell] || [string match INV* $cell] || [string match HB* $cell]} {
        foreach out [get_pins -of_objects [get_property $pin instance] -filter "direction == output"] {
          lappend nets [get_nets -of_objects $out]
        }
      }
    }
  }
  return [list [dict size $seen] $worst]
}

# Shift-mode figures into a stage's summary, and scan_en's worst paths at each corner into its folder
proc report_shift_mode {summary dir corners} {
  dict for {name value} [shift_mode_figures $corners] {
    puts $summary "$name $value"
  }
  lassign [scan_enable_tree_slew] nets slew
  puts $summary "scan_enable_tree_nets $nets"
  puts $summary "scan_enable_tree_slew_ps [format %.1f $slew]"
  foreach corner $corners {
    report_checks -from [get_ports scan_en] -path_delay max -scenes shift_$corner -fields {slew cap fanout} \
      -digits 1 > $dir/scan_enable_setup_$corner.rpt
    report_checks -from [get_ports scan_en] -path_delay min -scenes shift_$corner -fields {slew cap fanout} \
      -digits 1 > $dir/scan_enable_hold_$corner.rpt
  }
}

proc open_stage {stage} {
  global design build_dir
  read_db $build_dir/$stage/$design.odb
  read_timing_views
  read_layout_modes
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
  report_shift_mode $summary $dir $::loaded_corners
  close $summary
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $dir/setup_paths.rpt
  report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $dir/setup_ends.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
  report_path_groups $dir/groups.rpt slow [partition_path_groups]
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}

# Worst setup path of each path group
# groups holds a name and the find_timing_paths options of each group. A group whose pins match
# nothing, or without a timed path, is listed as such.
proc report_path_groups {file scene groups} {
  set stream [open $file w]
  puts $stream [format "%-30s %9s  %s" group slack_ps "startpoint -> endpoint"]
  foreach {name options} $groups {
    if {[llength [lindex $options 1]] == 0 || [llength [lindex $options end]] == 0} {
      puts $stream [format "%-30s %9s" $name "no pins"]
      continue
    }
    set worst ""
    foreach path [find_timing_paths -path_delay max -scenes $scene {*}$options] {
      set slack [get_property $path slack]
      if {$slack ne "INF" && ($worst eq "" || $slack < [lindex $worst 0])} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
    if {$worst eq ""} {
      puts $stream [format "%-30s %9s" $name untimed]
    } else {
      puts $stream [format "%-30s %9.1f  %s -> %s" $name {*}$worst]
    }
  }
  close $stream
}

# Ports by bus, the clocks and supplies left out
proc port_buses {excluded} {
  set buses {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $excluded} {
      dict lappend buses [list [regsub {\[[0-9]+\]$} $name {}] [get_property $port direction]] $port
    }
  }
  return $buses
}

# Path groups of a partition: register to register, then each port bus
proc partition_path_groups {} {
  set groups [list "register to register" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
  dict for {key ports} [port_buses {clk_step VDD VSS}] {
    lassign $key bus direction
    if {$direction eq "input"} {
      lappend groups "$bus (in)" [list -from $ports]
    } else {
      lappend groups "$bus (out)" [list -to $ports]
    }
  }
  return $groups
}
