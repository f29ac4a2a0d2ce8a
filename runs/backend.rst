Partition back end
==================

Both partitions go from placement to GDS in four stages (``make final``): clock tree (``cts``),
global route with repair on its parasitics (``groute``), detailed route (``route``), and fill with
the final DEF, netlist, GDS, SPEF and SDC (``final``). Every stage after placement loads the slow and
the fast corner together, so setup and hold are repaired at both. ``make views`` then writes each
partition's abstract, GDS copy and slow, typical and fast Liberty from the final layout, one corner a
session, from the view constraints. Figures below are from the flow's own timing, 5% derates, 10% on
the macro, with the port budgets counted from the mean register arrival once the tree is built.

.. image:: xbar_quadrant_route.png
   :width: 45%
.. image:: xbar_global_route.png
   :width: 20%

Results
-------

=====================================  ==============  ==============
Final layout                           xbar_quadrant   xbar_global
=====================================  ==============  ==============
setup WNS, slow / fast                 +195.7 / +270.2 +155.2 / +251.1 ps
hold WNS, slow / fast                  +18.0 / +7.0    +22.7 / +5.8 ps
TNS, setup and hold, both corners      0               0
register clock latency, slow (mean)    199.9 ps        256.4 ps
register clock latency, fast (mean)    119.9 ps        155.7 ps
spread of register arrivals, slow      24.6 ps         11.3 ps
spread of register arrivals, fast      18.0 ps         10.8 ps
macro clock pins, slow                 128.7-133.5 ps  161.5-244.3 ps
hold buffers                           714             1,589
global route overflow                  0 (1 edge 1    0
                                       track over the
                                       adjusted
                                       capacity)
router violations after the last pass  0               0
signal wire                            193,410 um      255,365 um
cell area with macros                  11,298 um2      11,786 um2
=====================================  ==============  ==============

Every stage runs in under 20 s on four threads (the detailed route on eight, 4 to 5 s), so a whole
partition goes from its placement to the views in about a minute.

Macro clocks
------------

The macros are clocked through their own clock gates, one gate a macro with the macro as its only
load. We took the macros' clock pins off before the tree, so that the tree builder would not put them
on a macro tree of their own, and put them back on their gates afterwards. The first run showed what
that leaves behind: an ICGx1 cannot drive the macro's 25 fF clock pin, and the gate sat at the leaves
of the register tree::

    u_schedule_store.g_macro[0].u_macro_gate.u_icg/GCLK   60.00  333.78 -273.78 (VIOLATED)
    u_schedule_store.g_macro[0].u_ram.u_macro/clk         60.00  250.98 -190.98 (VIOLATED)

The macros were clocked 380 to 401 ps into the slow cycle against a register mean of 211 ps, and hold
repair put 2,976 buffers into the quadrant, nearly all of them in front of the 828 macro inputs. The
macro asks 50 ps of hold (55 ps with its derate) at every corner, so each late ps at the macro costs
a chain of buffers on every input.

The flow now moves each macro's gate beside the macro's clock pin before the tree is built, puts a
BUFx12f on the gate's output at the pin, and hangs the gates of each macro row on a branch buffer
(BUFx16f) of their own. The branch goes onto the net of the register tree at which the macro pins come
closest to 60 ps ahead of the registers' mean arrival at the slow corner, among the tree nets whose
driver is within 80 um of the row. The macro read has some 700 ps to spare, so the lead costs nothing
there, and it takes most of the hold buffers away.

The tree builder still gives each gate a leaf of its own near the macro, since the gates are sinks
while the tree is built; that is what puts tree nets near the macro rows to hang the branches on. Once
the gates are hung on their branch, those leaves drove nothing, and the final netlists at commit
391d6b8 held four in the quadrant and three in the global. The hanging step now removes every tree
buffer that it leaves driving nothing, with its net (runs/release_1_0.rst).

Two other ways were tried first. Hanging each gate straight on a tree net loaded that net with up to
six long wires, which left 82 ps of slew at a leaf buffer of the register tree. With a reach of 160 um
in the global, one branch had to cross the partition and its far end saw 129 to 152 ps of slew. The
global's clock enters on its north edge, so its south row finds no early tree net within 80 um and
gets almost no lead (244 ps against a mean of 256 ps), while the north row hangs on the root's
branch.

