Top channels and global route
=============================

The first global route of the top (M2-M7, partitions closed on M1-M6, a quarter of each layer kept
for detailed routing) did not converge on the placed floorplan, whose vertical channels beside the
global were 5.13 um (east) and 5.40 um (west)::

    [WARNING GRT-1285] 598 nets must cross the edge of the area from (239.4, 171.0) to (245.7, 242.2) um,
      but at these settings the router counts 444 tracks across it, so the route can't finish.
    [INFO GRT-9011] Tightest area (245.1, 232.6) (247.4, 234.8) um: 256% of what detailed routing can fill;
      2.8% of the die is above 100%.

Every crowded gcell was in the two vertical channels, over their whole height, in both directions.
Those channels carry the buses between the quadrants and the global with their ``RETIME`` registers,
the stage B copies and the load bus, the ``trace_mid`` to ``trace_out`` run of half the trace bus each
(with its repeaters), and the clock. The partitions' bus pins are all on M4, so every bus bit turns
to a vertical layer inside the channel. M7 over the partitions was 3% used, since a net cannot leave
the channel sideways on M7.

The vertical channels take what is left of the die width after the partitions, and at 1.2:1 the
width follows the height, which the north and south edge strips set. The strips went from 2.7 to
5.0 um (``north_south_strip`` in ``flow/xbar_top/setup.tcl``), with the east and west strips left
at 2.7 um:

======================================  ======================  ======================
Floorplan                               strips of 2.7 um        north and south 5.0 um
======================================  ======================  ======================
die                                     397.872 x 331.560 um    403.056 x 335.880 um
vertical channels, west / east          5.400 / 5.130 um        7.992 / 7.722 um
north and south strips                  2.430 um                4.590 um
strip above the global                  11.070 um               11.070 um
gcells over 100% at global route        2.8% of the die         0.0%
tightest gcell                          256%                    103%
overflowing gcell edges                 12,016 (not routed)     4
global route wire                       317,000 um              265,000 um
======================================  ======================  ======================

This is the die that the plan first sized (about 406 x 338 um), and every channel and strip stays
within 12 um. The wider north and south strips also give the trace stages and the port buffers
17 rows in place of 9. Placement setup without ``scan_en`` went from +90.6 to +83.5 ps with the same
views, and the global route then closed with no overflow, as did the detailed route (0 violations).

Not tried
---------

Routing the trace bus between its stages over the quadrants on M7, with one repeater per bit in the
channel between stacked quadrants, would take 128 nets out of each vertical channel. It was not
needed once the channels were widened.
