# Procedures of the B0 ECO on a routed database

# Logic cells by name, with master, origin and orientation
# Fill and taps are left out, since the ECO takes the fill out and puts it back, and the taps never move.
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $cells
}

# Cells added, removed, resized and moved since a snapshot
proc cell_changes {before} {
  set after [cell_snapshot]
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $before $name] master x y orient
    lassign $state new_master new_x new_y new_orient
    if {$new_master ne $master} {
      dict lappend changes resized $name
    } elseif {$new_x != $x || $new_y != $y || $new_orient ne $orient} {
      dict lappend changes moved $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Legalize the new and resized cells only
# Every other cell is locked in place while the detailed placer runs, and freed again after it.
proc place_changed_cells {before} {
  set changes [cell_changes $before]
  set free [lsort [concat [dict get $changes added] [dict get $changes resized]]]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[lsearch -exact -sorted $free [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Signal nets with a pin on a changed cell, whose wires must go
proc changed_nets {changes} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

# Change counts against the A0 database, for the run's report
proc report_cell_changes {changes start_count file} {
  set channel [open $file w]
  set total 0
  foreach kind {added removed resized moved} {
    set count [llength [dict get $changes $kind]]
    incr total $count
    puts $channel "cells_${kind} $count"
  }
  puts $channel "cells_changed $total"
  puts $channel "cells_at_start $start_count"
  puts $channel "changed_pct [format %.2f [expr {100.0 * $total / $start_count}]]"
  close $channel
  puts "eco: [dict size $changes] kinds, $total cells changed of $start_count"
}
