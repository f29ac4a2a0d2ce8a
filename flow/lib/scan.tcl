# Scan insertion on the database: flop swap and chain stitching

# Swap to scan flops
# Each DFFHQNxN becomes SDFHxN of the same threshold, with D, CLK and QN kept and SE on the scan
# enable. SI stays open until the chains are stitched. A flop of any other kind is an error,
# since it would leave a register off the chains.
proc swap_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* $master_name]} {
      continue
    }
    if {[string match SDFH* $master_name]} {
      continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
      error "flop [$inst getName] ($master_name) has no scan twin"
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# Clock root of a pin
# Follows the clock net back through buffers, inverters and clock gates to a port, so that chains
# can be kept to one clock domain.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input NULL
    foreach pin {CLK A} {
      set term [$cell findITerm $pin]
      if {$term ne "NULL"} {
        set input $term
        break
      }
    }
    if {$input eq "NULL"} {
      return "[$cell getName]/[[$driver getMTerm] getName]"
    }
    set net [$input getNet]
  }
  return unknown
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Chain order
# The flops of one domain are cut into equal slabs along the edge that holds the scan ports. Each
# slab is one chain, shaped as a U: out from that edge through the lower half of the slab and back
# through the upper half, so that both ends of every chain lie near the scan ports.
proc chain_orders {flops chains edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
      right  { set depth [expr {[$die xMax] - $x}]; set along $y }
      left   { set depth [expr {$x - [$die xMin]}]; set along $y }
      top    { set depth [expr {[$die yMax] - $y}]; set along $x }
      bottom { set depth [expr {$y - [$die yMin]}]; set along $x }
      default { error "scan: no edge $edge" }
    }
    lappend keyed [list $along $depth $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set length [expr {int(ceil(double([llength $keyed]) / $chains))}]
  set orders {}
  for {set start 0} {$start < [llength $keyed]} {incr start $length} {
    set slab [lrange $keyed $start [expr {$start + $length - 1}]]
    set half [expr {[llength $slab] / 2}]
    set order {}
    foreach item [lsort -integer -index 1 [lrange $slab 0 [expr {$half - 1}]]] {
      lappend order [lindex $item 2]
    }
    foreach item [lsort -integer -decreasing -index 1 [lrange $slab $half end]] {
      lappend order [lindex $item 2]
    }
    lappend orders $order
  }
  return $orders
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $term connect $net
  }
  return $net
}

# Chain stitching
# The flops of each clock domain are shared out over the chains in proportion. QN feeds the next
# SI, so the chains invert. The scan output port is taken off the tie cell that the RTL left on it
# and joined to the last QN. A chain that would end on the first stage of a synchronizer is ended
# one flop earlier.
proc stitch_scan_chains {chains max_length edge sync_first_patterns} {
  set block [ord::get_db_block]
  set flops [scan_flops]
  set total [llength $flops]
  if {$total == 0} {
    error "scan: no scan flops to stitch"
  }

  set domains [dict create]
  foreach inst $flops {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }

  set chain_lists {}
  set remaining_chains $chains
  set remaining_flops $total
  foreach domain [lsort [dict keys $domains]] {
    set members [dict get $domains $domain]
    set share [expr {max(1, round(double([llength $members]) / $remaining_flops * $remaining_chains))}]
    if {[dict size $domains] == 1} {
      set share $chains
    }
    foreach order [chain_orders $members $share $edge] {
      lappend chain_lists $order
    }
    incr remaining_chains -$share
    incr remaining_flops -[llength $members]
    puts "scan: domain $domain has [llength $members] flops in $share chains"
  }
  if {[llength $chain_lists] != $chains} {
    error "scan: [llength $chain_lists] chains made, $chains wanted"
  }

  set index 0
  foreach chain $chain_lists {
    if {[llength $chain] > $max_length} {
      error "scan: chain $index has [llength $chain] flops, over $max_length"
    }
    set last [lindex $chain end]
    foreach pattern $sync_first_patterns {
      if {[string match $pattern [$last getName]] && [llength $chain] > 1} {
        set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
        break
      }
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $previous
    }
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst QN]
    }

    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
      remove_dead_drivers $tied
    }
    $scan_out connect $previous
    incr index
  }
  puts "scan: $total flops in $chains chains"
}

# Tie cells left driving nothing go, with their nets
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
