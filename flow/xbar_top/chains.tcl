# Scan at the top: flop swap with the synchronizers left out, and chains by clock on given ports
source [file dirname [info script]]/../lib/scan.tcl

proc is_kept_flop {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap to scan flops
# As in the partitions, each DFFHQNxN becomes the SDFHxN of its threshold with SE on the scan
# enable, except the flops that match the kept patterns. The synchronizer flops stay plain, so no
# chain can pass through or end on a synchronizer's first stage.
proc swap_top_scan_flops {scan_enable_port kept} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set left 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* $master_name]
        || [string match SDFH* $master_name]} {
      continue
    }
    set name [$inst getName]
    if {[is_kept_flop $name $kept]} {
      incr left
      continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
      error "flop $name ($master_name) has no scan twin"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, $left synchronizer flops left plain"
}

# Chain stitching
# domain_ports maps each clock root to the scan port numbers of its chains. Each domain's flops are
# cut into that many chains by location, turning back toward the scan ports' edge. QN feeds the next
# SI, so the chains invert. The scan output port leaves the tie cell that the RTL gave it, and each
# end gets its own port buffer, as every other switching port has.
proc stitch_top_chains {domain_ports max_length edge buffer_cell} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [scan_flops] {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
  foreach domain [dict keys $domains] {
    if {![dict exists $domain_ports $domain]} {
      error "scan: [llength [dict get $domains $domain]] flops on $domain, which has no chains"
    }
  }

  dict for {domain ports} $domain_ports {
    if {![dict exists $domains $domain]} {
      error "scan: no scan flops on $domain"
    }
    set members [dict get $domains $domain]
    set orders [chain_orders $members [llength $ports] $edge]
    if {[llength $orders] != [llength $ports]} {
      error "scan: [llength $orders] chains made on $domain, [llength $ports] wanted"
    }
    foreach order $orders port $ports {
      if {[llength $order] > $max_length} {
        error "scan: chain $port has [llength $order] flops, over $max_length"
      }
      set scan_in [$block findBTerm "scan_in\[$port\]"]
      set scan_out [$block findBTerm "scan_out\[$port\]"]
      set previous [$scan_in getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$port"]
        $scan_in connect $previous
      }
      foreach inst $order {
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

      # The last QN keeps its functional loads, so the output buffer is put in by hand, between
      # that net and the port alone.
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] scan_out_${port}_buffer]
      set port_net [odb::dbNet_create $block scan_out_${port}_port]
      foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} {
          $term connect $previous
        } elseif {[$term isOutputSignal]} {
          $term connect $port_net
        }
      }
      $scan_out connect $port_net
      set input_buffer [insert_buffer -buffer_cell $buffer_cell -net [[$scan_in getNet] getName] \
        -buffer_name scan_in_${port}_buffer]
      set_dont_touch [get_cells [list [$buffer getName] [get_full_name $input_buffer]]]
      set_dont_touch [get_nets [list [$port_net getName] [[$scan_in getNet] getName]]]
      puts "scan: chain $port on $domain has [llength $order] flops"
    }
  }
}
