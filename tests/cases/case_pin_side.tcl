# A cluster source pin moved from the north edge to the east edge
# expect: pins
place_pin -pin_name {cluster_src[3]} -layer M4 -location {150.0 120.0} -force_to_die_boundary
