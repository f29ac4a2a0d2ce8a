Whole sign-off of A0 and B0 from a clean checkout
=================================================

``make signoff`` ran from a clean checkout of commit af1a920, with an empty build folder, on 15 cores. It
synthesized and laid out every level, ran the whole sign-off of each A0 configuration, the B0 ECO with its
budget check, the whole sign-off of each B0 configuration, flat timing of both revisions and the project's
own checks. It took 2 hours 30 minutes. Every sign-off run ended in SIGNOFF PASS, and every
one of the project's own checks passed::

    --- partitions to GDS and their views: passed in 69 s
    --- sign-off of xbar_quadrant: passed in 916 s
    --- sign-off of xbar_global: passed in 904 s
    --- top to GDS: passed in 0 s
    --- sign-off of xbar_top: passed in 1812 s
    --- B0 ECO on every level: passed in 40 s
    --- B0 change budget and its cases: passed in 10 s
    --- sign-off of xbar_quadrant_b0: passed in 817 s
    --- sign-off of xbar_global_b0: passed in 768 s
    --- sign-off of xbar_top_b0: passed in 1456 s
    --- flat timing across the levels: passed in 833 s
    --- B0 flat timing across the levels: passed in 949 s
    --- flat timing fails on its broken cases: passed in 327 s
    --- scan shift and four-state runs: passed in 31 s
    --- floorplan checks and their cases: passed in 44 s
    --- SLVT share: passed in 1 s
    16 passed, 0 failed

The last line of each run's report::

    SIGNOFF PASS xbar_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS xbar_global: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS xbar_quadrant_b0: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS xbar_global_b0: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS xbar_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

and the checks of the top's B0 run, in the order they ended::

    PASS  frozen       4 of 4 items passed, 46 s
    PASS  electrical   19 of 19 items passed, 98 s
    PASS  slack        54 of 54 items passed, 99 s
    PASS  crossings    6 of 6 items passed, 102 s
    PASS  rtl          6 of 6 items passed, 300 s
    PASS  clocks       24 of 24 items passed, 330 s
    PASS  gatesim      20 of 20 items passed, 350 s
    PASS  power        4 of 4 items passed, 489 s
    PASS  ir           2 of 2 items passed, 553 s
    PASS  lvs          7 of 7 items passed, 619 s
    PASS  mutants      2 of 2 items passed, 772 s
    PASS  drc          3 of 3 items passed, 1450 s
    PASS  levels       2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules

with lock, size, structure, design, equiv, placement, parasitics, corners, grid, bench, exceptions,
constrained, sdc, macros, coverage, routing and goals passing as well.

The partitions' runs compared their figures with ``runs/signoff.csv`` (the record check). The top's two runs
wrote theirs instead (``--record``), because the top's power counts each partition's power from the whole
partition run of the same ``make signoff``. Only the top's power changed, from 12.1 mW (written by a run
without the partitions' whole runs) to 182.4 mW, and that figure is committed with this record. The top is
laid out in the top-to-GDS step's background while the partitions' runs go, so that step reads 0 s.

A0
--

===============================  ==================  ==================  ==================
Figure                           xbar_quadrant       xbar_global         xbar_top
===============================  ==================  ==================  ==================
verdict                          SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
setup, run, SS / TT / FF         +190.6 / +241.6 /   +141.1 / +209.6 /   +40.8 / +167.3 /
                                 +265.4 ps           +243.3 ps           +236.6 ps
hold, run, SS / TT / FF          +23.1 / +14.5 /     +32.7 / +18.6 /     +30.6 / +17.0 /
                                 +10.6 ps            +10.5 ps            +10.9 ps
setup and hold, shift            +9190.6, +10.6 ps   +9141.1, +10.5 ps   +870.7, +10.9 ps
worst data transition (SS)       60.3 ps             70.8 ps             57.2 ps
clock latency, skew (SS)         222, 14.8 ps        262, 16.9 ps        515, 26.3 ps
port register skew, clock slew   7.3, 32.6 ps        9.4, 35.4 ps        10.6, 33.0 ps
IR drop (limit 1%)               0.53%               0.90%               0.54%
power (workload, TT)             33.9 mW             34.5 mW             182.4 mW
DRC, router violations           0, 0                0, 0                0, 0
placed cells, utilization        21,507, 50.1%       26,889, 49.0%       15,004
SLVT share, placed (limit 32%)   2.2%                3.7%                7.8%
mutants (all, control)           96.7%, 95.0%        96.7%, 95.0%        100%, 100%
lines, branches                  100%, 100%          100%, 100%          100%, 99.2%
run time                         15 min              15 min              30 min
===============================  ==================  ==================  ==================

The load mode gives the run mode's figures at every level. The top's power counts the five partitions with
their own runs' power (170.3 mW of the 182.4 mW).

B0
--

===============================  ==================  ==================  ==================
Figure                           xbar_quadrant_b0    xbar_global_b0      xbar_top_b0
===============================  ==================  ==================  ==================
verdict                          SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
cells changed (frozen check)     1 added             1 resized           none
nets rerouted                    2                   1                   none
setup, run, SS                   +190.6 ps           +141.1 ps           +40.8 ps
hold, run, SS / TT / FF          +19.5 / +11.4 /     +28.7 / +14.6 /     +26.6 / +13.0 /
(10 ps uncertainty)              +6.8 ps             +6.5 ps             +6.9 ps
worst data transition (SS)       60.3 ps             62.6 ps             57.2 ps
IR drop                          0.53%               0.90%               0.54%
DRC, router violations           0, 0                0, 0                0, 0
hold cells, share of logic area  2.3%                3.6%                9.0%
run time                         14 min              13 min              24 min
===============================  ==================  ==================  ==================

Each B0 run times every mode with the B0 limits (10 ps of hold uncertainty, 35 ps between the two clocks,
75 ps of data transition) and holds the ports, logic, clock trees, pins and outline to the A0 layout in its
``frozen`` check (the top holds its whole netlist, see *A0 built for B0, and the B0 ECO*). The budget check
(``make b0-check``) found 1, 1 and 0 of 21,497, 26,549 and 15,882 logic cells changed, and no macro or
partition moved.

Flat timing
-----------

Every level's final netlist linked at the top, each partition copy with sign-off's own extraction of that
level, one session a mode and corner (``make flat-timing``, and ``REVISION=B0 make flat-timing``):

==========  =====================  =====================
Mode        A0 setup SS, hold FF   B0 setup SS, hold FF
==========  =====================  =====================
run         +41.9, +10.5 ps        +41.9, +6.5 ps
load        +41.9, +10.5 ps        +41.9, +6.5 ps
shift       +870.7, +10.9 ps       +870.7, +6.9 ps
==========  =====================  =====================

Flat hold is no worse than the worst level's own (the global's, +10.5 ps in A0 and +6.5 ps in B0), so the
quadrant's copies keep their margins in all four placements.

Not covered
-----------

- Every figure that involves the schedule macro rests on its typical-only timing view and is an estimate.
- The top's DRC ran on the windows that sign-off draws, not on the whole die.
- Flat timing does not judge transition, capacitance or pulse width across partition boundaries.
- Two mutants survive in each partition, and both are equivalent for resets of the specified length:
  ``e1`` following ``e0`` while the step reset is asserted (the chain is clear after the second cycle of a
  reset of at least 8), and staging beat 2 taken without its valid bit (every word that is written brings
  its beats 0 to 2 first, and a control reset of at least 4 ``clk_ctrl`` cycles drops the rest of a word).
