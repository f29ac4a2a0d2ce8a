# Procedures of the back-end stages: corners, macro clocks and reports

# Stage database with both corners
# Estimates follow the kit's extraction rules, which sign-off extracts with. The constraints are read
# by the caller, after the parasitics, so that the port budgets' reference pin is chosen on timed
# wires.
proc open_corner_stage {stage corners} {
  global design build_dir kit_dir
  read_db $build_dir/$stage/$design.odb
  read_corner_views $corners
  define_layout_modes
  set_wire_values
  set_extraction_rules_file $kit_dir/rcx_patterns.rules
}

# Constraints of both layout modes, on a built tree or not
proc read_stage_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  read_layout_modes
}

# Extra hold at the macro inputs
# This holds in the flow only, as uncertainty at the macros' clock pins on top of the constraints', in
# both layout modes.
proc set_macro_hold_margin {master uncertainty margin} {
  foreach mode {shift run} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {$uncertainty + $margin}] [macro_clock_pins $master clk]
  }
}

# Macro clock pins
# Each macro's clock pin is taken off its net before the tree is built, so that the tree builder does
# not balance the macros on a tree of their own, and put back after. The net is the output of the
# macro's own clock gate, which the register tree clocks.
proc detach_macro_clocks {master pin} {
  set detached {}
  foreach inst [macros_of_master $master] {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
      error "macro [$inst getName] has no clock net"
    }
    lappend detached [list [$inst getName] $pin [$net getName]]
    $term disconnect
  }
  puts "clock: [llength $detached] macro clock pins taken off the tree"
  return $detached
}

proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry name pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "clock net $net_name of macro $name is gone"
    }
    [[$block findInst $name] findITerm $pin] connect $net
  }
  puts "clock: [llength $detached] macro clock pins back on their gates"
}

# Macro clock gates beside their macros
# Each macro's clock gate moves to the macro's clock pin, just outside the macro and its halo, so
# that the tree reaches it there and its output net stays short.
proc place_macro_gates {detached halo} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry name pin net_name
    set gate [macro_gate [$block findNet $net_name]]
    lassign [beside_pin [$block findInst $name] $pin $halo [[$gate getMaster] getWidth]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
}

# A spot outside a macro beside one of its pins, for a cell of the width given (database units)
proc beside_pin {inst pin halo width} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set gap [expr {round(($halo + 0.3) * $dbu)}]
  set box [$inst getBBox]
  set pin_box [[$inst findITerm $pin] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap - $width}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  return [list $x $pin_y]
}

# Macro clock buffers
# A clock gate drives its macro's clock pin (25 fF) too slowly for the clock's slew limit, so a
# buffer is put on the gate's net right beside the pin, outside the macro and its halo.
proc buffer_macro_clocks {detached buffer halo} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [[[ord::get_db] findMaster $buffer] getWidth]
  foreach entry $detached {
    lassign $entry name pin net_name
    lassign [beside_pin [$block findInst $name] $pin $halo $width] x y
    insert_buffer -buffer_cell $buffer -net $net_name -buffer_name macro_clock \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts "clock: [llength $detached] macro clock buffers ($buffer)"
}

# Macro clock lead
# The clock gates of each macro row share a branch buffer, which stands amid them and is hung on the
# net of the register tree at which the row's macro clock pins come closest to the registers' mean
# arrival less the lead, among the tree's nets whose driver stands within reach of the gates. The
# choice goes by the late arrivals of the corner given, with 30 ps for the branch buffer and
# 0.2 ps/um for the wire to it.
proc hang_macro_gates {detached lead corner reach buffer} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [clock_arrivals [register_clock_pins] $corner] count mean
  set target [expr {$mean - $lead}]

  # Tree nets and the late arrival at their drivers
  set tree_nets {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set arrival [late_arrival [sta::find_pin [$inst getName]/Y] $corner]
    lassign [$inst getLocation] x y
    lappend tree_nets [list [$net getName] $arrival $x $y]
  }

  # Gates by macro row, with the delay from each gate's clock pin to its macro's
  set rows [dict create]
  foreach entry $detached {
    lassign $entry name pin net_name
    set gate [macro_gate [$block findNet $net_name]]
    set tail [expr {[late_arrival [sta::find_pin $name/$pin] $corner] \
      - [late_arrival [sta::find_pin [$gate getName]/CLK] $corner]}]
    dict lappend rows [[[$block findInst $name] getBBox] yMin] [list $gate $tail]
  }

  dict for {row members} $rows {
    set sum_x 0.0
    set sum_y 0.0
    set sum_tail 0.0
    foreach member $members {
      lassign $member gate tail
      lassign [$gate getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set sum_tail [expr {$sum_tail + $tail}]
    }
    set count [llength $members]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set tail [expr {$sum_tail / $count}]

    set best ""
    set best_error 1e9
    foreach candidate $tree_nets {
      lassign $candidate candidate_net arrival x y
      set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]
      if {$distance > $reach} {
        continue
      }
      set error [expr {abs($arrival + 30.0 + 0.2 * $distance + $tail - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $candidate_net
      }
    }
    if {$best eq ""} {
      error "clock: no tree net within $reach um of the macro row at [expr {$row / $dbu}] um"
    }

    set pins {}
    foreach member $members {
      set clock [[lindex $member 0] findITerm CLK]
      $clock disconnect
      $clock connect [$block findNet $best]
      lappend pins [sta::find_pin [[lindex $member 0] getName]/CLK]
    }
    insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name macro_branch \
      -location [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
    puts "clock: $count macro clock gates on a branch of $best"
  }
  puts "clock: macro clock pins aimed at [format %.1f $target] ps, [format %.1f $lead] ps ahead of the registers"
  remove_empty_clock_buffers
}

# Tree buffers left driving nothing
# The tree builder gives each macro clock gate a leaf near its macro, so that the tree reaches the
# macro row with nets to hang the gates on. Once hang_macro_gates has moved the gates to their
# branch, a leaf that drove only gates drives nothing, and goes, with its output net. A buffer that
# is left driving nothing by that goes too.
proc remove_empty_clock_buffers {} {
  set block [ord::get_db_block]
  set removed {}
  while {1} {
    set empty {}
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        lappend empty $inst
      }
    }
    if {[llength $empty] == 0} {
      break
    }
    foreach inst $empty {
      set net [[$inst findITerm Y] getNet]
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
  puts "clock: [llength $removed] tree buffers that drove nothing removed: [join $removed {, }]"
}

# Clock gate that drives a macro's clock net, through the macro's clock buffer if there is one
proc macro_gate {net} {
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock: no clock gate drives [$net getName]"
}

proc late_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk_step \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising arrival at [get_full_name $pin]"
  }
  return $late
}

