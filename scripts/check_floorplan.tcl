# Floorplan and scan check of a placed partition

set level $::env(LEVEL)
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/lib/kit.tcl
source $flow_dir/$level/setup.tcl

# Targets of the plan, which the flow's settings must keep
# A grade's or derivative's settings (GRADE_SETTINGS, read by setup.tcl) may give their own utilization
# and macro count in floorplan_targets, and their own largest_channel.
set targets [dict get {
  xbar_quadrant {utilization 46 macros 6}
  xbar_global {utilization 44 macros 6}
} $level]
if {[info exists floorplan_targets]} {
  set targets [dict merge $targets $floorplan_targets]
}
set utilization_tolerance 1.5
if {![info exists largest_channel]} {
  set largest_channel 12.0
}
set top_routing_layer M6
set chains_wanted 10
set longest_chain 300

# Placement and repair may add up to 9 points to the start, which leaves room for the clock tree and
# hold repair. A scan_en net with over 64 loads would mean that no buffer tree was built.
set placed_utilization_limit 55
set scan_enable_fanout 64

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
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Outline
set core_ok [expr {abs([um [$core dx]] - $core_width) < 0.01 && abs([um [$core dy]] - $core_height) < 0.01}]
set die_ok [expr {abs([um [$die dx]] - $die_width) < 0.01 && abs([um [$die dy]] - $die_height) < 0.01}]
verdict outline [expr {$core_ok && $die_ok}] \
  [format "core %.3f x %.3f um, die %.3f x %.3f um" [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]]]

# Utilization
# Cells (taps too) and macros over the core. The start is read from the floorplan's DEF, whose
# masters are the same library cells.
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
proc def_utilization {path} {
  set stream [open $path]
  set inside 0
  set area 0.0
  set areas [dict create]
  while {[gets $stream line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      if {![dict exists $areas $master]} {
        dict set areas $master [master_area $master]
      }
      set area [expr {$area + [dict get $areas $master]}]
    }
  }
  close $stream
  return [expr {100.0 * $area / ([um [$::core dx]] * [um [$::core dy]])}]
}
set target [dict get $targets utilization]
set start [def_utilization $::env(FLOORPLAN_DEF)]
set placed [def_utilization $::env(PLACED_DEF)]
verdict utilization [expr {$target_utilization == $target && abs($start - $target) <= $utilization_tolerance
                           && $placed <= $placed_utilization_limit}] \
  [format "setting %s%%, target %s%%, start %.1f%%, placed %.1f%% (limit %s%%)" \
    $target_utilization $target $start $placed $placed_utilization_limit]

# Macros
# Each stands where the macro row puts it: its orientation, fixed, inside the core, clear of the
# others. Its pin edge (west in R0 and MX, east in MY and R180) faces a channel at least as wide as
# the setting, and never over the plan's largest channel (12 um in release 1.0) between a pair.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    dict set macros [$inst getName] $inst
  }
}
set macro_list {}
foreach name [lsort -dictionary [dict keys $macros]] {
  lappend macro_list [dict get $macros $name]
}
set faults {}
if {[llength $macro_list] != [dict get $targets macros]} {
  lappend faults "[llength $macro_list] macros"
}
set entries {}
if {[info exists macro_rows]} {
  foreach row $macro_rows {
    lappend entries {*}[lindex $row 1]
  }
} else {
  set entries $macro_row
}
proc pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    return [list west [$box xMin]]
  }
  return [list east [$box xMax]]
}
foreach entry $entries {
  lassign $entry index orientation
  set inst [lindex $macro_list $index]
  if {$inst eq ""} {
    lappend faults "macro $index missing"
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    lappend faults "$name is [$inst getOrient], not $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  lassign [pin_edge $inst] side edge
  set limit [expr {$side eq "west" ? [$core xMin] : [$core xMax]}]
  foreach other $macro_list {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
    if {[$second yMax] <= [$box yMin] || [$second yMin] >= [$box yMax]} continue
    if {$side eq "west" && [$second xMax] <= $edge} {
      set limit [expr {max($limit, [$second xMax])}]
    } elseif {$side eq "east" && [$second xMin] >= $edge} {
      set limit [expr {min($limit, [$second xMin])}]
    }
  }
  set channel [um [expr {abs($edge - $limit)}]]
  if {$channel < $macro_channel - 0.01} {
    lappend faults [format "$name pins face %.2f um, under %.2f" $channel $macro_channel]
  }
}
# A pair turned R180 | R0 stands up to one step of the M4 track grid (2.16 um) off level, since the
# turned macro's pins reach the tracks at other rows than the upright one's.
set pair_offset [expr {round(2.16 * $dbu)}]
foreach pair $macro_pairs {
  lassign $pair first second
  set west [lindex $macro_list $first]
  set east [lindex $macro_list $second]
  if {$west eq "" || $east eq ""} continue
  lassign [pin_edge $west] west_side west_edge
  lassign [pin_edge $east] east_side east_edge
  set channel [um [expr {$east_edge - $west_edge}]]
  set offset [expr {abs([[$west getBBox] yMin] - [[$east getBBox] yMin])}]
  if {$west_side ne "east" || $east_side ne "west" || $offset > $pair_offset} {
    lappend faults "macros $first and $second are no mirrored pair facing one channel"
  } elseif {$channel > $largest_channel + 0.06} {
    lappend faults [format "channel of macros $first and $second is %.2f um" $channel]
  }
}
verdict macros [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults "; "] : "[llength $macro_list] macros in mirrored pairs, pin edges on open channels"}]

