# Floorplan and scan check of the placed top

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/lib/kit.tcl
source $flow_dir/xbar_top/setup.tcl
source $flow_dir/xbar_top/partitions.tcl
source $flow_dir/xbar_top/chains.tcl

# Targets of the plan
set wanted_ratio 1.2
set ratio_tolerance 0.005
set wanted_orientations {u_quadrant0 R0 u_quadrant1 MY u_quadrant2 MX u_quadrant3 R180 u_global R0}
set widest_channel 12.0
set narrowest_strip 1.0
set top_routing_layer M7
set top_chains {50 clk_step 51 clk_step 52 clk_step 53 clk_step 54 clk_step 55 clk_step 56 clk_step 57 clk_ctrl}
set longest_chain 300
set farthest_port_buffer 10.0

# Each rule prints PASS or FAIL with its name, and a failure ends the run with status 1
set failures 0
proc verdict {rule passed detail} {
  if {$passed} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr ::failures
  }
}

read_physical_views
read_partition_abstracts
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc box_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return {}
  }
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Outline
set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$width / $height}]
verdict outline [expr {abs($ratio - $wanted_ratio) <= $ratio_tolerance * $wanted_ratio}] \
  [format "die %.3f x %.3f um, %.4f:1 (plan %.1f:1, wider east-west)" $width $height $ratio $wanted_ratio]

# Partitions
# Each in its corner or in the middle column, in the plan's orientation, fixed, on the row and
# site grid and with every pin on a track of the top.
set faults {}
set boxes [dict create]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
foreach {name orientation} $wanted_orientations {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name is missing"
    continue
  }
  dict set boxes $name [box_of $name]
  if {[$inst getOrient] ne $orientation} {
    lappend faults "$name is [$inst getOrient], not $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
    lappend faults "$name is off the site grid"
  }
  foreach direction {VERTICAL HORIZONTAL} {
    set off [pins_off_track $inst $direction]
    if {$off > 0} {
      lappend faults "$name has $off pins off the tracks of [string tolower $direction] layers"
    }
  }
}
if {[llength $faults] == 0} {
  set centre_x [expr {$width / 2}]
  set centre_y [expr {$height / 2}]
  foreach {name west north} {u_quadrant0 1 1 u_quadrant1 0 1 u_quadrant2 1 0 u_quadrant3 0 0} {
    lassign [dict get $boxes $name] x0 y0 x1 y1
    if {($x1 < $centre_x) != $west || ($y0 > $centre_y) != $north} {
      lappend faults "$name is not in its corner"
    }
  }
  lassign [dict get $boxes u_global] x0 y0 x1 y1
  if {$x0 < [lindex [dict get $boxes u_quadrant0] 2] || $x1 > [lindex [dict get $boxes u_quadrant1] 0]} {
    lappend faults "u_global is not in the middle column"
  }
}
verdict partitions [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults "; "] : "5 partitions fixed in their places and orientations, pins on tracks"}]

# Channels and strips
# Every channel between two partitions, and the strip above the global, within the plan's 12 um.
# Every die edge keeps a strip of top rows for the port buffers.
set faults {}
set widths {}
if {[dict size $boxes] == 5} {
  lassign [dict get $boxes u_quadrant0] q0_x0 q0_y0 q0_x1 q0_y1
  lassign [dict get $boxes u_quadrant1] q1_x0 q1_y0 q1_x1 q1_y1
  lassign [dict get $boxes u_quadrant2] q2_x0 q2_y0 q2_x1 q2_y1
  lassign [dict get $boxes u_quadrant3] q3_x0 q3_y0 q3_x1 q3_y1
  lassign [dict get $boxes u_global] g_x0 g_y0 g_x1 g_y1
  set channels [list \
    "west" [expr {$g_x0 - max($q0_x1, $q2_x1)}] \
    "east" [expr {min($q1_x0, $q3_x0) - $g_x1}] \
    "west quadrants" [expr {$q0_y0 - $q2_y1}] \
    "east quadrants" [expr {$q1_y0 - $q3_y1}] \
    "north of global" [expr {$height - $g_y1}]]
  foreach {name channel} $channels {
    lappend widths [format "%s %.2f" $name $channel]
    if {$channel > $widest_channel + 1e-6 || $channel <= 0} {
      lappend faults [format "channel %s is %.3f um" $name $channel]
    }
  }
  set strips [list west [expr {min($q0_x0, $q2_x0)}] east [expr {$width - max($q1_x1, $q3_x1)}] \
    south [expr {min($q2_y0, $q3_y0, $g_y0)}] north [expr {$height - max($q0_y1, $q1_y1, $g_y1)}]]
  foreach {name strip} $strips {
    lappend widths [format "%s strip %.2f" $name $strip]
    if {$strip < $narrowest_strip} {
      lappend faults [format "%s strip is %.3f um" $name $strip]
    }
  }
} else {
  lappend faults "partitions missing"
}
verdict channels [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults "; "] : [join $widths ", "]}]

