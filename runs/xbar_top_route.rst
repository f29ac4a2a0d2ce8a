Top route, GDS, flat timing and sign-off
========================================

The top runs from its floorplan to its final layout in under two minutes of wall time on four
threads (eight in detailed routing), on the partitions' final views: floorplan 2 s, scan 8 s,
placement 8 s, clock trees 13 s, global route and repair 13 s, detailed route 10 s, fill and the
final files 6 s, and 34 s to merge the partitions' layouts into the GDS (``make top-gds``).

.. image:: xbar_top_route.png
   :width: 60%

Stages
------

Slack is the worst over all path groups, with both corners loaded in one session, the flow's
constraints (``scan_en`` free, its setup dropped once the tree is built) and the partitions timed
by their views.

=======================  ==============  ==============  ==============  ==============
Stage                    setup slow      hold slow       setup fast      hold fast
=======================  ==============  ==============  ==============  ==============
clock tree, no repair    +4.7 ps         -62.2 ps        +209.9 ps       -36.5 ps
clock tree, repaired     +46.5 ps        +18.1 ps        +226.7 ps       +6.3 ps
global route, first      +77.0 ps        +7.0 ps         +250.2 ps       +2.2 ps
global route, repaired   +84.0 ps        +25.4 ps        +250.4 ps       +9.1 ps
detailed route           +83.0 ps        +27.9 ps        +250.9 ps       +9.5 ps
final, extracted         +68.7 ps        +27.3 ps        +240.2 ps       +8.9 ps
=======================  ==============  ==============  ==============  ==============

Global route left no overflow (11 gcell edges over their adjusted capacity, all with free tracks),
and detailed routing closed with 0 violations and 0 wiring faults. Every port buffer and trace stage
kept its cell and place from placement (1,832 fixed cells compared).

Clock trees
-----------

Latency at the final layout, in ps from the clock pins, early-late midpoint on extracted wires. A
partition's registers are its pin arrival plus the ``max_clock_tree_path`` of its view.

=============================  ===================  ===================
Sinks                          slow                 fast
=============================  ===================  ===================
clk_step, 1,315 top registers  463.0 (447 to 484)   289.6 (274 to 306)
clk_ctrl, 197 registers        485.2 (484 to 487)   284.9 (284 to 286)
quadrant pins                  280 to 299           179 to 199
global pin                     218.8                138.7
latest partition register      477 to 504           299 to 327
=============================  ===================  ===================

The control tree's 16-buffer chain at its root (``xbar_top_cts.rst``) keeps it within 22 ps of the
step registers' mean at the slow corner and 5 ps at the fast one.

The final top holds 12,776 standard cells (fill and taps aside): 1,516 flops, 1,320 port buffers,
196 clock buffers, 4,856 repair buffers from placement and the repairs, 2,452 hold buffers and 2,436
other gates. Its own cells take 1,805 um2 with the taps.

GDS
---

The router streams the top with the partitions left as empty cells, and
``flow/xbar_top/merge_gds.py`` (KLayout) fills each from the partition's own GDS, so each copy keeps
its own placement and orientation::

    merged build/xbar_quadrant/views/xbar_quadrant.gds: xbar_quadrant, 661951 instances, 19 cells copied
      xbar_quadrant placed 4 times: m90 1602720,691200, r0 10368,691200, m0 10368,652320, r180 1602720,652320
    merged build/xbar_global/views/xbar_global.gds: xbar_global, 749577 instances, 7 cells copied
      xbar_global placed 1 times: r0 642816,43200

The kit's cells are taken from the top's own copies, and the merge stops if a partition's copy of
one has another outline.

Flat timing
-----------

``make -j6 flat-timing`` links the three final netlists, reads each level's parasitics (each quadrant
copy and the global by ``read_spef -path``) and times the top's constraints of each mode in OpenROAD's
``sta``, one session a mode and corner, with the macros' 10% derate. It fails on a negative slack or
on a loaded net without parasitics.

=============  =======================  =======================
Mode           slow: setup / hold       fast: setup / hold
=============  =======================  =======================
run            +83.4 / +24.4 ps         +248.7 / +6.7 ps
load           +83.4 / +24.4 ps         +248.7 / +6.7 ps
shift          +867.9 / +28.7 ps        +926.8 / +8.6 ps
=============  =======================  =======================

Every loaded net had parasitics, all three levels' from their passing sign-off runs. Earlier runs on
the same netlists with the flow's own extraction for some levels were within 7 ps of these (+80.9 to
+89.5 ps of setup at the slow corner, +7.0 to +8.9 ps of hold at the fast one). Each mode and corner
took about five minutes and 1 GB. The worst setup path runs from a ``tile_src`` port across the west
channel into the global's ``IN`` registers, and the worst hold from a ``cluster_src`` port into
``u_quadrant2``'s ``IN`` registers at the fast corner, both inside a partition, where the top's own
sign-off sees only the views. The partitions' final netlists hold 11 clock buffers whose outputs
drive nothing (``clkbuf_leaf_*`` in the global and in each quadrant); these have no parasitics and
nothing to time, and are listed apart.

``make flat-timing-cases`` must see the script fail on two broken inputs, and it does::

    flat_case_period: flat run slow: setup WNS -425.9 ps TNS -296789.2 ps, hold WNS 24.4 ps ...
    flat_case_global_spef: flat run slow: setup WNS 34.3 ps ... hold WNS -2.6 ps ..., 24331 nets without parasitics

The first times run mode at a 600 ps step period, and the second drops all but one net of the
global's SPEF.

Sign-off
--------

One whole run (``make signoff-top``, 74 minutes, 69 of them in DRC) passed every check but one::

    PASS  slack        54 of 54 items passed, 573 s
            note: timed by the project's Liberty views as given, not flat: xbar_quadrant, xbar_global
    PASS  clocks       24 of 24 items passed, 1026 s
    PASS  ir           2 of 2 items passed, 1164 s
    PASS  drc          3 of 3 items passed, 4129 s
            note: the deck ran on 279 of the die's 1394 windows; --seed draws others
            note: 71004 markers lie in 13 rules that stock blocks break too, and are not judged
    FAIL  levels       0 of 2 items passed, 0 s
            fail xbar_quadrant: no run of its own has judged this GDS; see 'signoff help levels'
            fail xbar_global: no run of its own has judged this GDS; see 'signoff help levels'
    figures: ... setup_slack_ns=0.07906 hold_slack_ns=0.008554 ... power_mw=11.411 ...
    SIGNOFF FAIL xbar_top (not signed off): 28 passed; failed: levels

================================  ==============================
Figure                            sign-off
================================  ==============================
setup slack, worst mode, corner   +79.1 ps
hold slack                        +8.6 ps
clock latency, skew, port skew    486 ps, 35.6 ps, 15.2 ps
clock slew at the registers       25.8 ps
static drop                       0.57% (limit 1%)
top power on the workload         11.4 mW (partitions not counted)
DRC markers judged                0 (71,004 stock)
top cell area (no taps, fill)     1,648 um2
================================  ==============================

The partitions' layouts had been written again after their own passing or failing runs, so the
levels check found no run on the GDS files that the top names. Their shapes and instances are the
same as those merged into the top (compared cell by cell), and the rows in ``signoff/pending``
stand until each partition has passed a whole run on those files. The global's last run also
failed on mutants.

An earlier run of the layout checks alone, before the DRC of the whole run, showed 43 markers in
rules that stock blocks do not break (``M4.W.5``, ``M5.W.5``, ``GCUT.AUX.1``, ``M2.A.1``) in the raw
window reports. The kit's deck, run on a 20 x 20 um clip of the layout around the worst of them,
found none there, and the sign-off verdict judged none, so nothing was changed.

Second whole run
----------------

Once both partitions had passed whole runs on the GDS files that their views carry, the top was run
again (``make signoff-top SIGNOFF_JOBS=8``, 41 minutes once it had the lock, 40 of them in DRC) and
passed::

    PASS  slack        54 of 54 items passed, 119 s
    PASS  clocks       24 of 24 items passed, 439 s
    PASS  ir           2 of 2 items passed, 748 s
    PASS  drc          3 of 3 items passed, 2408 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: ... power_mw=174.67 period_ns=1 setup_slack_ns=0.07906 hold_slack_ns=0.008554 ...
    SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup and hold slack are those of the first run (+79.1 ps, +8.6 ps). The power figure now counts each
partition copy with its own run's power, so it is 174.7 mW against the 11.4 mW of the top's own cells
in the first run. The pending row for ``levels`` is removed.

Not run or not checked
----------------------

The flat timing does not judge slew, capacitance or pulse width across the boundaries. The first
run's power and IR figures leave the partitions out; the second run's power counts them, and its
drop (0.57%) did not change. The GDS was checked on a fifth of its windows, as sign-off draws them.
No ECO was tried on this layout.