# Keep-outs
# No standard cell may enter a macro's halo.
set halos {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macro_list {
  set box [$inst getBBox]
  lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $halos {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend intruders "[$inst getName] in the halo of $name"
    }
  }
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict keepout [expr {[llength $intruders] == 0 && $unplaced == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" :
         "no cell within $macro_halo um of a macro, $unplaced unplaced"}]

# Pins
# Every signal port is on the edge and stretch of its group, on the layer that runs across that
# edge. The supply pins are on the supply layer.
set expected [dict create]
foreach group $pin_groups {
  lassign $group edge from to ports
  foreach port $ports {
    dict set expected $port [list $edge $from $to]
  }
}
set faults {}
set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend faults "$name has a pin on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {![dict exists $expected $name]} {
    lappend faults "$name belongs to no pin group"
    continue
  }
  lassign [dict get $expected $name] edge from to
  set layer [expr {$edge in {top bottom} ? $pin_layer_vertical : $pin_layer_horizontal}]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend faults "$name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch $edge {
    top    { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along $x }
    bottom { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along $x }
    left   { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along $y }
    right  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along $y }
  }
  if {!$on_edge || $along < $from || $along > $to} {
    lappend faults [format "%s at (%.2f, %.2f), not on %s %.1f-%.1f" $name $x $y $edge $from $to]
  } elseif {[[$box getTechLayer] getName] ne $layer} {
    lappend faults "$name on [[$box getTechLayer] getName], not $layer"
  } else {
    incr placed_pins
  }
}
verdict pins [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, first [lindex $faults 0]" : "$placed_pins signal pins on their edges"}]

# Routing layers
# The partition routes on M1 to M6 and has its supply pins on M6, so the top's M7 straps meet them.
# The placed design has no signal wires yet: the settings, pins and supply wires are checked.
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
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict layers [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, first [lindex $faults 0]" : "signals and supplies within M1-$top_routing_layer"}]

# Scan
# Each chain is traced from scan_in[k] through buffers to SI pins, flop to flop by QN, up to
# scan_out[k]. Every flop must be an SDFH on exactly one chain, each chain on one clock and at most
# 300 flops long, and none may end on a synchronizer's first stage.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|CKINV|HB)} $master]
}
proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}
proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}
# Scan inputs and ports reached from a net through repeaters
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
      } elseif {[is_repeater $inst]} {
        lappend nets [[output_term $inst] getNet]
      }
    }
  }
  return $found
}
proc clock_root {term} {
  set net [$term getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return unknown
}

set flops [dict create]
set faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {![string match SDFH* [$master getName]]} {
    lappend faults "[$inst getName] is a [$master getName]"
  }
  dict set flops [$inst getName] 0
}
set lengths {}
for {set chain 0} {$chain < $chains_wanted} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend faults "scan_in\[$chain\] is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set roots {}
  set last NULL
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
    set last $target
    set net [[$target findITerm QN] getNet]
  }
  lappend lengths $length
  if {$length > $longest_chain} {
    lappend faults "chain $chain has $length flops"
  }
  if {[llength $roots] > 1} {
    lappend faults "chain $chain mixes the clocks [join $roots {, }]"
  }
  if {$last ne "NULL"} {
    foreach pattern $sync_first_stages {
      if {[string match $pattern [$last getName]]} {
        lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
      }
    }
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
if {$scan_chains != $chains_wanted || $scan_max_length != $longest_chain} {
  lappend faults "settings ask for $scan_chains chains of up to $scan_max_length"
}
verdict chains [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, first [lindex $faults 0]" :
         "[dict size $flops] flops in $chains_wanted chains of [join $lengths /]"}]

# Scan enable
# Every SE pin is reached from scan_en through buffers and an even number of inverters, and no net
# of that tree drives more than the fanout limit.
set faults {}
set widest 0
set reached 0
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set seen [dict create]
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net inversions
  set nets [lrange $nets 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    incr loads
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SE" && [string match SDFH* [[$inst getMaster] getName]]} {
      incr reached
      if {$inversions % 2} {
        lappend faults "[$inst getName]/SE sees scan_en inverted"
      }
    } elseif {[is_repeater $inst]} {
      lappend nets [list [[output_term $inst] getNet] [expr {$inversions + [is_inverter $inst]}]]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
if {$reached != [dict size $flops]} {
  lappend faults "scan_en reaches $reached of [dict size $flops] scan flops"
}
if {$widest > $scan_enable_fanout} {
  lappend faults "a scan_en net drives $widest loads"
}
verdict scan_enable [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, first [lindex $faults 0]" :
         "$reached SE pins through a tree of at most $widest loads a net"}]

if {$failures > 0} {
  puts "check_floorplan $level: $failures rules failed"
  exit 1
}
puts "check_floorplan $level: all rules pass"
exit 0