# Pin sides
# Clusters 0-15 north and 16-31 south, each port straight out from its quadrant pin; the tile
# network in the west mouth and the register interface, step control, clk_ctrl and resets in the
# east mouth; trace_in north and trace_out south, bits 0-127 west of the die's middle; clk_step and
# the scan ports on the north edge of the middle column.
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [$bterm getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
}
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  set die [[ord::get_db_block] getDieArea]
  if {$y1 == [um [$die yMax]]} { return top }
  if {$y0 == [um [$die yMin]]} { return bottom }
  if {$x0 == [um [$die xMin]]} { return left }
  if {$x1 == [um [$die xMax]]} { return right }
  return inside
}
set faults {}
set checked 0
set east_ports {s_axi_* step_run step_restart step_index* load_mode clk_ctrl rst_step_n rst_ctrl_n}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $name]
  if {$box eq ""} {
    lappend faults "$name has no pin"
    continue
  }
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set edge [edge_of $box]
  set wanted ""
  set low 0
  set high 0
  if {[regexp {^cluster_(src|dst)\[([0-9]+)\]$} $name -> direction bit]} {
    set wanted [expr {$bit / 8 < 16 ? "top" : "bottom"}]
  } elseif {[string match tile_* $name]} {
    set wanted left
    lassign [list $q2_y1 $q0_y0] low high
  } elseif {[matches_any $name $east_ports]} {
    set wanted right
    lassign [list $q3_y1 $q1_y0] low high
  } elseif {[regexp {^trace_(in|out)\[([0-9]+)\]$} $name -> direction bit]} {
    set wanted [expr {$direction eq "in" ? "top" : "bottom"}]
    lassign [expr {$bit < 128 ? [list 0 [expr {$width / 2}]] : [list [expr {$width / 2}] $width]}] low high
  } elseif {[string match scan_* $name] || $name eq "clk_step"} {
    set wanted top
    lassign [list $g_x0 $g_x1] low high
  }
  if {$wanted eq ""} {
    lappend faults "$name belongs to no interface"
    continue
  }
  set along [expr {$wanted in {top bottom} ? $x : $y}]
  if {$edge ne $wanted} {
    lappend faults [format "%s on the %s edge, not %s" $name $edge $wanted]
  } elseif {$high > $low && ($along < $low || $along > $high)} {
    lappend faults [format "%s at %.2f, outside %.2f-%.2f" $name $along $low $high]
  } elseif {[[$tech findLayer [lindex $box 4]] getRoutingLevel] > [[$tech findLayer $top_routing_layer] getRoutingLevel]} {
    lappend faults "$name on [lindex $box 4]"
  } else {
    incr checked
  }
}

