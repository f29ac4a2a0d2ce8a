Release 1.2: the wide-macro derivative's whole sign-off
=======================================================

``make signoff VARIANT=wide`` ran from a clean checkout of commit 2d6299c, the release commit, with an empty
build folder, on 15 cores. It synthesized and laid out every level of the derivative, ran the whole sign-off
of its three configurations, and the project's own checks and the hand-off of the derivative. A CI run and
the builds of release 1.0's and the grade's layouts shared the machine for part of its time. It took
1 hour 12 minutes, and all 17 steps passed::

    --- partitions to GDS and their views: passed in 116 s
    --- sign-off of xbar_quadrant_wide: passed in 811 s
    --- sign-off of xbar_global_wide: passed in 737 s
    --- top to GDS: passed in 0 s
    --- sign-off of xbar_top_wide: passed in 1334 s
    --- schedule write hazards and their cases: passed in 2 s
    --- macro power against 2.0 mW: passed in 2 s
    --- flat timing across the levels: passed in 728 s
    --- flat timing fails on its broken cases: passed in 356 s
    --- scan_en in the shift mode at every level: passed in 118 s
    --- the scan_en report fails on its broken cases: passed in 45 s
    --- scan shift and four-state runs: passed in 20 s
    --- floorplan checks and their cases: passed in 36 s
    --- SLVT share: passed in 1 s
    --- hold buffers of every level and their case: passed in 6 s
    --- partition budgets against the top and their case: passed in 1 s
    --- hand-off files of the wide-macro derivative: passed in 6 s
    17 passed, 0 failed

The last line of each run's report::

    SIGNOFF PASS xbar_quadrant_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_global_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_top_wide: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partitions' runs compared their figures with ``runs/signoff.csv`` (the record check), which the working
build's whole runs of the same layouts had written. The top's run wrote its own (``--record``), which left
the file unchanged, since the working build's top had recorded the same figures. The flow is
repeatable at its fixed thread counts: the three final DEFs of this run equal, byte for byte, those of the
working build on which the derivative was closed (runs/wide/closure.rst).

Figures
-------

===============================  ==================  ==================  ==================
Figure                           xbar_quadrant_wide  xbar_global_wide    xbar_top_wide
===============================  ==================  ==================  ==================
verdict                          SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
setup, run, SS / TT / FF         +131.5 / +175.9 /   +63.8 / +113.4 /    +97.6 / +195.2 /
                                 +200.5 ps           +138.1 ps           +245.4 ps
hold, run, SS / TT / FF          +24.6 / +13.1 /     +24.4 / +15.8 /     +29.6 / +16.8 /
(10 ps uncertainty)              +7.1 ps             +8.4 ps             +9.6 ps
setup and hold, shift            +8534.3, +7.1 ps    +8590.7, +8.4 ps    +847.1, +9.6 ps
worst pin transition (SS)        51.8 ps             66.9 ps             62.6 ps
clock latency, skew (SS)         199, 18.8 ps        266, 27.6 ps        515, 21.1 ps
port register skew, clock slew   13.2, 31.9 ps       15.6, 33.0 ps       11.0, 27.2 ps
IR drop (limit 1%)               0.63%               0.28%               0.55%
power (workload, TT)             25.79 mW            26.49 mW            141.9 mW
power goal                       27.0 mW             27.0 mW             148 mW
release 1.0's power              33.7 mW             34.0 mW             181.0 mW
macros, their power              3, 8.92 mW          3, 9.13 mW          15
DRC, router violations           0, 0                0, 0                0, 0
placed cells, utilization        23,646, 50.5%       27,032, 48.7%       15,237
SLVT share, placed (limit 32%)   0.4%                0.8%                0.6%
hold cells, share of logic area  1.5%                2.3%                9.2%
mutants (all, control)           96.7%, 95.0%        96.7%, 95.0%        93.3%, 95.0%
lines, branches                  100%, 100%          100%, 100%          100%, 99.2%
===============================  ==================  ==================  ==================

The load mode gives the run mode's figures at every level. The goals check passed in every run: the die
area at every level (the outlines are release 1.0's), the power goal at every level and the sustained step
rate at the top. Every power figure rests on the wide macro's typical-only model, which charges the same
energy per access as the 128-bit macro's, and is an estimate. The partitions draw 7.9 and 7.5 mW less than
release 1.0's, and the exchange 39.1 mW less, against the plan's estimate of 42 mW.

Flat timing
-----------

Every level's final netlist linked at the top, each partition copy with sign-off's own extraction of that
level, one session a mode and corner (``make flat-timing VARIANT=wide``):

==========  ==========================================
Mode        setup SS, hold FF
==========  ==========================================
run         +102.5 ps (SS), +7.5 ps (FF)
load        +102.5 ps, +7.5 ps
shift       +847.1 ps, +7.5 ps
==========  ==========================================

The ``scan_en`` report (``make scan-enable VARIANT=wide``): worst setup at SS +8535.2 ps (quadrant),
+8591.1 ps (global) and +7862.9 ps (top, flat); worst hold at FF +42.7, +51.6 and +33.8 ps; worst transition
on its trees 39.1, 42.3 and 42.3 ps at SS.

Release 1.0 and the 1.2 GHz grade
---------------------------------

Release 1.2 changes shared flow scripts (the macro rows, the stage checks' allowed orientations, settings
that a level may give and that release 1.0's and the grade's settings leave off, and make's plumbing for
``VARIANT``), but not the constraints or configurations of release 1.0 or the grade. Their layouts were built
from a clean checkout of the release commit (``make final top-final``, ``make b0`` and ``make GRADE=1200 final
top-final``), and each final DEF equals, byte for byte, the one that release 1.1's commit e32c7e4 builds on
this machine. Release 1.0's DEFs also carry the digests that release 1.1's record gives:

==============================  ================================
DEF                             MD5
==============================  ================================
xbar_quadrant, A0 final         1c31db5268aaf649e737989ed92d272d
xbar_global, A0 final           d9bc32885ca9f3d6ec4b41fbfb24598a
xbar_top, A0 final              0a1bc6adc49695dfcc968dabfb4abb20
xbar_quadrant, B0               f54cb26964a507fd2ccd876b03268c84
xbar_global, B0                 031f5c45ac30eb91d409bcd18259ed55
xbar_top, B0                    0a1bc6adc49695dfcc968dabfb4abb20
xbar_quadrant, 1.2 GHz grade    74af16bd141fc65e5a46a3570aba5974
xbar_global, 1.2 GHz grade      7750dc8fe7922d749699ba7422c68eb4
xbar_top, 1.2 GHz grade         6cbafaf7bc1813300ef6327c55feb0de
==============================  ================================

Their whole ``make signoff`` runs were not repeated at this commit; their sign-off records are those of
release 1.1 (runs/release_1_1.rst).

CI
--

CI passed in a fresh clone of the release commit with an empty HOME: 22 passed, 0 failed, in 8 minutes,
while this run's top sign-off shared the machine. It adds the derivative's locks, its directed tests and
their broken stores, and the early sign-off of the derivative's three levels on their placed layouts to the
checks of release 1.0 and the grade.
