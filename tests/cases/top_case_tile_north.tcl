# A tile network pin moved from the west mouth to the north edge
# expect: pins
place_pin -pin_name {tile_src[3]} -layer M5 -location {100.0 400.0} -force_to_die_boundary
