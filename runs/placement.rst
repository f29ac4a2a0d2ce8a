Partition placement
===================

Both partitions run through floorplan, first placement with scan stitching, and placement with
electrical and setup repair (``make place``). Timing is setup at the slow corner with the flow
constraints: 5% derates on cells and wires, 10% on the macro, 30 ps of uncertainty and ideal
clocks, since no tree is built yet. Wires are estimated from the placement. ``scan_en`` is free in
these constraints and timed at the run clock, so its paths are listed apart.

.. image:: xbar_quadrant_place.png
   :width: 45%
.. image:: xbar_global_place.png
   :width: 20%

Outlines
--------

==============  ==================  ==================  =========  ==========
Partition       Core (um)           Die (um)            Start      Placed
==============  ==================  ==================  =========  ==========
xbar_quadrant   147.960 x 156.330   150.120 x 158.490   46.0%      48.5%
xbar_global     79.974 x 311.850    82.134 x 314.010    44.0%      46.8%
==============  ==================  ==================  =========  ==========

Utilization counts cells, taps and macros over the core. The outlines are derived in each
partition's ``setup.tcl`` from the first synthesis and the LEF sizes of its cells.

Results
-------

===========================  =============  ============
Placed design                xbar_quadrant  xbar_global
===========================  =============  ============
setup WNS, all paths         +64.0 ps       +22.0 ps
setup TNS                    0              0
WNS without scan_en          +82.3 ps       +82.1 ps
register to register         +312.0 ps      +305.9 ps
input to register            +183.7 ps      +161.1 ps
standard cells (no taps)     18,607         21,684
taps and endcaps             3,716          4,361
SLVT share                   0.4%           3.0%
cell area with macros        11,225 um2     11,672 um2
scan chains                  10 x 212-218   10 x 228-234
wall time, three stages      30 s           28 s
===========================  =============  ============

The one-cycle select is far from the limit: the worst register-to-register paths run from an
active select byte (quadrant) or an IN copy (global) through the AND-OR tree to OUT with 300 ps to
spare. What is left closest to the clock are the scan ports, ``scan_en`` to the macros' write
enables and ``scan_out`` from the last flop of a chain, both against the 600 ps budgets of the
partition constraints. A trial global route on M2-M6 (not part of the flow) finds no overflow in
the quadrant and 3 short edges in the global; the fullest spot is at a macro pin edge in each
(115% and 113% of what detailed routing can fill, 0.2% and 0.4% of the die above 100%).

Setup repair for scan_en
------------------------

The first placement of the global missed by 6.1 ps::

    Startpoint: scan_en (input port clocked by clk_step)
    Endpoint: u_schedule_store.g_macro[2].u_ram.u_macro
                          600.0  600.0 v input external delay
         1    6.5   34.8   14.6  614.6 v scan_en (in)
         1    5.0   21.6   17.0  631.6 ^ rebuffer5696/Y (INVx5_ASAP7_75t_SL)
       ... nine more inverters and buffers of the scan_en tree
         1    7.3   50.3   40.5  885.3 ^ rebuffer5965/Y (INVx2_ASAP7_75t_SL)
         1    5.3   33.7   40.3  925.6 ^ _16934_/Y (AND2x2_ASAP7_75t_SL)
                   25.3    0.5  926.1 ^ u_schedule_store.g_macro[2].u_ram.u_macro/we_in (fakeram_256x128)
                               920.0   data required time
                                -6.1   slack (VIOLATED)

scan_en has about 2,360 loads in the global (every SE pin, the clock gates' test enables and the six
macro write gates), and the tree that placement built for the slew limit put the write gates at
the end of a 12-stage branch. Every functional path had more than 80 ps to spare, so the miss is
the constraint's 600 ps budget for a pin that is static in every mode, met through a deep tree.
``repair_timing -setup`` after ``repair_design`` mends it, and it also gave back SLVT cells:

==========================  ==========  ==========  ==========  ==========
Run                         quadrant    global      quadrant    global
                            WNS         WNS         SLVT        SLVT
==========================  ==========  ==========  ==========  ==========
placement, design repair    +57.6 ps    -6.1 ps     2.2%        4.0%
and setup repair            +64.0 ps    +22.0 ps    0.4%        3.0%
==========================  ==========  ==========  ==========  ==========

The area cost is 58 um2 in the quadrant and 83 um2 in the global.

Other choices tried
-------------------

