# Partitions, pins and fixed cells at the top

proc read_partition_abstracts {} {
  global partition_levels views_root
  foreach level $partition_levels {
    read_lef $views_root/$level/views/$level.lef
  }
}

# Slow views only: the top is placed against setup at SS, like the partitions.
proc read_partition_timing {} {
  global partition_levels views_root
  foreach level $partition_levels {
    read_corner_library slow $views_root/$level/views/${level}_slow.lib
  }
}

proc open_top_stage {stage} {
  global design build_dir
  read_db $build_dir/$stage/$design.odb
  read_timing_views
  read_partition_timing
  read_layout_modes
  set_wire_values
}

proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      return [$box getTechLayer]
    }
  }
  return NULL
}

# Whether a coordinate (dbu) lies on a track of the layer, across its direction
proc on_track {layer coordinate} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set count [$grid getNumGridPatternsX]
    set pattern getGridPatternX
  } else {
    set count [$grid getNumGridPatternsY]
    set pattern getGridPatternY
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [$grid $pattern $index] origin lines step
    set offset [expr {$coordinate - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $lines} {
      return 1
    }
  }
  return 0
}

# Pins of an instance off the top's tracks, counted along one axis
proc pins_off_track {inst direction} {
  set off 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set layer [pin_layer $iterm]
    if {$layer eq "NULL" || [$layer getDirection] ne $direction} {
      continue
    }
    set box [$iterm getBBox]
    if {$direction eq "VERTICAL"} {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![on_track $layer $centre]} {
      incr off
    }
  }
  return $off
}

# Partition placement
# The partition goes to the spot nearest (x, y) in um on the site and row grid at which every pin
# falls on a track of the top. A mirrored copy's pins fall between tracks wherever its edge is off
# the track pitch, and the router could not reach them there. Each axis is searched over one whole
# period of the two grids (8 sites across, 8 rows up or down): toward both sides (nearest), or only
# up or only down where a strip or channel must not grow.
proc search_steps {mode} {
  switch $mode {
    nearest { return {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} }
    up      { return {0 1 2 3 4 5 6 7 8} }
    down    { return {0 -1 -2 -3 -4 -5 -6 -7 -8} }
  }
  error "no search $mode"
}

proc place_partition {name x y orientation x_search y_search} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "partition $name not found"
  }

  set x [expr {[$core xMin] + round((round($x * $dbu) - [$core xMin]) / double($site_width)) * $site_width}]
  set y [expr {[$core yMin] + round((round($y * $dbu) - [$core yMin]) / double($row_height)) * $row_height}]
  foreach axis {x y} direction {VERTICAL HORIZONTAL} step [list $site_width $row_height] mode [list $x_search $y_search] {
    set start [set $axis]
    set found 0
    foreach count [search_steps $mode] {
      set $axis [expr {$start + $count * $step}]
      $inst setPlacementStatus PLACED
      place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orientation -exact
      if {[pins_off_track $inst $direction] == 0} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "partition $name: no spot near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) puts its pins on tracks"
    }
  }
  $inst setPlacementStatus FIRM
  puts [format "partition %s %s at (%.3f, %.3f)" $name $orientation [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Top ports wired to the pins of one instance whose names match a pattern, straight or through the
# port's own buffer
proc ports_facing {inst pattern} {
  set ports {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set nets [list $net]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [string match BUF* [[$cell getMaster] getName]]} {
        foreach term [$cell getITerms] {
          if {[$term getNet] ne "NULL" && [$term getNet] ne $net && [[$term getMTerm] getSigType] eq "SIGNAL"} {
            lappend nets [$term getNet]
          }
        }
      }
    }
    foreach side $nets {
      foreach bterm [$side getBTerms] {
        lappend ports [list [$bterm getName] $iterm]
      }
    }
  }
  return $ports
}

# Each port straight out from the partition pin that it is wired to, on the die edge behind that
# pin and on the pin's layer
proc place_facing_pins {inst pattern} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [$inst getBBox]
  set placed 0
  foreach entry [ports_facing $inst $pattern] {
    lassign $entry port iterm
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box yMax] == [$outline yMax]} {
      set y [expr {double([$die yMax]) / $dbu}]
    } elseif {[$box yMin] == [$outline yMin]} {
      set y [expr {double([$die yMin]) / $dbu}]
    } elseif {[$box xMin] == [$outline xMin]} {
      set x [expr {double([$die xMin]) / $dbu}]
    } else {
      set x [expr {double([$die xMax]) / $dbu}]
    }
    place_pin -pin_name $port -layer [[pin_layer $iterm] getName] -location [list $x $y] -force_to_die_boundary
    incr placed
  }
  return $placed
}

# Ports spread evenly along a stretch of one edge (um), in the order given, taking the layers in turn
proc spread_on_layers {edge from to ports layers} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {double($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      top    { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
      bottom { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
      left   { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
      right  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
    }
    place_pin -pin_name $port -layer [lindex $layers [expr {$index % [llength $layers]}]] -location $location \
      -force_to_die_boundary
    incr index
  }
}

# Centre of a port's pin (um)
proc pin_centre {port} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_layer_name {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}

# Cells beside their pins
# Each port's buffer, and each instance that the pattern list names, goes onto the pin of its port.
# Legal placement then moves it into the nearest free site, and it is fixed there. Patterns come in
# pairs: an instance name pattern with the bit number in brackets, and the port that takes that bit.
# Cells fixed before are left as they are.
proc fix_beside_pins {clock_ports patterns} {
  set block [ord::get_db_block]
  set targets {}
  foreach bterm [$block getBTerms] {
    set terms [[$bterm getNet] getITerms]
    if {[$bterm getName] in $clock_ports || [llength $terms] != 1} {
      continue
    }
    set inst [[lindex $terms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend targets [list $inst $bterm]
    }
  }
  foreach {pattern port} $patterns {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [regexp {\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
        lappend targets [list $inst [$block findBTerm "$port\[$bit\]"]]
      }
    }
  }
  set moved {}
  foreach target $targets {
    lassign $target inst bterm
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set box [$bterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    lappend moved $inst
  }
  detailed_placement
  foreach inst $moved {
    $inst setPlacementStatus FIRM
  }
  puts "fixed beside their pins: [llength $moved] cells"
}
