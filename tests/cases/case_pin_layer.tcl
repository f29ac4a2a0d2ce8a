# A bus pin put on M7, above the partition's routing layers
# expect: layers
place_pin -pin_name {bcast_in[10]} -layer M7 -location {150.0 100.0} -force_to_die_boundary