A target density of 0.45 in place of 0.60 spread the quadrant's logic over the empty north of
its band but gave the same congestion (0.3% of the die over 100% at the first global route) for
8% more wire, so 0.60 stays. Partial placement blockages over the three macro channels, at 40% and
60% density, moved the fullest spot but left more of the die over 100% (0.5% and 2.6%) and
lengthened the wire by 8% and 20%, so the channels stay open. No hard blockage is needed: the
1.08 um halo leaves no rows in the 2.16 um gaps between macro backs.

The floorplan check first failed on the placed quadrant, with scan_en reaching 2,084 of 2,174 SE
pins: setup repair had put ``CKINVDC`` cells into the scan_en tree, which the check did not take
for repeaters. The check was corrected and the design left as it was.

Not run or not checked
----------------------

No clock tree, hold timing, fast corner, detailed routing or extraction: these figures rest on
ideal clocks and estimated wires, and the macro's timing view is typical only, so every figure
that involves the macro is an estimate. ``scan_out`` and ``scan_en`` are timed at the run clock,
as the flow constraints ask; in sign-off's modes they are held or shifted at 100 MHz.

Top placement
=============

The top is laid out around the two partitions as placed above (``make place``, which also writes
their views). Each partition first gets an abstract LEF (outline, pins, M1-M6 closed over the whole
outline, M6 supply straps as pins) and a timing model for each corner, slow, typical and fast, each
written in a session of its own from its view constraints (``make views``). The models come from
placed partitions with ideal clocks and estimated wires, so every top figure below that involves a
partition is an estimate. The top then runs through floorplan, first placement with scan stitching,
and placement with electrical and setup repair, timed at SS against the partitions' slow models with
the same derates, uncertainty and ideal clocks as the partitions.

.. image:: xbar_top_place.png
   :width: 60%

Floorplan
---------

The die is closed around the partitions' LEF sizes in ``flow/xbar_top/floorplan.tcl``:
``u_quadrant2`` goes into the south-west corner inside a strip of about 2.7 um, ``u_quadrant0``
above it with a channel of at most 10.8 um, the die height is then the top of ``u_quadrant0`` plus
an equal north strip, and the width is 1.2 times the height. Every partition is then moved to the
nearest spot on the site grid at which all of its pins sit on the top's tracks. For the mirrored
copies that spot recurs every 0.432 um across and every 2.16 um up and down, which is what takes the
channel between stacked quadrants from 10.8 to 9.72 um. The global is 2.97 um shorter than two
stacked quadrants, so it stands on a south strip of its own, 6.48 um, to keep the strip above it
within 12 um.

==========================  ========================================
Outline                     xbar_top
==========================  ========================================
die                         397.872 x 331.560 um (1.2000:1)
core                        396.792 x 330.480 um
vertical channels           5.400 um west, 5.130 um east
channels between quadrants  9.720 um west and east
strip above the global      11.070 um
edge strips                 2.592 west, 2.376 east, 2.430 north and south, 6.480 under the global
top rows                    7,508 um2, 21% filled by cells and taps
==========================  ========================================

The clusters' ports stand straight out from the quadrant pins that they are wired to, so the mirrored
copies' reversed cluster order comes out of the placement. The tile network is in the west mouth in
the order of the global's tile pins, and the 120 register-interface, step-control, ``clk_ctrl`` and
reset pins are in the east mouth, alternating on M4 and M6. Each trace group has 128 pins over
12.5 um beside its channel mouth, alternating on M5 and M3, with every ``trace_out`` bit straight
below its ``trace_in`` bit. The clock and scan ports are on the north edge of the middle column, the
global's straight above its own pins. The grid has M1 and M2 rails in the top's rows, M5 straps
every 5.46 um, M6 every 10.95 um and M7 every 10.92 um, pitched so that a pair runs down the middle
of each vertical channel and along the middle of each strip and horizontal channel. The M7 straps
cross the partitions' M6 supply pins, which get M6-M7 vias at an 80 nm cut pitch.

Results
-------

=================================  ============
Placed design                      xbar_top
=================================  ============
setup WNS, all paths               +22.1 ps
setup TNS                          0
WNS without scan_en                +113.7 ps
standard cells (no taps)           10,459
taps and endcaps                   5,165
flops (SDFH, plain synchronizers)  1,508 + 4
port buffers                       1,320
SLVT share                         3.6%
scan chains                        7 x 185-188 (clk_step), 195 (clk_ctrl)
wall time, three stages            19 s
=================================  ============

