Release 1.0: the whole sign-off of A0 and B0 from a clean checkout
==================================================================

``make signoff`` ran from a clean checkout of commit b7a8618, the release commit, with an empty build folder,
on 15 cores. It synthesized and laid out every level, ran the whole sign-off of each A0 configuration, the
B0 ECO with its budget check, the whole sign-off of each B0 configuration, the macro power check, flat timing
and the ``scan_en`` report of both revisions, the project's own checks, and the hand-off files of both
revisions. It took 4 hours 31 minutes, longer than the 2 hours 30 minutes of commit af1a920, since the top's runs
took 51 and 45 minutes against 30 and 24 (its A0 run shared the machine with a CI run for part of its time),
the two flat timing steps 26 minutes each against 14 and 16, and the release adds six steps. All 22 steps
passed, every sign-off run among them::

    --- partitions to GDS and their views: passed in 165 s
    --- sign-off of xbar_quadrant: passed in 1496 s
    --- sign-off of xbar_global: passed in 1442 s
    --- top to GDS: passed in 0 s
    --- sign-off of xbar_top: passed in 3089 s
    --- B0 ECO on every level: passed in 91 s
    --- B0 change budget and its cases: passed in 22 s
    --- sign-off of xbar_quadrant_b0: passed in 1305 s
    --- sign-off of xbar_global_b0: passed in 1272 s
    --- sign-off of xbar_top_b0: passed in 2711 s
    --- macro power against 2.0 mW: passed in 8 s
    --- flat timing across the levels: passed in 1576 s
    --- B0 flat timing across the levels: passed in 1537 s
    --- flat timing fails on its broken cases: passed in 744 s
    --- scan_en in the shift mode at every level: passed in 260 s
    --- B0 scan_en in the shift mode at every level: passed in 266 s
    --- the scan_en report fails on its broken cases: passed in 97 s
    --- scan shift and four-state runs: passed in 55 s
    --- floorplan checks and their cases: passed in 88 s
    --- SLVT share: passed in 2 s
    --- hand-off files of A0: passed in 19 s
    --- hand-off files of B0: passed in 12 s
    22 passed, 0 failed

The last line of each run's report::

    SIGNOFF PASS xbar_quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_global: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS xbar_quadrant_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_global_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals check passed in every run (the die area goal at every level, and the sustained step rate at the
top), the partitions' record check compared with ``runs/signoff.csv`` and passed, and the antenna check is
not applicable, since the kit has no antenna rules.

The partitions' runs compared their figures with ``runs/signoff.csv`` (the record check), which a run with
``--record`` on the same layouts had written before the release commit. The top's two runs wrote theirs
(``--record``), because the top's power counts each partition's power from the whole partition run of the
same ``make signoff``. The layouts of this run are the ones the record was made on: the flow is repeatable at
its fixed thread counts, and the partitions' and the top's final DEFs of this run equal, byte for byte, those
of the working build that the record and the figures in runs/scan_enable.rst came from.

A0
--

===============================  ==================  ==================  ==================
Figure                           xbar_quadrant       xbar_global         xbar_top
===============================  ==================  ==================  ==================
verdict                          SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
setup, run, SS / TT / FF         +156.0 / +221.8 /   +124.9 / +199.6 /   +60.7 / +178.3 /
                                 +254.8 ps           +235.0 ps           +244.0 ps
hold, run, SS / TT / FF          +29.6 / +16.2 /     +28.8 / +15.7 /     +29.1 / +18.1 /
                                 +9.5 ps             +8.2 ps             +11.5 ps
setup and hold, shift            +8321.3, +9.5 ps    +8647.9, +8.2 ps    +849.7, +11.5 ps
worst data transition (SS)       58.8 ps             59.5 ps             59.7 ps
clock latency, skew (SS)         200, 40.1 ps        252, 21.4 ps        513, 32.4 ps
port register skew, clock slew   31.9, 33.1 ps       11.8, 31.1 ps       17.0, 32.7 ps
IR drop (limit 1%)               0.50%               0.93%               0.61%
power (workload, TT)             33.7 mW             34.0 mW             181.0 mW
DRC, router violations           0, 0                0, 0                0, 0
placed cells, utilization        21,698, 50.1%       26,493, 48.7%       14,462
SLVT share, placed (limit 32%)   2.2%                2.7%                0.4%
mutants (all, control)           96.7%, 95.0%        96.7%, 95.0%        100%, 100%
lines, branches                  100%, 100%          100%, 100%          100%, 99.2%
run time                         25 min              24 min              51 min
===============================  ==================  ==================  ==================

The load mode gives the run mode's figures at every level. In the shift mode the worst setup paths are
``scan_en``'s, now timed (runs/scan_enable.rst); the top's is the bound of 1 ns on the wire from
``rst_step_n`` to its synchronizer (``set_max_delay``), which does not follow the clock's period. The top's
power counts the five partitions with their own runs' power.

Outline goals
-------------

The locked limits carry the outline at RTL freeze as a goal on ``die_area_um2``. Every level's run, of both
revisions, judged it and passed:

