# Back-end procedures of the top: corners, constraints on the tree and clock figures

# Stage database with both corners
# Each partition is timed by its own view of each corner. The constraints are read by the caller,
# once the parasitics are estimated, so that the port budgets' reference pins are chosen on timed
# wires.
proc open_top_corner_stage {stage corners} {
  global design build_dir kit_dir partition_levels views_root
  read_db $build_dir/$stage/$design.odb
  read_corner_views $corners
  foreach corner $corners {
    foreach level $partition_levels {
      read_corner_library $corner $views_root/$level/views/${level}_$corner.lib $corner
    }
  }
  define_layout_modes
  set_wire_values
  set_extraction_rules_file $kit_dir/rcx_patterns.rules
}

# Constraints of both layout modes, on built trees or not
proc read_top_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  read_layout_modes
}

# Early and late arrival of a clock's rising edge at a pin, in ps
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r\\s+(-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# Numbers of a Liberty table row that starts at a position of the text
proc table_values {text position} {
  set open [string first "\"" $text $position]
  set close [string first "\"" $text [expr {$open + 1}]]
  return [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ,]
}

# Insertion delay of a partition from its view of one corner
# The latest register of the partition, from the max_clock_tree_path arc of its clock pin, read at
# the slew that the pin sees.
proc partition_insertion {level corner pin_name slew} {
  global views_root
  set stream [open $views_root/$level/views/${level}_$corner.lib]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin_name\")" $text]
  set arc [string first "max_clock_tree_path" $text $start]
  if {$start < 0 || $arc < 0} {
    return {}
  }
  set rise [string first "cell_rise(" $text $arc]
  set template [string range $text [expr {$rise + 10}] [expr {[string first ")" $text $rise] - 1}]]
  set values [table_values $text [string first "values(" $text $rise]]
  set index [table_values $text [string first "index_1(" $text [string first "lu_table_template($template)" $text]]]
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$slew <= [lindex $index [expr {$i + 1}]]} {
      break
    }
  }
  set i [expr {min($i, $last - 1)}]
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Clock pins of the top's registers on one clock whose names match a pattern, clock gates left out
proc top_register_pins {clock pattern} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_property $pin instance]
    if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell is_macro]} {
      continue
    }
    if {[string match $pattern [get_full_name $cell]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean, least and greatest of the early-late midpoints at some pins, in ps
proc arrival_spread {pins clock corner} {
  set times {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      lappend times [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
    }
  }
  if {[llength $times] == 0} {
    return {0 0 0 0}
  }
  return [list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Register groups of the top whose clocks are compared
# RETIME and stage B talk to the partitions' pins, trace stages to the ports, and the loader's two
# sides to each other across the clocks.
set clock_groups {
  clk_step all       *
  clk_step retime    u_retime*
  clk_step stage_b   {u_step_sequencer.part_* u_schedule_loader.part_*}
  clk_step trace     u_trace_pipe.*
  clk_step loader    u_schedule_loader.*
  clk_ctrl all       *
  clk_ctrl loader    u_schedule_loader.*
}

proc group_pins {clock patterns} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[top_register_pins $clock $pattern]
  }
  return [lsort -unique $pins]
}

# Stage figures at every corner
# Setup and hold of each corner, the clocks' arrivals at each register group and at each partition
# (its pin, and its latest register from its view) go to timing.rpt, paths and limits to their own
# reports.
proc report_top_corner_timing {stage corners} {
  global design build_dir clock_groups partition_orientations
  set dir $build_dir/$stage
  file mkdir $dir
  set summary [open $dir/timing.rpt w]
  foreach corner $corners {
    puts $summary "setup_wns_ps_$corner [format %.1f [worst_slack -max -scene $corner]]"
    puts $summary "setup_tns_ps_$corner [format %.1f [total_negative_slack -max -scene $corner]]"
    puts $summary "hold_wns_ps_$corner [format %.1f [worst_slack -min -scene $corner]]"
    puts $summary "hold_tns_ps_$corner [format %.1f [total_negative_slack -min -scene $corner]]"
  }
  foreach corner $corners {
    foreach {clock group patterns} $clock_groups {
      lassign [arrival_spread [group_pins $clock $patterns] $clock $corner] count mean low high
      puts $summary [format "clock_%s_%s_%s %d registers, mean %.1f, from %.1f to %.1f ps" \
        $clock $group $corner $count $mean $low $high]
    }
    foreach name [dict keys $partition_orientations] {
      set pin [get_pins $name/clk_step]
      set arrival [clock_arrival $pin clk_step $corner]
      set slew [get_property $pin slew_max]
      set level [get_property [get_cells $name] ref_name]
      set insertion [partition_insertion $level $corner clk_step $slew]
      if {$arrival eq "" || $insertion eq ""} {
        puts $summary "clock_${name}_$corner unknown"
        continue
      }
      set late [lindex $arrival 1]
      puts $summary [format "clock_%s_%s pin %.1f, slew %.1f, latest register %.1f ps" \
        $name $corner $late $slew [expr {$late + $insertion}]]
    }
  }
  puts $summary "cell_area_um2 [format %.1f [expr {[rsz::design_area] * 1e12}]]"
  report_shift_mode $summary $dir $corners
  close $summary

  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $dir/setup_paths_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $dir/hold_paths_$corner.rpt
    report_clock_skew -scenes $corner -digits 1 > $dir/clock_skew_$corner.rpt
    report_clock_skew -hold -scenes $corner -digits 1 >> $dir/clock_skew_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
  report_path_groups $dir/groups.rpt [lindex $corners 0] [top_path_groups]
  report_boundary $dir/boundary.rpt 1
  report_design_area
  foreach corner $corners {
    puts "$stage $corner: setup [format %.1f [worst_slack -max -scene $corner]] ps,\
      hold [format %.1f [worst_slack -min -scene $corner]] ps"
  }
}

# Clock alignment
# clk_ctrl is divided from clk_step outside and its rising edges are aligned at our pins, so the
# registers of both clocks must see their edges together too. The step tree is as late as the
# partitions' own registers, while the control tree is short, so a chain of clock buffers goes in
# at the control tree's root until the mean arrivals of the two clocks' registers meet at the
# corner given. Each buffer stands beside the port and is kept from repair.
proc align_clock_root {clock reference corner buffer limit} {
  set block [ord::get_db_block]
  set port [get_ports $clock]
  lassign [pin_centre $clock] x y
  set target [lindex [arrival_spread [group_pins $reference *] $reference $corner] 1]
  set added {}
  for {set count 0} {$count < $limit} {incr count} {
    set mean [lindex [arrival_spread [group_pins $clock *] $clock $corner] 1]
    set short [expr {$target - $mean}]
    if {$count > 0} {
      set step [expr {($mean - $start) / $count}]
      if {$short < $step / 2} {
        break
      }
    } else {
      set start $mean
    }
    set net [[[$block findBTerm $clock] getNet] getName]
    set inst [insert_buffer -buffer_cell $buffer -net $net -buffer_name ${clock}_align \
      -location [list $x $y]]
    lappend added [get_full_name $inst]
    detailed_placement
    estimate_parasitics -placement
  }
  if {[llength $added] > 0} {
    set_dont_touch [get_cells $added]
  }
  puts [format "clock: %d buffers at the root of %s, registers at %.1f ps against %.1f ps on %s (%s)" \
    [llength $added] $clock $mean $target $reference $corner]
}

# Filled rows
# Every site of every row piece must hold a cell once fill is placed, taps and endcaps included. The
# top's rows are cut into pieces by the partitions, so each piece is summed on its own.
proc check_top_rows_filled {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set open 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set filled 0
    if {[dict exists $cells [$box yMin]]} {
      foreach span [dict get $cells [$box yMin]] {
        lassign $span low high
        if {$low >= [$box xMin] && $high <= [$box xMax]} {
          incr filled [expr {$high - $low}]
        }
      }
    }
    if {$filled < [$box xMax] - [$box xMin]} {
      incr open
    }
  }
  if {$open > 0} {
    error "$open row pieces are not filled"
  }
  puts "check: [llength [$block getRows]] row pieces filled"
}

# Hold repair on the routed top
# The route's wires are extracted, written and read back, as the final figures are. The new delay
# cells are legalized with every other cell locked, and the nets of changed cells routed again.
proc repair_routed_hold {margin} {
  global build_dir design min_routing_layer max_routing_layer clock_routing_layers routing_adjustment
  read_top_constraints 1
  extract_parasitics
  write_spef $build_dir/final/route.spef
  read_spef $build_dir/final/route.spef
  remove_fillers
  set start [cell_snapshot]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  global_route -start_incremental
  repair_hold -hold_margin $margin -hold_missed_only -skip_cell_moves

  # Repair can leave a few ends short of the margin (RSZ-0064): each gets a delay cell at its own pin.
  set count 0
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $margin -group_path_count 1000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    insert_buffer -load_pins [list $pin] -buffer_cell $::route_hold_cell \
      -buffer_name hold_route_$count -net_name hold_route_net_$count
    incr count
  }
  puts "route hold: $count ends took a delay cell at their pin"
  place_changed_cells $start
  set changes [cell_changes $start]
  report_cell_changes $changes [dict size $start] $build_dir/final/route_hold.rpt
  set nets [changed_nets $changes]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  if {[llength $nets] > 0} {
    set_thread_count $::route_threads
    detailed_route -output_drc $build_dir/final/route_hold_drc.rpt \
      -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  }
  puts "route hold: [llength $nets] nets routed again"
  check_wiring
}
