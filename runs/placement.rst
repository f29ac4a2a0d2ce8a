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