==========================================  ==========  ==========  ==============
Quadrant clock tree, first floorplan        setup slow  hold fast   hold buffers
==========================================  ==========  ==========  ==============
macro pins back on their gates              +2.1 ps     +5.1 ps     2,976
gates hung one by one on a tree net         +16.2 ps    +5.8 ps     521
gates on a branch of their own              +32.5 ps    +6.1 ps     421
==========================================  ==========  ==========  ==============

The setup figures in this table still include ``scan_en``'s own paths, which were the worst ends.

scan_en after the tree
----------------------

The flow constraints leave ``scan_en`` free and give it a 600 ps input budget at the run clock, so
that shift paths get hold repair. Once the tree is built, the clock gates are clocked up to 130 ps
ahead of the registers, and in the global the gating checks on their test enables failed::

    Startpoint: scan_en (input port clocked by clk_step)
    Endpoint: u_select_stage.g_active[1].u_active_gate.u_icg
                          600.0  908.9 ^ input external delay
                                1095.9 ^ u_select_stage.g_active[1].u_active_gate.u_icg/SE
                                 -23.0   slack (VIOLATED)

``scan_en`` is held by case analysis in every mode that sign-off times, so these paths never switch
at speed. After the tree the back-end stages drop ``scan_en``'s setup checks and keep its hold
checks. The partition views are still written from the unchanged view constraints, whose slow
models now ask ``scan_en`` for about 240 ps more than a 1 ns cycle gives; that binds only the top's
flow, which leaves ``scan_en`` free at the run clock too.

That was replaced for release 1.0: sign-off's shift mode and every layout stage now time ``scan_en`` at the
10 ns shift clock, the run mode holds it low, and no setup check of it is dropped (runs/scan_enable.rst).

Macro pins off their tracks
---------------------------

The first detailed route stopped at once::

    [ERROR DRT-0073] No access point for u_schedule_store.g_macro\[4\].u_ram.u_macro/rd_out[0]
    (fakeram_256x128). 1602 pins have none ... 1602 pins of blocks lie on no track of their layer

The macro pins are on M4, whose horizontal tracks are 48 nm apart from 12 nm. The floorplan put the
macro rows on the row grid alone, 1.08 um from the core edge, where no pin meets a track. Rows and M4
tracks line up every 2.16 um, so ``place_macro_row`` now moves each macro row to the nearest row at
which the pins are on their tracks: the quadrant's row and the global's south row move up by 1.08 um,
and the global's north row moves down by 1.89 um, which keeps it inside the core. The floorplan check
still passes, and the detailed route then finished with no violation.

Port buffers
------------

The first whole sign-off of the quadrant failed ``electrical`` on 127 ports whose pins met logic
(the synchronous-reset AND in front of each input register, the inverter behind each output
register) with no buffer between. Placement now puts a BUFx2 on every port but the clock, which
the tree's root buffer serves. The quadrant's place stage got 162 input and 106 output buffers, and
its WNS at placement went from +69.7 to +54.4 ps, none of it lost after the tree.

==============================  ==========  ==========  ==========  ==========
Final layout                    quadrant    quadrant    global      global
                                setup slow  hold fast   setup slow  hold fast
==============================  ==========  ==========  ==========  ==========
first routed (no port buffers)  +182.3 ps   +7.6 ps     +135.7 ps   +7.5 ps
port buffers, branch amid gates +195.7 ps   +7.0 ps     +155.2 ps   +5.8 ps
==============================  ==========  ==========  ==========  ==========

GDS and views
-------------

The router's GDS puts the pins on the layer map's pin datatype alone, which the kit's DRC deck and a
top's extraction do not read as metal. ``flow/lib/pin_metal.py`` copies every pin shape of the top cell
onto its layer's routing datatype (333 shapes in the quadrant, 457 in the global), and writes the file
without time stamps, so that an unchanged layout gives the same GDS. LVS and DRC passed on the result
in sign-off (*Partition sign-off*). The views are written from the final database and its SPEF, one
corner a session, and the slow session copies the GDS beside the abstract.

Not run or not checked
----------------------

The macro's Liberty is typical only, so every figure that involves a macro pin is an estimate. The
flow extracts with the kit's rules at one RC corner, as sign-off does. Flat timing with the top was
not run here. The views' scan_en setup is not met at 1 GHz, as said above.