The worst functional paths are the tile network's, which cross the west channel between the
quadrants to the global's west edge (about 150 um, five repeaters)::

    Startpoint: tile_src[8] (input port clocked by clk_step)
    Endpoint: u_global (rising edge-triggered flip-flop clocked by clk_step)
                          500.0  500.0 ^ input external delay
         1    3.4   25.3   27.0  529.1 ^ input404/Y (BUFx2_ASAP7_75t_L)
       ... five repeaters
                   21.4    0.2  732.0 ^ u_global/tile_src[8] (xbar_global)
                        -124.3  845.7   library setup time
                                113.7   slack (MET)

The other interfaces have more room: clusters 336 ps, trace ports 267 ps, the trace run between
its stages 410 ps, ``RETIME`` 224 ps, stage B to the partitions 569 ps, the step reset's fan-out to
the stage B copies 149 ps, AXI4-Lite 619 ps. The closest paths are from ``scan_en``, which is free in
the flow constraints and timed at the run clock although it is static in every mode. Its tree
reaches the whole die from the north edge (16 buffers to ``u_quadrant3``'s pin).

Port buffers and trace stages
-----------------------------

Five placements decided the flow. The first let repair treat the port buffers like any other
cell: it removed 1,918 buffers, port buffers among them (``scan_en`` went straight into a chain of
repair buffers), and left ``scan_out[54]`` on a net with an inverter inside. The buffers and port nets were then kept as they are, but the
placer put the ``scan_en`` buffer in the middle of its loads, 17.9 fF of wire from the pin::

         1   17.9   85.8   30.4  330.4 v scan_en (in)
         2   12.1   62.9   94.1  424.6 v input321/Y (BUFx2_ASAP7_75t_L)
                                  -75.3   slack (VIOLATED)

That run also kept the trace stages at the two ends of the channels with placement regions. Once
each port buffer was moved onto its pin after the first placement, legalized and fixed, the regions
showed that they act as fences: the legalizer moved repair buffers out of the strip under the global
by up to 199.5 um, and the step reset's fan-out grew a 70 fF wire (590.8 ps in one buffer,
-388.7 ps). The regions are gone, and the trace stages are now fixed beside their pins like the port
buffers, the first at the north end of the die and the second at the south end, which leaves the
channels' middles to ``RETIME`` and stage B.

========================================  ==========  ==============  =============
Run                                       WNS         WNS without     largest move
                                                      scan_en         in legalizing
========================================  ==========  ==============  =============
port buffers left to repair               +99.1 ps    +99.1 ps        41.3 um
buffers kept, trace in regions            -75.3 ps    +37.0 ps        not recorded
and port buffers fixed at their pins      -489.9 ps   -388.7 ps       199.5 um
regions removed                           +123.8 ps   +125.4 ps       14.4 um
trace stages fixed at their pins          +22.1 ps    +113.7 ps       13.9 um
========================================  ==========  ==============  =============

The last step costs ``scan_en`` 100 ps, because the second stage's SE pins are now at the south edge,
the farthest from the scan port, and it keeps the trace ports' paths at a few um of wire.

Checks
------

The top's stages stop on an unconstrained endpoint (the two reset synchronizers' first stages pass
as held by their ``set_max_delay``), a constraint query that matches nothing, an illegal partition,
an open supply pin or a port without a buffer of its own. ``make check-floorplan-xbar_top`` holds the
placed top to the outline ratio, the partitions' places, orientations and pins on tracks, the channel
and strip widths, the pin sides and the cluster pins facing their quadrant pins, the port buffers, the
layers and the eight chains, and ``make check-top-floorplan-cases`` shows that it fails on each of
seven broken copies. ``make early-xbar_top`` gives::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 4 s
    PASS  exceptions   3 of 3 items passed, 87 s
    PASS  constrained  26 of 26 items passed, 87 s
            note: timed by set_max_delay alone, with no port budget: rst_ctrl_n, rst_step_n
    PASS  sdc          33 of 33 items passed, 90 s
    SIGNOFF PARTIAL xbar_top (not signed off): 5 passed

Not run or not checked at the top
---------------------------------

No clock tree, hold timing, fast corner, global or detailed routing, extraction, power grid
analysis or flat timing. The partitions' models rest on ideal clocks and estimated wires, and their
figures that involve a macro also on its typical-only view. The models' minimum pulse width on
``clk_step`` (1,286 ps) comes from the gated clock nets of a placed partition with no tree and is not
a real limit; it would fail a pulse-width check at the top until the views are written from routed
partitions. The placement estimate routes straight over the partitions, where the top has only M7,
so the nets that cross between east and west (the step reset, the stage A to stage B copies for the
western partitions and the load bus) will be longer once routed around the global.
