# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitches from the placed partitions
# The top's rows lie only in the strips and channels, so every strip and channel needs straps of its
# own. The vertical straps (M5, M7) are pitched so that a pair runs down the middle of both vertical
# channels, and the horizontal ones (M6) so that a pair runs along the middle of the south strip, of
# the north strip and, halfway, of the channels between stacked quadrants. The pitches stay near the
# partitions' own, 5.4 um on M5 and 10.8 um on M6, and M7 repeats every 10.8 um or so across the
# partitions to cross each of their M6 supply pins many times.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set west_middle [expr {(max($q0_x1, $q2_x1) + $g_x0) / 2}]
set east_middle [expr {(min($q1_x0, $q3_x0) + $g_x1) / 2}]
set south_middle [expr {($core_y0 + min($q2_y0, $q3_y0, $g_y0)) / 2}]
set north_middle [expr {(max($q0_y1, $q1_y1, $g_y1) + $core_y1) / 2}]

# Pitch near the wanted one that divides the span into a multiple of the given number of steps,
# and the offset from the core edge to the centre line of the first strap of a pair centred on the
# start of the span
proc strap_pattern {start end wanted multiple width spacing origin} {
  set steps [expr {$multiple * max(1, round(($end - $start) / $wanted / $multiple))}]
  set pitch [expr {($end - $start) / $steps}]
  set first [expr {$start - ($width + $spacing) / 2 - $origin}]
  set offset [expr {$first - floor($first / $pitch) * $pitch}]
  return [list [format %.4f $pitch] [format %.4f $offset]]
}
lassign [strap_pattern $west_middle $east_middle 5.4 1 0.12 0.072 $core_x0] m5_pitch m5_offset
lassign [strap_pattern $south_middle $north_middle 10.8 2 0.288 0.096 $core_y0] m6_pitch m6_offset
lassign [strap_pattern $west_middle $east_middle 10.8 1 0.544 0.096 $core_x0] m7_pitch m7_offset
puts "grid: M5 every $m5_pitch um, M6 every $m6_pitch um, M7 every $m7_pitch um"

# Standard cell grid
# Rails on M1 and M2 follow the rows, M5 straps take them up to M6 and M7. M7 is the top's supply
# pin layer and crosses the partitions, where it meets their M6 supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts V6 cuts 34 nm apart, and the kit's rules want 45, which the sign-off deck alone
# catches. A cut pitch of 80 nm on both axes leaves 48.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Partitions
# Their supply pins are the M6 straps of their own grids. This grid only drops the M6-M7 vias where
# the top's M7 straps cross them.
define_pdn_grid -name partitions -macro -cells {xbar_quadrant xbar_global} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen
