Floorplan trials of the wide-macro derivative
=============================================

Each partition of the derivative holds its schedule in three ``fakeram7_256x256`` macros (33.25 x 84.0 um,
523 signal pins on the west edge on M4) inside release 1.0's outline, with release 1.0's pins. We took
every floorplan below through placement and global route, read the router's congestion report and map,
the placed timing by path group against release 1.0's, and the IR drop at placement, before choosing.
The runs used the derivative's synthesized netlists of commit 270a17b (quadrant 14,991 cells, global
16,920), placement at 4 threads and detailed routing at 8.

The congestion maps are drawn by ``scripts/congestion_map.py`` from the router's report after the
global-route repair (``make congestion-maps VARIANT=wide`` for the chosen floorplans): cells grey, macros
blue, and each gcell edge over the adjusted capacity in orange (one track over) to red (three or more).
The router adjusts every layer's capacity by 0.25 (release 1.0's setting). "All have free tracks" in
every run below: no edge exceeds the raw track count.

The IR drop at placement comes from ``make ir-placed`` (flow/lib/ir_placed.tcl): the router's grid
analysis at the typical corner with every input and register output toggling in one cycle of ten, on
placement wire estimates. Its source model is not sign-off's, so it compares floorplans only. On the same
method release 1.0's placed quadrant reads 10.1 mV (VDD) and 9.0 mV (VSS) at 24.1 mW, and its global
9.1 and 7.4 mV at 24.9 mW, where sign-off measured 0.50% and 0.93% of the supply on the workload.

Global
------

The global is 80.0 um wide inside its core, so a pair of wide macros (66.5 um) with a 12 um channel takes
the whole width. The pins on the east and west edges stay between the macro rows, so the pair stands at
the north end and the third macro (MY) at the south end with its pins toward 46.7 um of logic.

=====================  ===========  ===========  ===========  ===========
Trial                  T1           T2           T3           T4
=====================  ===========  ===========  ===========  ===========
pair                   MY | R0      R180 | R0    MY | R0      R180 | R0
grid, M5 / M6 pitch    2.7 / 5.4    2.7 / 5.4    5.4 / 10.8   5.4 / 10.8
placed setup (SS)      +202.0 ps    +168.3 ps    +157.3 ps    +155.5 ps
edges over capacity,   257, 660     98, 358      82, 130      34, 81
first, after repair
global route, setup    +135.7 ps    +99.4 ps     +100.9 ps    +115.3 ps
SS, hold FF            +8.0 ps      +8.0 ps      +8.4 ps      +8.1 ps
routed, setup SS,      +145.4 ps    +129.8 ps    not routed   not routed
hold FF                +7.4 ps      +6.2 ps
router violations      0            0
wire length            296,772 um   297,966 um
IR drop at placement   7.0, 5.7 mV  4.5, 4.7 mV  11.9, 11.1   10.8, 11.8
(VDD, VSS, 16.9 mW)                              mV           mV
=====================  ===========  ===========  ===========  ===========

.. image:: trial_global_my_r0.png
   :width: 18%
.. image:: trial_global_r180_r0.png
   :width: 18%
.. image:: trial_global_my_r0_release_grid.png
   :width: 18%
.. image:: trial_global_r180_r0_release_grid.png
   :width: 18%

T1 to T4 from left to right.

In T1 both macros have their read pins (the lowest 37 um of an upright macro, 256 pins at 0.144 um) in the
lowest 37 um of the channel, and their write pins above. The read data go down the channel to the shadow
registers below the pair, so the channel's mouth carries 512 read nets and the write data that come back
up, and the overflow gathers there (x 33 to 47 um, y 220 to 265 um). In T2 the west macro is turned R180:
its read band lies at the top of the channel and its write band faces the east macro's read band. The
overflow falls to about half (358 edges against 660), and the drop at placement by a third, since the
shadow registers of the two macros no longer share one band. T2 placed 34 ps slower than T1; once routed
the difference was 16 ps, with 130 ps to spare.

Release 1.0's grid (T3, T4) takes fewer M5 and M6 tracks from the channel and leaves far less overflow,
but its drop at placement is 2.4 times that of T2. Release 1.0's global already used 0.93% of the 1% share
at sign-off, with the pair channels as the worst place, and the derivative's pair channel holds twice the
shadow registers of one of release 1.0's. We kept the 1.2 GHz grade's grid.

**Chosen: T2**, the pair as R180 | R0 with a 12 um channel on the grade's grid (flow/xbar_global/wide.tcl).
R0 and MY place their pins on the M4 tracks on the same rows; a turned macro reaches them on other rows, so
the R180 macro stands 1.08 um (four rows) higher than its partner, and the floorplan check allows a pair
one track step (2.16 um) off level.

The remaining items of the plan's list need no trial of their own. The kept half of a word is already taken
from the macro's own shadow registers (the RTL keeps no copy), and routing over the macros on M5 and M6 is
open to the router wherever the grid leaves tracks; no nets had to be forced there, since T1 and T2 both
routed with no violation.

Quadrant
--------

The quadrant's south row is 147.96 um wide inside its core. Three wide macros take 99.75 um, which leaves
48.2 um for the channels. The pair (MY | R0) faces a 20.05 um channel, and the third macro (MY) stands 2.16 um
east of the pair with its pins toward the 25.99 um up to the east core edge, where the load and step pins
are. Release 1.0's grid is kept.

============================  ==================  ==================
Figure                        release 1.0         derivative
============================  ==================  ==================
placed setup (SS)             +232.9 ps           +208.9 ps
edges over capacity           not run             3, 6
global route, setup SS,       not run             +175.6, +7.8 ps
hold FF
routed (final), setup SS,     not run             +180.3, +8.1 ps
hold FF
IR drop at placement          10.1, 9.0 mV at     11.0, 11.1 mV at
(VDD, VSS)                    24.1 mW             15.8 mW
============================  ==================  ==================

.. image:: trial_quadrant.png
   :width: 45%

The drop at placement is about 10% above release 1.0's at two thirds of the power. The pair's 512 shadow
registers sit in and below one 20 um channel, where release 1.0 had 256 in each of two 12 um channels. At
release 1.0's 0.50% on sign-off's model, that is about 0.55% to 0.8% of the 1% share; sign-off's whole run
gives the figure.

Placed timing by path group
---------------------------

Worst setup slack at SS after placement, in ps, of release 1.0 (rebuilt at this commit) and the derivative's
chosen floorplans:

=======================  =========  ==========  =========  ==========
Group                    quadrant,  quadrant,   global,    global,
                         1.0        derivative  1.0        derivative
=======================  =========  ==========  =========  ==========
register to register     259.4      312.6       271.6      188.1
load_data (in)           248.2      280.0       282.9      257.8
load_beat (in)           294.4      246.9       284.9      272.8
load_step (in)           284.9      244.5       287.5      279.1
load_macro (in)          290.8      285.9       283.7      278.1
load_valid (in)          296.2      293.1       285.4      278.6
step_addr (in)           294.9      293.7       281.3      276.3
step_run (in)            290.1      259.3       254.3      257.6
step_restart (in)        287.1      256.5       277.5      284.7
rst_step_n (in)          247.8      234.0       239.3      218.1
bcast_in (in)            257.9      237.6
cluster_src (in)         325.0      311.5
cluster_dst (out)        310.8      253.9
up_out (out)             248.6      223.9
up_in (in)                                      212.5      204.0
tile_src (in)                                   224.2      205.5
tile_dst (out)                                  213.0      184.2
bcast_east (out)                                211.4      210.8
bcast_west (out)                                219.6      210.5
scan_in (in)             252.2      242.1       208.5      242.0
scan_out (out)           232.9      208.9       204.9      168.3
=======================  =========  ==========  =========  ==========

Every group keeps over 165 ps. The load inputs lose up to 50 ps in the quadrant, since ``load_beat``,
``load_step`` and ``load_macro`` now also steer the load read and the 256 write-data multiplexers of each
macro. The global's worst register path (``group_in`` to ``east_q``) runs past the pair's channel.
