Release 1.1: the 1.2 GHz grade's whole sign-off from a clean checkout
=====================================================================

``make signoff GRADE=1200`` ran from a clean checkout of commit e32c7e4, the release commit, with an empty
build folder, on 15 cores. It synthesized and laid out every level of the grade, ran the whole sign-off of
its three configurations, and the project's own checks and the hand-off of the grade. A CI run shared the
machine for its first 22 minutes. It took 2 hours 33 minutes, and all 16 steps passed::

    --- partitions to GDS and their views: passed in 230 s
    --- sign-off of xbar_quadrant_1200: passed in 1632 s
    --- sign-off of xbar_global_1200: passed in 1528 s
    --- top to GDS: passed in 0 s
    --- sign-off of xbar_top_1200: passed in 2934 s
    --- macro power against 2.0 mW: passed in 4 s
    --- flat timing across the levels: passed in 1556 s
    --- flat timing fails on its broken cases: passed in 813 s
    --- scan_en in the shift mode at every level: passed in 251 s
    --- the scan_en report fails on its broken cases: passed in 84 s
    --- scan shift and four-state runs: passed in 55 s
    --- floorplan checks and their cases: passed in 85 s
    --- SLVT share: passed in 2 s
    --- hold buffers of every level and their case: passed in 13 s
    --- partition budgets against the top and their case: passed in 2 s
    --- hand-off files of the 1.2 GHz grade: passed in 14 s
    16 passed, 0 failed

The last line of each run's report::

    SIGNOFF PASS xbar_quadrant_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_global_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partitions' runs compared their figures with ``runs/signoff.csv`` (the record check), which the working
build's whole runs of the same layouts had written. The top's run wrote its own (``--record``), because its
power counts each partition's power from the partition's run of the same ``make signoff``. The flow is
repeatable at its fixed thread counts: the final DEFs of this run equal, byte for byte, those of the working
build on which the grade was closed (runs/g1200_closure.rst).

Figures
-------

===============================  ==================  ==================  ==================
Figure                           xbar_quadrant_1200  xbar_global_1200    xbar_top_1200
===============================  ==================  ==================  ==================
verdict                          SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
setup, run, SS / TT / FF         +46.0 / +82.5 /     +29.2 / +67.2 /     +23.5 / +120.4 /
                                 +100.2 ps           +87.9 ps            +172.0 ps
hold, run, SS / TT / FF          +27.6 / +13.4 /     +24.3 / +13.9 /     +26.9 / +15.5 /
(10 ps uncertainty)              +7.3 ps             +6.3 ps             +8.5 ps
setup and hold, shift            +8894.9, +7.3 ps    +8823.9, +6.3 ps    +687.3, +8.5 ps
worst pin transition (SS)        53.4 ps             56.8 ps             56.1 ps
clock latency, skew (SS)         219, 20.3 ps        252, 28.2 ps        493, 30.1 ps
port register skew, clock slew   12.1, 32.4 ps       16.3, 33.3 ps       17.6, 34.1 ps
IR drop (limit 1%)               0.60%               0.37%               0.73%
power (workload at 833 ps, TT)   39.9 mW             41.4 mW             215.6 mW
DRC, router violations           0, 0                0, 0                0, 0
placed cells, utilization        21,948, 49.8%       27,660, 49.2%       15,493
SLVT share, placed (limit 32%)   4.7%                0.3%                1.3%
hold cells, share of logic area  3.0%                2.9%                8.9%
mutants (all, control)           96.7%, 95.0%        96.7%, 95.0%        100%, 100%
lines, branches                  100%, 100%          100%, 100%          100%, 99.2%
run time                         27 min              25 min              49 min
===============================  ==================  ==================  ==================

