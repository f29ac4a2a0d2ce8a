# Layout picture of the top: partitions, cells and pins
source [file dirname [info script]]/../lib/kit.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/partitions.tcl

read_physical_views
read_partition_abstracts
read_def $::env(DEF_FILE)

# One pixel a row, as for the partitions. The partitions show as their outlines and names, with
# the top's cells in the strips and channels around them. A routed top is drawn coarser, which keeps
# its wires under 300 kB.
set resolution [expr {[info exists ::env(ROUTED)] ? 0.4 : 0.27}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE_FILE)