==============  ===========  =================================  ======================
Level           Goal         Die                                ``die_area_um2``
==============  ===========  =================================  ======================
xbar_quadrant   23,800 um2   150.12 x 158.49 um                 23,792.5
xbar_global     25,800 um2   82.134 x 314.01 um                 25,790.9
xbar_top        135,400 um2  403.056 x 335.880 um               135,378.4
==============  ===========  =================================  ======================

B0
--

===============================  ==================  ==================  ==================
Figure                           xbar_quadrant_b0    xbar_global_b0      xbar_top_b0
===============================  ==================  ==================  ==================
verdict                          SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
cells changed (budget check)     1 resized           1 added             none
setup, run, SS / TT / FF         +146.4 / +216.0 /   +124.9 / +199.6 /   +60.7 / +178.3 /
                                 +251.1 ps           +235.0 ps           +244.0 ps
hold, run, SS / TT / FF          +25.6 / +14.6 /     +26.8 / +14.4 /     +25.1 / +14.1 /
(10 ps uncertainty)              +7.3 ps             +6.3 ps             +7.5 ps
setup and hold, shift            +8321.3, +7.3 ps    +8647.9, +6.3 ps    +849.7, +7.5 ps
worst data transition (SS)       58.8 ps             59.5 ps             59.7 ps
port register skew, clock slew   31.9, 33.1 ps       11.8, 31.1 ps       17.0, 32.7 ps
IR drop                          0.50%               0.93%               0.61%
power (workload, TT)             33.7 mW             34.0 mW             181.0 mW
DRC, router violations           0, 0                0, 0                0, 0
frozen check                     0 changes           0 changes           0 changes
hold cells, share of logic area  2.9%                2.5%                8.2%
run time                         22 min              21 min              45 min
===============================  ==================  ==================  ==================

Each B0 run times every mode with the B0 limits (10 ps of hold uncertainty, 35 ps between the two clocks,
75 ps of data transition) and holds the ports, logic, clock trees, pins and outline to the A0 layout in its
``frozen`` check. The budget check (``make b0-check``) found 1 of 21,698, 1 of 26,493 and 0 of 14,462
placed cells changed (a resized cell in the quadrant, an added hold buffer in the global), no macro or
partition moved, and hold cells at 2.9%, 2.5% and 8.2% of the logic cell area (limit 10%).

Flat timing
-----------

Every level's final netlist linked at the top, each partition copy with sign-off's own extraction of that
level, one session a mode and corner (``make flat-timing``, and ``REVISION=B0 make flat-timing``):

==========  =====================  =====================
Mode        A0 setup SS, hold FF   B0 setup SS, hold FF
==========  =====================  =====================
run         +57.6, +8.2 ps         +57.6, +6.3 ps
load        +57.6, +8.2 ps         +57.6, +6.3 ps
shift       +849.7, +8.2 ps        +849.7, +6.3 ps
==========  =====================  =====================

Flat hold is no worse than the worst level's own (the global's, +8.2 ps in A0 and +6.3 ps in B0), so the
quadrant's copies keep their margins in all four placements. The shift mode's flat setup is the reset inputs' bound of
1 ns (``set_max_delay``), which does not follow the clock's period; the flat ``scan_en`` paths have 7.9 ns.

No clock tree buffer drives nothing in any level of either revision, which flat timing now checks too.

scan_en
-------

``make scan-enable`` (and ``REVISION=B0``) in the same run; the figures, with the before state of commit
391d6b8, are in runs/scan_enable.rst:

==============  =====================================  =====================================
Level           A0: setup SS, hold FF, transition      B0: setup SS, hold FF, transition
==============  =====================================  =====================================
xbar_quadrant   +8320.8 ps, +21.1 ps, 49.3 ps          +8320.8 ps, +17.1 ps, 49.3 ps
xbar_global     +8648.0 ps, +40.2 ps, 49.5 ps          +8648.0 ps, +36.2 ps, 49.5 ps
xbar_top, flat  +7954.5 ps, +56.8 ps, 49.5 ps          +7954.5 ps, +52.8 ps, 49.5 ps
==============  =====================================  =====================================

The worst setup paths end at a macro's write gate (``we_in``), the top's inside ``u_quadrant2``; the worst
hold paths end at SE pins. The transition limit is 100 ps in A0 and 75 ps in B0. Each report fails on its
two cases (``make scan-enable-cases``): a shift mode that holds ``scan_en`` again, and a transition limit of
20 ps.

Macro power
-----------

``make macro-power`` read each macro's power on the workload (TT, the ``test=workload`` window of 20,259 to
24,259 ns) from the partitions' whole runs of both revisions, against the specification's 2.0 mW per macro.
The table is ``runs/macro_power.csv``, written by ``scripts/macro_power.py`` from this run:

==============================  ==================  ==================
Macro                           xbar_quadrant       xbar_global
==============================  ==================  ==================
``g_macro[0]``                  2.919 mW            2.863 mW
``g_macro[1]``                  2.899 mW            2.866 mW
``g_macro[2]``                  2.929 mW            2.969 mW
``g_macro[3]``                  2.927 mW            3.096 mW
``g_macro[4]``                  2.900 mW            2.937 mW
``g_macro[5]``                  2.906 mW            2.966 mW
six together                    17.481 mW           17.696 mW
==============================  ==================  ==================