The load mode gives the run mode's figures at every level. In the shift mode the partitions' worst setup paths
are ``scan_en``'s, and the top's is the bound of 833 ps on the wire from ``rst_step_n`` to its synchronizer.
The goals check passed in every run: the die area at every level (the outlines are release 1.0's) and the
sustained step rate at the top.

Flat timing
-----------

Every level's final netlist linked at the top, each partition copy with sign-off's own extraction of that
level, one session a mode and corner (``make flat-timing GRADE=1200``):

==========  =======================================================
Mode        setup SS, hold FF
==========  =======================================================
run         +19.4 ps (``trace_in`` into ``trace_mid``), +6.3 ps
load        +19.4 ps, +6.3 ps
shift       +687.3 ps, +6.3 ps
==========  =======================================================

The run and load modes pass at both corners. The flat timing's cases failed as they should.

``scan_en``
-----------

The worst paths from ``scan_en`` in the shift mode at 10 ns and the worst transition on its tree
(``make scan-enable GRADE=1200``; the top's flat through the partitions, since its tree runs on into them):

==============  ===================  ================  ======================
Level           setup at SS          hold at FF        transition at SS
==============  ===================  ================  ======================
xbar_quadrant   +8894.3 ps           +15.5 ps          47.5 ps
xbar_global     +8824.0 ps           +47.6 ps          49.5 ps
xbar_top        +8418.0 ps           +49.8 ps          49.5 ps
==============  ===================  ================  ======================

The grade's transition limit is 75 ps.

Release 1.0 at the release commit
---------------------------------

Release 1.0's ``make signoff`` ran from another clean checkout of e32c7e4, with an empty build folder, on 15
cores, after the grade's run. It took 5 hours 44 minutes against b7a8618's 4 hours 31 minutes: the top's two
runs took 62 and 64 minutes against 51 and 45, and the A0 flat timing 39 minutes against 26, while two CI runs
shared the machine. All 22 steps passed::

    --- partitions to GDS and their views: passed in 180 s
    --- sign-off of xbar_quadrant: passed in 1805 s
    --- sign-off of xbar_global: passed in 1887 s
    --- top to GDS: passed in 0 s
    --- sign-off of xbar_top: passed in 3738 s
    --- B0 ECO on every level: passed in 124 s
    --- B0 change budget and its cases: passed in 27 s
    --- sign-off of xbar_quadrant_b0: passed in 1833 s
    --- sign-off of xbar_global_b0: passed in 1662 s
    --- sign-off of xbar_top_b0: passed in 3813 s
    --- macro power against 2.0 mW: passed in 11 s
    --- flat timing across the levels: passed in 2361 s
    --- B0 flat timing across the levels: passed in 1604 s
    --- flat timing fails on its broken cases: passed in 742 s
    --- scan_en in the shift mode at every level: passed in 240 s
    --- B0 scan_en in the shift mode at every level: passed in 277 s
    --- the scan_en report fails on its broken cases: passed in 119 s
    --- scan shift and four-state runs: passed in 63 s
    --- floorplan checks and their cases: passed in 110 s
    --- SLVT share: passed in 3 s
    --- hand-off files of A0: passed in 25 s
    --- hand-off files of B0: passed in 22 s
    22 passed, 0 failed

The last line of each run's report::

    SIGNOFF PASS xbar_quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_global: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS xbar_quadrant_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_global_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Every A0 and B0 DEF of the three levels equals, byte for byte, the one that b7a8618's release run signed off:

==============  ================================  ================================
Level           A0 final DEF (MD5)                B0 DEF (MD5)
==============  ================================  ================================
xbar_quadrant   1c31db5268aaf649e737989ed92d272d  f54cb26964a507fd2ccd876b03268c84
xbar_global     d9bc32885ca9f3d6ec4b41fbfb24598a  031f5c45ac30eb91d409bcd18259ed55
xbar_top        0a1bc6adc49695dfcc968dabfb4abb20  0a1bc6adc49695dfcc968dabfb4abb20
==============  ================================  ================================

Each of the six reports (``report.json``) holds the same figures as b7a8618's run, every figure but the run
times, and the tops' ``--record`` left ``runs/signoff.csv`` unchanged. Release 1.0's figures in
runs/release_1_0.rst and the README therefore stand for both commits.

CI
--

CI passed in fresh clones with an empty HOME. At e32c7e4: 13 passed, 0 failed, in 22 minutes while the grade's
release run used 8 cores. At cb60d74, which starts each early sign-off as soon as its level is placed: 15
passed, 0 failed, in 13 minutes 54 seconds, while release 1.0's flat timing (one core) shared the machine;
the function checks (bench, coverage and mutants of the top, 833 s) now set its length. It adds the grade's
lock and the early sign-off of the grade's three levels on their placed DEFs to release 1.0's checks.
