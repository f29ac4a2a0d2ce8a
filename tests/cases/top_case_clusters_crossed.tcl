# Two cluster ports of u_quadrant1 swapped along the north edge, so their wires would cross
# expect: pins
set first [pin_centre {cluster_src[64]}]
set second [pin_centre {cluster_src[120]}]
place_pin -pin_name {cluster_src[64]} -layer M5 -location [list [expr {[lindex $second 0] + 0.048}] [lindex $second 1]] \
  -force_to_die_boundary
place_pin -pin_name {cluster_src[120]} -layer M5 -location [list [expr {[lindex $first 0] + 0.048}] [lindex $first 1]] \
  -force_to_die_boundary
