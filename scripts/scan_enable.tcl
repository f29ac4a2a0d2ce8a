# scan_en in the shift mode: its worst setup and hold paths and the transition on its buffer tree
#
# One level and corner in the timer, from the level's final netlist and parasitics (the top flat, with
# every partition copy by its own path, since scan_en's tree runs on into the partitions) and the
# level's shift-mode constraints, in which scan_en is free. Environment:
#   SE_LEVEL, SE_CORNER       xbar_quadrant, xbar_global or xbar_top; slow, typical or fast
#   SE_CONSTRAINTS            the mode constraints, with SE_REVISION_SDC read after them if set
#   SE_NETLIST_<LEVEL>, SE_SPEF_<LEVEL>  netlists and parasitics of the levels read
#   SE_REPORT                 report file
#   MACRO                     the schedule macro, fakeram_256x128 if unset
# The run fails where no path from scan_en is timed, where a path misses, or where a transition on the
# tree is over the constraints' limit.

set level $::env(SE_LEVEL)
set corner $::env(SE_CORNER)
set report $::env(SE_REPORT)
set codes {slow SS typical TT fast FF}
if {![dict exists $codes $corner]} {
  error "scan_en: no corner $corner"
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

# Netlists and parasitics
if {$level eq "xbar_top"} {
  read_verilog $::env(SE_NETLIST_XBAR_QUADRANT)
  read_verilog $::env(SE_NETLIST_XBAR_GLOBAL)
  read_verilog $::env(SE_NETLIST_XBAR_TOP)
  link_design xbar_top
  read_spef $::env(SE_SPEF_XBAR_TOP)
  foreach {instance partition} {u_quadrant0 XBAR_QUADRANT u_quadrant1 XBAR_QUADRANT u_quadrant2 XBAR_QUADRANT
      u_quadrant3 XBAR_QUADRANT u_global XBAR_GLOBAL} {
    read_spef -path $instance $::env(SE_SPEF_$partition)
  }
} else {
  set key [string toupper $level]
  read_verilog $::env(SE_NETLIST_$key)
  link_design $level
  read_spef $::env(SE_SPEF_$key)
}

# Shift-mode constraints on the built trees
set ::clock_tree_built 1
read_sdc $::env(SE_CONSTRAINTS)
if {[info exists ::env(SE_REVISION_SDC)] && $::env(SE_REVISION_SDC) ne ""} {
  read_sdc $::env(SE_REVISION_SDC)
}
set_propagated_clock [all_clocks]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]

# The tree: every net reached from the port through buffers, inverters and delay cells, into the
# partitions by their pins; any other cell's pin is one of its ends
set nets [list [get_nets scan_en]]
set seen {}
set ends 0
set worst_slew 0.0
set worst_pin ""
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set name [get_full_name $net]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} {
      lappend nets [get_nets [get_full_name $pin]]
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    set instance [$pin instance]
    if {[regexp {^(BUF|INV|HB|CKINV)} [get_property $instance ref_name]]} {
      foreach out [get_pins -of_objects $instance -filter "direction == output"] {
        lappend nets [get_nets -of_objects $out]
      }
    } else {
      incr ends
    }
  }
}

# Worst paths from scan_en
set limit [expr {[info exists ::env(SE_SLEW_LIMIT)] ? $::env(SE_SLEW_LIMIT) : 100}]
set figures {}
set faults {}
foreach {delay side} {max setup min hold} {
  # One path comes from each path group, so the worst of them is taken.
  set path ""
  foreach candidate [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    lappend faults "no timed $side path from scan_en"
    continue
  }
  set slack [get_property $path slack]
  lappend figures [format "%s %.1f ps to %s" $side $slack [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    lappend faults [format "%s misses by %.1f ps" $side [expr {-$slack}]]
  }
}
if {$ends == 0} {
  lappend faults "the tree reaches no end"
}
if {$worst_slew > $limit} {
  lappend faults [format "transition %.1f ps at %s, over %.0f ps" $worst_slew $worst_pin $limit]
}

set stream [open $report w]
puts $stream "scan_en, $level, shift mode, corner $corner"
foreach line $figures {
  puts $stream $line
}
puts $stream [format "tree: %d nets, %d ends, worst transition %.1f ps at %s (limit %.0f ps)" \
  [dict size $seen] $ends $worst_slew $worst_pin $limit]
close $stream
report_checks -from [get_ports scan_en] -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -from [get_ports scan_en] -path_delay min -fields {slew cap fanout} -digits 1 >> $report

puts [format "scan_en %s %s: %s; tree %d nets, %d ends, worst transition %.1f ps" $level $corner \
  [join $figures "; "] [dict size $seen] $ends $worst_slew]
if {[llength $faults] > 0} {
  puts "scan_en $level $corner: FAIL, [join $faults {; }]"
  exit 1
}