# Register clock pins, clock gates and macros left out
proc register_clock_pins {} {
  global kit_macro
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {$cell ne $kit_macro && ![string match ICG* $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of every macro of one master, as timing pins
proc macro_clock_pins {master pin} {
  set pins {}
  foreach inst [macros_of_master $master] {
    lappend pins [sta::find_pin [$inst getName]/$pin]
  }
  return $pins
}

# Clock arrival at the registers and macros of one corner
# Returns {count mean min max} in ps, for the clock pins given, from the rising edge.
proc clock_arrivals {pins corner} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk_step \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $times] == 0} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Stage figures at every corner
# Setup and hold slack of each corner, the clock's arrival at the registers and at the macros, and
# the cell area go to timing.rpt; paths, skew, latency and limit violations to their own reports.
proc report_corner_timing {stage corners} {
  global design build_dir kit_macro
  set dir $build_dir/$stage
  file mkdir $dir
  set summary [open $dir/timing.rpt w]
  foreach corner $corners {
    puts $summary "setup_wns_ps_$corner [format %.1f [worst_slack -max -scene $corner]]"
    puts $summary "setup_tns_ps_$corner [format %.1f [total_negative_slack -max -scene $corner]]"
    puts $summary "hold_wns_ps_$corner [format %.1f [worst_slack -min -scene $corner]]"
    puts $summary "hold_tns_ps_$corner [format %.1f [total_negative_slack -min -scene $corner]]"
  }

  set registers [register_clock_pins]
  set macro_pins [macro_clock_pins $kit_macro clk]
  foreach corner $corners {
    lassign [clock_arrivals $registers $corner] count mean low high
    puts $summary "clock_registers_$corner $count"
    puts $summary "clock_latency_mean_ps_$corner [format %.1f $mean]"
    puts $summary "clock_latency_min_ps_$corner [format %.1f $low]"
    puts $summary "clock_latency_max_ps_$corner [format %.1f $high]"
    puts $summary "clock_spread_ps_$corner [format %.1f [expr {$high - $low}]]"
    lassign [clock_arrivals $macro_pins $corner] count mean low high
    puts $summary "clock_macro_min_ps_$corner [format %.1f $low]"
    puts $summary "clock_macro_max_ps_$corner [format %.1f $high]"
  }

  # Reference of the port budgets
  # The register that the constraints' at_mean_arrival takes, with its early and late arrival, which the
  # port budgets count from: the top's boundary report measures its shares against them.
  set reference [lindex [at_mean_arrival clk_step] end]
  foreach corner $corners {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $reference}
    if {[regexp {\(clk_step \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts $summary "clock_reference_early_ps_$corner [format %.1f $early]"
      puts $summary "clock_reference_late_ps_$corner [format %.1f $late]"
    }
  }
  puts $summary "cell_area_um2 [format %.1f [design_cell_area]]"
  report_shift_mode $summary $dir $corners
  close $summary

  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $dir/setup_paths_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $dir/hold_paths_$corner.rpt
    report_clock_skew -scenes $corner -digits 1 > $dir/clock_skew_$corner.rpt
    report_clock_skew -hold -scenes $corner -digits 1 >> $dir/clock_skew_$corner.rpt
    report_clock_latency -scenes $corner -digits 1 > $dir/clock_latency_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
  report_path_groups $dir/groups.rpt [lindex $corners 0] [partition_path_groups]
  report_design_area
  foreach corner $corners {
    puts "$stage $corner: setup [format %.1f [worst_slack -max -scene $corner]] ps,\
      hold [format %.1f [worst_slack -min -scene $corner]] ps"
  }
}

# Area of the standard cells and macros, fill left out
proc design_cell_area {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Filled rows
# Every site of every row must hold a cell once fill is placed, taps and endcaps included.
proc check_filled_rows {} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set open 0
  foreach row $rows {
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
    error "$open rows are not filled"
  }
  puts "check: [llength $rows] rows filled"
}

# Final figures at every corner on extracted parasitics, one SPEF for all corners
proc report_final_timing {stage corners} {
  global design build_dir
  set dir $build_dir/$stage
  extract_parasitics
  write_spef $dir/$design.spef
  read_spef $dir/$design.spef
  report_corner_timing $stage $corners
}
