# Layout settings of the 1.2 GHz grade, read after setup.tcl
# The grade starts from release 1.0's settings; what it changes stands here, with the run that showed why.

# Hold after routing
# In the first whole run of the grade's top, a cluster input into u_quadrant3 with no delay cell missed hold
# by 0.86 ps at FF, where the flow's extraction read +6.8 ps and its global route more still. Sign-off took
# a reference register 2.5 ps later and put the clock at the quadrant's pin 10 ps later. Once routed, every
# end with less than 10 ps of hold on the extracted wires gets its delay, and its nets are routed again. An end
# that repair leaves short of it (RSZ-0064, the same cluster input in run 14) gets a BUFx2 at its pin: an HB2
# there drove the partition pin at 86 ps of transition (run 15).
set route_hold_margin 10
set route_hold_cell BUFx2_ASAP7_75t_L
