# Global partition detailed route
set block_dir [file dirname [info script]]
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/../lib/backend.tcl
source $block_dir/../lib/eco.tcl
source $block_dir/setup.tcl
set_thread_count $route_threads

open_corner_stage groute $timing_corners

# Guides for the detailed route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route
estimate_parasitics -global_routing
read_stage_constraints 1
set_macro_hold_margin $macro_master $hold_uncertainty $macro_hold_margin

# Detailed route
detailed_route -output_drc $build_dir/route/drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
check_wiring

# Repair on the routed wires
# Detours at the mouth of a crowded channel appear only once the nets are routed. Where the settings ask
# for it, the nets over the transition limit and the ends that miss hold on the extracted wires are
# repaired, the new and resized cells are legalized around the locked rest, and only the changed nets
# are routed again, for as many rounds as the settings give, since a new buffer's own wire can need one.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  extract_parasitics
  write_spef $build_dir/route/repair.spef
  read_spef $build_dir/route/repair.spef
  read_stage_constraints 1
  set_macro_hold_margin $macro_master $hold_uncertainty $macro_hold_margin
  set start [cell_snapshot]
  global_route -start_incremental
  repair_design
  repair_hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
  place_changed_cells $start
  set changes [cell_changes $start]
  report_cell_changes $changes [dict size $start] $build_dir/route/repair_$round.rpt
  foreach net [changed_nets $changes] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/route/repair_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  check_wiring
}

# Timing on extracted wires
extract_parasitics -for_timing
report_corner_timing route $timing_corners
save_stage route