Each instance is ``u_schedule_store.g_macro[N].u_ram.u_macro``. The B0 runs give the same figures to the
microwatt, since the ECO touched no macro or its nets. Internal power is 2.690 mW in every macro, leakage
0.129 mW, and switching on the macro's pins 0.04 to 0.28 mW.

Every macro draws 2.0 mW or more, so no macro power is added in the configurations. Most of each figure is
the Liberty's internal energy on each clock edge (2.69 mW at 1 GHz); the leakage is 0.13 mW. Like every figure
that involves the macro, these rest on its typical-only view and are estimates.

Tree buffers that drove nothing
-------------------------------

The partitions' final netlists at commit 391d6b8 held clock tree buffers that drove nothing: four leaves in
the quadrant and three in the global, counted in that commit's rebuild. The tree builder gives each macro's
clock gate a leaf near its macro, since the gates are sinks of the tree; the step that then hangs each macro
row's gates on a branch buffer ahead of the registers (``hang_macro_gates``) left those leaves without a load.
That step now removes every tree buffer that it leaves driving nothing, with its net, and repeats until none
is left, which in the global also takes the two branch buffers and one upper buffer that fed only such
leaves. The clock tree stage's log names them::

    clock: 4 tree buffers that drove nothing removed: clkbuf_leaf_5_clk_step, clkbuf_leaf_6_clk_step,
      clkbuf_leaf_7_clk_step, clkbuf_leaf_8_clk_step
    clock: 6 tree buffers that drove nothing removed: clkbuf_leaf_13_clk_step, clkbuf_leaf_14_clk_step,
      clkbuf_leaf_15_clk_step, clkbuf_4_0__f_clk_step, clkbuf_4_1__f_clk_step, clkbuf_3_0_0_clk_step

The gates stay sinks of the tree builder, so that the tree reaches the macro rows with nets to hang the
branches on. A trial with the gates off the tree while it was built hung the quadrant's gates on the root's
net and spread the registers' clock arrivals to 39 ps at SS in the flow's figures. Removing the leaves costs
some balance too: without the removal the quadrant's registers spread over 29 ps at the tree stage, with it
over 41 ps, since the parents of the removed leaves lose their load. The quadrant's port register skew in
sign-off is 31.9 ps against 7.3 ps at commit af1a920 (limit 50 ps); the rest of the rise comes from the new
layout's tree, which the tree builder skews by 20.8 ps on purpose against 12.3 ps before. Flat timing now
fails on any clock tree buffer that drives nothing (its case ``flat_case_clock_leaf`` adds one), and passed in
both revisions.

Hand-off files
--------------

``make handoff`` and ``make handoff REVISION=B0`` in the same run built, from committed files only:

===============  ==================================================================  ========================
Level            Files, in ``build/handoff/A0/LEVEL`` and ``build/handoff/B0/LEVEL``     GDS, A0 / B0
===============  ==================================================================  ========================
xbar_quadrant    ``.gds``, ``.lef``, ``_slow.lib``, ``_typical.lib``, ``_fast.lib``,   59.3 MB / 59.3 MB
                 ``.v``, ``.spef``, ``constraints/``
xbar_global      the same                                                            67.5 MB / 67.5 MB
xbar_top         the same                                                            149.1 MB / 149.1 MB
===============  ==================================================================  ========================

Each ``constraints/`` holds ``run.sdc``, ``load.sdc``, ``shift.sdc`` and the files that they read
(``clocks.sdc``, ``drivers.sdc``, ``ports.sdc``), and in B0 also ``b0/limits.sdc``. The top's GDS has the
partitions merged in, and its Liberty views are written one corner a session with the partitions' views of
the same revision. The B0 files differ from A0's where the ECO changed a cell: the partitions' GDS, netlist,
SPEF and models; the top's netlist and SPEF are A0's, and its GDS differs only in the merged partitions.

Not covered
-----------

- Every figure that involves the schedule macro rests on its typical-only timing view and is an estimate.
- The top's DRC ran on the windows that sign-off draws, not on the whole die.
- Flat timing does not judge transition, capacitance or pulse width across partition boundaries.
- Two mutants survive in each partition, and both are equivalent for resets of the specified length:
  ``e1`` following ``e0`` while the step reset is asserted (``u_step_control.rst_q`` stuck at 0), and
  staging beat 2 taken without its valid bit (``u_schedule_store.valid_q`` stuck at 1 in the staging
  enable). The same two as at commit af1a920.
- One branch of rtl/schedule_loader.sv (line 105) cannot be reached, so the top's branch coverage is 99.2%.
- The top's B0 layout equals A0's, and the ``frozen`` check refuses a start that is the final layout itself,
  so the top's B0 configuration starts from A0's routed netlist; the budget check shows the two DEFs to be
  the same file.
- ``scan_en``'s trees are built for slew and load only; at the 10 ns shift clock they have over 7.9 ns to
  spare, but a test that switched ``scan_en`` at the run clock would need them built for delay.
