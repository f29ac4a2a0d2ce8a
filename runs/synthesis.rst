Synthesis
=========

Each level is synthesized on its own at the slow corner (SS, 0.63 V, 100 C) against its flow
constraints, with every register kept as written and stored in its own polarity, the clock gates
kept as instantiated, and every flop chosen from those that have a scan twin. The top is built with
both partitions as black boxes. LVT is the default flavour and SLVT is offered at a leakage price,
so it appears only where a path needs it. ``make synth`` rebuilds all three in about 11 s, and
``make count-vt`` prints the counts below.

The netlists were built from the RTL as it stood on commit 52abcb1 (sources not yet committed)
and are named here by the start of their SHA-256.

Cell counts
-----------

====================  ==============  ==============  ================
Cells                 xbar_quadrant   xbar_global     xbar_top
====================  ==============  ==============  ================
netlist               1a06f76fa8c0    2f41bc306822    8eb588d87de4
standard cells        14,052          15,958          3,952
flops                 2,174           2,334           1,512
clock gates           21              22              4
buffers, inverters    2,387           1,793           1,545
AND-OR gates          6,794           7,725           403
other gates           2,666           4,074           480
tie cells             10              10              8
macros                6               6               4 + 1 partitions
SLVT share            4.4%            1.3%            0.3%
cell area (um2)       1,783           2,080           607
estimated slack       67 ps           60 ps           159 ps
====================  ==============  ==============  ================

Flops are DFFHQNx1 to x3 only (the quadrant has 83 of x3 and 13 of x2), so each maps to the SDFH
of the same drive in layout. The tie cells hold the scan outputs that the RTL leaves at 0 until the
chains are stitched. Cell areas are Liberty's; by LEF sizes the quadrant's logic is 1,318 um2 and its
flops 634 um2 (795 um2 as SDFH), which is what the floorplan is sized from.

The estimated slack includes synthesis's own guess of wires, clock tree and port buffers. In both
partitions the latest path runs from an OUT register to its port (``up_out`` in the quadrant,
``bcast_west`` in the global), so the one-cycle select from IN to OUT is not the limit at this
stage. With ideal clocks and no wires the worst register-to-register slack is 198 ps in the
quadrant and 178 ps in the global.

Broadcast width
---------------

The broadcast width moves the size most, and the plan allows 48 to 96 bits in steps of 8. It stays
at 64. After placement (see the placement record) the levels hold 18,607 (quadrant), 21,684 (global)
and 10,459 (top) standard cells, taps and endcaps aside, so the exchange places 4 x 18,607 + 21,684
+ 10,459 = 106,571 cells against the 108,000 planned, 1.3% short. A width of 56 would shrink every
partition (fewer sources in each quadrant tree, fewer broadcast and up destinations) and move the
total further from the plan, while 72 or more needs a seventh macro in every quadrant, a new
floorplan and a new plan. Neither was synthesized. No other width comes nearer, so 64 is kept.
