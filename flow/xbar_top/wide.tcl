# Layout settings of the wide-macro derivative, read after setup.tcl
# The top keeps release 1.0's floorplan and places the derivative's partition views in it. It is built to
# the revised fast-corner guidance (10 ps of hold uncertainty), as the 1.2 GHz grade's top was.

# Hold after routing
# The grade's top missed hold by 0.86 ps at FF on a cluster input into a quadrant once routed, where the
# flow's extraction read +6.8 ps. Every end with less than 10 ps of hold on the extracted wires gets its
# delay after routing, and an end that repair leaves short gets a BUFx2 at its pin.
set route_hold_margin 10
set route_hold_cell BUFx2_ASAP7_75t_L
