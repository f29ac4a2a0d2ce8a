# Layout picture of a DEF: cells, macros and pins
source [file dirname [info script]]/kit.tcl

read_physical_views
read_def $::env(DEF_FILE)

# One pixel a row, since cells under a pixel high are not drawn. The supply grid, taps, names and
# pin shapes are left out: they hide the placement at this scale and swell the file. A routed layout
# is drawn coarser, which keeps its wires under 300 kB.
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.27}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE_FILE)