# Cluster ports face their quadrant pins, so the wires to them do not cross.
foreach quadrant {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3} {
  set inst [$block findInst $quadrant]
  if {$inst eq "NULL"} continue
  foreach entry [ports_facing $inst cluster_*] {
    lassign $entry port iterm
    set box [$iterm getBBox]
    set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lassign [pin_box $port] x0 y0 x1 y1
    if {abs(($x0 + $x1) / 2 - $pin_x) > 0.05} {
      lappend faults [format "%s is %.2f um off its pin on %s" $port [expr {($x0 + $x1) / 2 - $pin_x}] $quadrant]
    }
  }
}
verdict pins [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, first [lindex $faults 0]" : "$checked signal pins on their edges and stretches"}]

# Port buffers
# Every port that switches, the clocks aside, meets one buffer of its own, fixed within 10 um of
# the pin.
set faults {}
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  set terms [$net getITerms]
  if {[llength $terms] == 0 && [$bterm getIoType] eq "INPUT"} {
    continue
  }
  set inst [[lindex $terms 0] getInst]
  if {[llength $terms] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
    lappend faults "$name has no buffer of its own"
    continue
  }
  set pin [$bterm getBBox]
  set cell [$inst getBBox]
  set distance [um [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$cell xMin] + [$cell xMax]) / 2)
                          + abs(([$pin yMin] + [$pin yMax]) / 2 - ([$cell yMin] + [$cell yMax]) / 2)}]]
  if {$distance > $farthest_port_buffer || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults [format "%s has its buffer %.1f um away, %s" $name $distance [$inst getPlacementStatus]]
    continue
  }
  incr buffered
}
verdict port_buffers [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, first [lindex $faults 0]" : "$buffered ports with a fixed buffer beside the pin"}]

# Routing layers
# The top's supply pins are its M7 straps, and nothing of the top goes above M7.
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set faults {}
if {$max_routing_layer ne $top_routing_layer || $supply_pin_layer ne $top_routing_layer} {
  lappend faults "settings route to $max_routing_layer with supply pins on $supply_pin_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend faults "[$net getName] has a supply wire on [$layer getName]"
        break
      }
    }
  }
}
verdict layers [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, first [lindex $faults 0]" : "signals and supplies within M1-$top_routing_layer"}]

# Scan
# Each of the top's chains is traced from its scan_in port through buffers and SI pins, flop to
# flop by QN, to its scan_out port. Every top flop but the synchronizers' must be an SDFH on exactly
# one chain; a chain holds at most 300 flops of one clock, the one planned for it. The
# synchronizer flops stay plain and off the chains.
proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[output_term $inst] getNet]
      }
    }
  }
  return $found
}
set flops [dict create]
set faults {}
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[matches_any [$inst getName] $sync_flops]} {
    if {[string match SDFH* [$master getName]]} {
      lappend faults "synchronizer flop [$inst getName] is a scan flop"
    }
    incr plain
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    lappend faults "[$inst getName] is a [$master getName]"
  }
  dict set flops [$inst getName] 0
}
set lengths {}
foreach {chain clock} $top_chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend faults "scan_in\[$chain\] is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set roots {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend faults "chain $chain forks or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends on $target"
      }
      break
    }
    set name [$target getName]
    if {![dict exists $flops $name]} {
      lappend faults "chain $chain passes $name"
      break
    }
    if {[dict get $flops $name]} {
      lappend faults "$name is on two chains, or a chain loops"
      break
    }
    dict set flops $name 1
    incr length
    set root [clock_root [$target findITerm CLK]]
    if {$root ni $roots} {
      lappend roots $root
    }
    set net [[$target findITerm QN] getNet]
  }
  lappend lengths $length
  if {$length > $longest_chain || $length == 0} {
    lappend faults "chain $chain has $length flops"
  }
  if {[llength $roots] > 1} {
    lappend faults "chain $chain mixes the clocks [join $roots {, }]"
  } elseif {[llength $roots] == 1 && $roots ne $clock} {
    lappend faults "chain $chain is on $roots, not $clock"
  }
}
set off_chain 0
dict for {name used} $flops {
  if {!$used} {
    incr off_chain
  }
}
if {$off_chain > 0} {
  lappend faults "$off_chain flops on no chain"
}
verdict chains [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, first [lindex $faults 0]" :
         "[dict size $flops] flops in [llength $lengths] chains of [join $lengths /], $plain synchronizer flops off them"}]

if {$failures > 0} {
  puts "check_top_floorplan: $failures rules failed"
  exit 1
}
puts "check_top_floorplan: all rules pass"
exit 0
