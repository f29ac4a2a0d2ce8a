# Floorplan procedures of both partitions

# Port names of bus bits, first to last in the order given
proc bus_bits {name first last} {
  set step [expr {$last >= $first ? 1 : -1}]
  set bits {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Bits of two buses taken in turn, as a0 b0 a1 b1 ...
proc interleave {first second} {
  set bits {}
  foreach a $first b $second {
    if {$a ne ""} { lappend bits $a }
    if {$b ne ""} { lappend bits $b }
  }
  return $bits
}

# Macros of one master, in the order of their names (index 0 first)
proc macros_of_master {master} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend ordered [dict get $found $name]
  }
  return $ordered
}

# Macro row
# Each entry is {index orientation gap}: the macro's index in name order, its orientation, and the
# space left before it, from the core edge or from the macro before. Positions are rounded up to the
# site grid, so a channel can come out a fraction of a site wider than asked. The row's lower edge
# sits at y (um from the core's lower edge), rounded down to a row, and each macro then takes the
# nearest row at which its pins, in its orientation, lie on their layer's tracks.
proc place_macro_row {master row y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set macros [macros_of_master $master]

  set cursor [$core xMin]
  set row_bottom [expr {[$core yMin] + int(floor(round($y * $dbu) / double($row_height))) * $row_height}]
  foreach entry $row {
    lassign $entry index orientation gap
    set inst [lindex $macros $index]
    set bottom [on_track_bottom [$inst getMaster] $row_bottom $orientation]
    set x [expr {$cursor + round($gap * $dbu)}]
    set x [expr {[$core xMin] + int(ceil(($x - [$core xMin]) / double($site_width))) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($bottom) / $dbu}]] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set cursor [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# Pins spread along a stretch of one edge
# The ports are cut into runs of a few pins, each kept together and in order in its own equal
# share of the stretch, so that the pins spread over the whole stretch in the order given.
proc spread_pins {edge from to ports run} {
  set runs [expr {int(ceil(double([llength $ports]) / $run))}]
  set share [expr {double($to - $from) / $runs}]
  for {set index 0} {$index < $runs} {incr index} {
    set start [expr {$from + $index * $share}]
    set names [lrange $ports [expr {$index * $run}] [expr {($index + 1) * $run - 1}]]
    set_io_pin_constraint -region $edge:[format %.3f $start]-[format %.3f [expr {$start + $share}]] \
      -pin_names $names -group -order
  }
}

# Macro pins on tracks
# A macro's pins on a horizontal layer meet that layer's tracks only at some rows, which repeat every
# least common multiple of the row height and the track pitch (2.16 um for M4 on ASAP7). Off them,
# the router finds no access to any pin. The nearest such row that keeps the macro inside the core
# is taken.
proc on_track_bottom {master bottom {orientation R0}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set pin_y ""
  foreach term [$master getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} {
      continue
    }
    foreach shape [[lindex [$term getMPins] 0] getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getDirection] eq "HORIZONTAL"} {
        set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        break
      }
    }
    if {$pin_y ne ""} {
      break
    }
  }
  if {$pin_y eq ""} {
    return $bottom
  }

  # A macro turned upside down (R180, MX) has its pins at the mirrored height
  if {$orientation in {R180 MX}} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  for {set shift 0} {$shift <= $step} {incr shift} {
    foreach candidate [list [expr {$bottom + $shift * $row_height}] [expr {$bottom - $shift * $row_height}]] {
      if {$candidate < [$core yMin] || $candidate + [$master getHeight] > [$core yMax]} {
        continue
      }
      if {($candidate + $pin_y - $origin) % $step == 0} {
        return $candidate
      }
    }
  }
  error "floorplan: no row puts the pins of [$master getName] on the tracks of [$layer getName]"
}
