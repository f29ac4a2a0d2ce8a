=====================================
scan_en at the shift clock, by level
=====================================

Until commit 391d6b8 every sign-off mode held ``scan_en`` by case analysis (0 in run and load, 1 in shift), and
the layout dropped its setup once the trees were built. Its change between shift and capture, its tree into
every scan flop, the clock gates' test enables and the macros' write gates were timed at no corner, and its
transition was judged nowhere. The shift mode now leaves ``scan_en`` free with its port budget (600 ps at a
partition, 300 ps at the top) at the 10 ns shift clock, in sign-off and in every layout stage, where the run
and shift modes are timed together (doc/plan.rst, Modes).

The figures below come from ``scripts/scan_enable.sh`` (``make scan-enable``): the timer on each level's final
netlist and sign-off extraction, with the level's shift-mode constraints, the top flat with every partition
copy, since the top's tree runs on into the partitions. It gives the worst setup path from ``scan_en`` at SS,
the worst hold path at FF, and the worst transition at any load of its tree (buffers, inverters and delay
cells from the pin on) at SS.

Before: the A0 layouts of commit 391d6b8, rebuilt from that commit, with sign-off's extraction from a
``signoff run --only slack,electrical`` of each level and the new ``shift.sdc``. Sign-off's slack and electrical
checks passed on all three with the new shift mode. After: the release 1.0 run (runs/release_1_0.rst), whose
``make signoff`` runs the same script as a step, for A0 and B0.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 14 10 26 24 26

   * - Level
     - Layout
     - Worst setup from ``scan_en`` (SS)
     - Worst hold from ``scan_en`` (FF)
     - Tree at SS: nets, ends, worst transition
   * - quadrant
     - before
     - +8313.3 ps, to a shadow clock gate's test enable
     - +42.8 ps, to an active byte's SE
     - 219, 2,201, 44.2 ps
   * - quadrant
     - A0 after
     - +8320.8 ps, to macro 5's ``we_in``
     - +21.1 ps, to a load staging flop's SE
     - 244, 2,201, 49.3 ps
   * - quadrant
     - B0 after
     - +8320.8 ps, to macro 5's ``we_in``
     - +17.1 ps, to a load staging flop's SE
     - 244, 2,201, 49.3 ps
   * - global
     - before
     - +8652.4 ps, to a load staging clock gate's test enable
     - +64.0 ps, to a shadow byte's SE
     - 204, 2,362, 37.2 ps
   * - global
     - A0 after
     - +8648.0 ps, to macro 1's ``we_in``
     - +40.2 ps, to a shadow byte's SE
     - 289, 2,362, 49.5 ps
   * - global
     - B0 after
     - +8648.0 ps, to macro 1's ``we_in``
     - +36.2 ps, to a shadow byte's SE
     - 289, 2,362, 49.5 ps
   * - top, flat
     - before
     - +7957.1 ps, into ``u_quadrant2``, to a shadow clock gate's test enable
     - +48.1 ps, to a trace flop's SE
     - 1,297, 12,678, 45.3 ps
   * - top, flat
     - A0 after
     - +7954.5 ps, into ``u_quadrant2``, to macro 5's ``we_in``
     - +56.8 ps, to a trace flop's SE
     - 1,495, 12,678, 49.5 ps
   * - top, flat
     - B0 after
     - +7954.5 ps, into ``u_quadrant2``, to macro 5's ``we_in``
     - +52.8 ps, to a trace flop's SE
     - 1,495, 12,678, 49.5 ps

The limits are 100 ps of transition in A0 and 75 ps in B0, and the layout repairs to 70 ps. Every figure
passes. Sign-off's own shift-mode figures, over every path of the mode, are in runs/release_1_0.rst.

What changed
============

The figures barely moved: the trees that the old flow built against the run clock before the clock trees,
and kept for slew and hold after, already met the shift clock with 7.9 ns or more to spare. What is new is that
these figures are judged at all, by sign-off in the shift mode and by the layout in every stage. Hold from
``scan_en`` came closer (+21.1 ps against +42.8 ps in the quadrant), since the layout now repairs the shift
mode's hold to the same targets as the run mode's, on a tree no longer first built against 1 ns. The worst
transition on the trees rose by 4 to 12 ps and stays under the layout's 70 ps.

The worst setup path is long in every level. In the quadrant it runs through about 25 buffers and inverters,
928 ps from the pin to macro 5's write gate at SS: the tree is built for slew and load alone, since at the shift
clock it has over 8 ns to spare. A faster shift clock, or a test that switches ``scan_en`` at the run clock,
would need the tree built for delay.

Excerpt, the quadrant's worst setup path after, at SS (``build/xbar_quadrant/scan_enable/shift.slow.rpt``)::

    Startpoint: scan_en (input port clocked by clk_step)
    Endpoint: u_schedule_store.g_macro[5].u_ram.u_macro
              (rising edge-triggered flip-flop clocked by clk_step)
    Path Group: clk_step
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk_step (rise edge)
                          218.3  218.3   clock network delay (propagated)
                          600.0  818.3 v input external delay
         1    0.6    9.1    1.8  820.1 v scan_en (in)
         1    0.5   12.7   22.8  842.9 v hold11251/Y (HB1xp67_ASAP7_75t_L)
         2    5.3   22.9   37.1  880.0 v rebuffer6551/Y (BUFx4_ASAP7_75t_L)
         5   12.1   17.2   28.2  908.2 v rebuffer9516/Y (BUFx12f_ASAP7_75t_L)
                                ... 19 more buffers of the tree
         1    1.2   22.1   17.6 1644.4 ^ rebuffer6560/Y (INVx1_ASAP7_75t_L)
         5   12.2   30.4   30.2 1674.6 ^ rebuffer6466/Y (BUFx6f_ASAP7_75t_L)
         2    8.1   23.6   30.1 1704.7 ^ rebuffer6455/Y (BUFx6f_ASAP7_75t_L)
         1    5.5   39.1   43.1 1747.8 ^ _14653_/Y (AND2x2_ASAP7_75t_L)
                    29.4    0.9 1748.6 ^ u_schedule_store.g_macro[5].u_ram.u_macro/we_in (fakeram_256x128)
                                1748.6   data arrival time

                         10000.0 10000.0   clock clk_step (rise edge)
                          149.4 10149.4   clock network delay (propagated)
                          -30.0 10119.4   clock uncertainty
                            0.0 10119.4   clock reconvergence pessimism
                                10119.4 ^ u_schedule_store.g_macro[5].u_ram.u_macro/clk (fakeram_256x128)
                          -50.0 10069.4   library setup time
                                10069.4   data required time
    -------------------------------------------------------------------------
                                10069.4   data required time
                                -1748.6   data arrival time
    -------------------------------------------------------------------------
                                8320.8   slack (MET)
