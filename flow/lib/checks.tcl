# Stage checks that stop the flow

# Unconstrained endpoints
proc check_endpoints {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set endpoints {}
  foreach line $lines {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend endpoints $name
    }
  }
  if {[llength $endpoints] > 0} {
    error "[llength $endpoints] unconstrained endpoints, first [lindex $endpoints 0] (see $report)"
  }
  puts "check: every endpoint is constrained"
}

# Macro legality
# Each macro must be placed and fixed, inside the core, on the row and site grid, in an allowed
# orientation, and clear of every other macro.
proc check_macros {allowed_orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name is outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
      lappend faults "$name is off the site grid"
    }
    if {[lsearch -exact $allowed_orientations [$inst getOrient]] < 0} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
        continue
      }
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
          [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "macro fault: $fault"
    }
    error "[llength $faults] macro faults"
  }
  puts "check: [llength $macros] macros legal"
}

# Supply connections
# Every supply pin of every instance must be on its net, and each net must hang together. Before
# detailed placement the cells are off their rows, so only the grid itself is checked.
proc check_supplies {power_net ground_net {legal 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$term getNet]
      set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        if {$open < 10} {
          puts "supply fault: [$inst getName]/[[$term getMTerm] getName] is not on $wanted"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins unconnected"
  }
  set options [expr {$legal ? {} : {-floorplanning}}]
  check_power_grid -net $power_net {*}$options
  check_power_grid -net $ground_net {*}$options
  puts "check: supplies connected"
}

# Port buffers
# Every port but the clocks must reach the design through one buffer of its own: the port's net
# holds the port and that buffer alone. Repair may turn a port buffer into a delay cell or an
# inverter, which serve as well. A port that does not switch needs none: an input that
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
    set buffer 0
    foreach kind {BUF* HB* INV*} {
      set buffer [expr {$buffer || [string match $kind [$master getName]]}]
    }
    if {[llength $terms] != 1 || !$buffer} {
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
