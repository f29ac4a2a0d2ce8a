The 1.2 GHz grade: first placement and closure
===============================================

The grade takes release 1.0's RTL and flow to 833 ps with the grade's constraints (``make GRADE=1200``). These
runs decided its budgets and settings. Each run is a full layout of every level, from synthesis to the final
stage, on the same RTL. The figures of a run are the flow's own, at SS for setup and FF for hold, on its
extraction, with the layout's targets (10 ps of hold uncertainty), unless a sign-off run is named.

First placement
---------------

The first layout (commit 07437c2) took every level through placement at 833 ps with scan flops, clock gates,
OCV and the grade's uncertainties, on release 1.0's settings and the first estimate of the partition budgets.
The worst setup path of each path group at placement, against release 1.0's placement at 1.0 GHz, in ps
(``groups.rpt`` of the place stage; the grade's quadrant and global from their run 3 placements, whose
budgets are the grade's, the top from run 1)::

    group                      release 1.0, 1000 ps   grade, 833 ps
    quadrant
      register to register           +259.4             +62.7   reset to an OUT register
      cluster_src (in)               +325.0            +107.7
      cluster_dst (out)              +310.8             +50.7
      bcast_in (in)                  +257.9            +268.5
      load_* (in)                    +248.2            +203.6
      scan_in (in) / scan_out (out)  +252.2 / +232.9   +120.1 / +52.9
    global
      register to register           +271.6             +83.8   active select to OUT
      tile_src (in)                  +224.2             +78.9
      tile_dst (out)                 +213.0             +58.3
      scan_out (out)                 +204.9             +71.0
    top (partitions by their views, ideal clocks)
      clk_step registers             +171.5             +92.2   step reset to the stage B copies
      clk_ctrl to clk_step           +443.4            +181.0
      clk_step to clk_ctrl           +278.3            +168.1   load_mode into the loader
      into partitions                +144.2            +103.0   tile_src into the global
      out of partitions              +130.1             +75.6   tile_dst from the global
      to RETIME                      +176.7            +133.1   step reset
      from RETIME                    +566.8            +416.7
      to stage B copies              +171.5             +92.2
      trace_in / trace_out           +364.1 / +278.5   +289.3 / +188.2

Nothing missed at placement. The partitions' register-to-register paths lost 197 and 188 ps, a little more
than the 167 ps of period, since the tighter port budgets pull the port registers toward the pins; the
quadrant's worst is now its step reset into an ``OUT`` register. The top's lost 79 ps, and its step reset
fan-out to the stage B copies (G1) kept +92 ps. Every partition's worst path is a port path, as the review expected (G2). The top's paths into and
out of the global read 250 ps better before the tree is built than after, because the global's view counts
its own insertion delay, so the top's placement alone says little about the tile path (G3).

Runs
----

============  ======================================================  ===============  ===============  ===============
Run           Change                                                  quadrant         global           top
============  ======================================================  ===============  ===============  ===============
1 (07437c2)   first budgets, release 1.0's settings                   +25.5 / +6.4     +6.0 / -3.0      +30.7 / +6.6
2             global ``tile_src`` earliest 20 ps                      +25.5 / +6.4     +12.5 / +6.6     +28.1 / +4.0
3             budgets from the routed top, transition repair after    +34.9 / +5.3     +18.3 / +7.1     +35.2 / +0.9
              hold in the global
4 (8a3de77)   quadrant load 560, ``cluster_dst`` 560, ``scan_out``    +34.5 / +7.5     +18.3 / +7.1     +18.0 / +4.5
              620
5             global grid at half the strap pitch                     +34.5 / +7.5     +16.3 / +1.2     +25.7 / +5.0
6 (96b3134)   global ``tile_src`` earliest 40 ps                      +34.5 / +7.5     +28.5 / +3.4     +41.8 / +3.9
7 (6accc7c)   global: no buffer removal in setup repair, 8 ps of      +34.5 / +7.5     +23.9 / +6.3     -8.4 / +6.7
              hold margin
8             top: tile ports repaired with 30 ps more outside        (run 7)          (run 7)          +43.0 / +4.9
9             top: as 8, and each partition's clock one buffer        (run 7)          (run 7)          +44.7 / +7.2
              earlier
10            top: run 7's again (8 and 9 taken back)                 (run 7)          (run 7)          -8.4 / +6.7
11            top: 10 ps more hold uncertainty at the partition       (run 7)          (run 7)          +3.8 / -2.8
              clock pins
12            top: each partition's clock one buffer earlier,         (run 7)          (run 7)          +18.0 / +5.5
              on run 7's netlist
13            top: run 7's, with cluster input hold repaired 8 ps     (run 7)          (run 7)          +12.6 / -0.4
              earlier
14            top: run 7's, with hold repaired to 10 ps on the        (run 7)          (run 7)          +2.5 / +2.6
              route's extraction
15            top: as 14, and a delay cell at the pin of each end     (run 7)          (run 7)          +2.5 / +9.5
              that repair leaves short
============  ======================================================  ===============  ===============  ===============

Setup / hold WNS in ps at each level's final stage; from run 8 on only the top was laid out again.

What the runs showed
--------------------

Global, hold on the tile input (run 1). ``tile_src[27]`` missed hold by 3.0 ps into the ``IN`` register of
datapath 2, whose clock arrives 26 ps after the reference register at FF. Each tile bit fans out to three
copies, so the hold buffer that repair put at the pin cost the setup of the other two (+6.0 ps). With no
earliest time, the global's budget took the top's path as if it could arrive at once, where the top's own
path to the pin is a port buffer and 150 um of repeated wire. The top's first layout brought ``tile_src`` at
least 39 ps after the global's reference at FF; the earliest input became 20 ps, and 40 ps once the top's
boundary report measured 60.7 ps against the partition's own reference (run 6).

Global, transition (run 2). Sign-off's electrical check (slack and electrical alone, on run 2) passed setup
and hold at every corner but found 22 pins over 75 ps::

    fail slew/run/SS: 22 pins over; worst u_select_stage.g_shadow[2].shadow_bytes[78]$_DFF_P_/D 0.1924 ns
      (at most 0.075), hold16075/Y 0.1904 ns (at most 0.075)

Global-route hold repair had hung delay cells on the macro read data ahead of the shadow registers, with
the long net to the register behind them. In the grade every hold repair in the global is now followed by a
transition repair (``repair_slew_after_hold``); run 3 left no pin over the flow's 70 ps.

Budgets (runs 3 and 4). The top's share of the period at each partition pin group (``boundary.rpt``) showed
the first estimates too short where the top adds hold buffers, on the cluster pins, and where the stage B
copies of the load bus sit far from their partition: the quadrant's ``load_data`` took 531 ps of the 480
given. The budgets were set from the routed top's shares with a margin (specification, The 1.2 GHz grade,
Partition budgets), and ``make boundary-budgets`` now holds every share to its budget.

Global, IR drop (run 4). A power and IR run of sign-off on the global at 833 ps::

    FAIL  ir           0 of 2 items passed, 635 s
            fail drop/VDD: 1.0884 % (at most 1), 7.62 mV at clkbuf_leaf_3__03108_ (54.81, 75.33)
            fail drop/VSS: 1.1829 % (at most 1), 8.28 mV at u_select_stage.g_shadow[4].shadow_bytes[34]$_DFF_P_
    figures: power_mw=41.088

The drop gathered in the 12 um channel between the pin edges of macros 4 and 5 (x 51 to 63 um, y 48 to 90
um), where two macros' shadow registers sit: up to 8.3 mV there against at most 3 mV elsewhere in the logic
band. With the M5 straps at 2.7 um and the M6 straps at 5.4 um (58 supply pin shapes instead of 29) the same
run gave 0.31% (run 5), and the whole run of the global 0.37% (run 7).

Global, port buffers (run 6). The global's first whole run failed one check::

    FAIL  electrical   18 of 19 items passed, 492 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: up_in[0], up_in[9]

The placement's setup repair had taken both buffers out. The grade's global now repairs setup without
removing buffers, and the partitions' global-route stage stops on any port without a buffer, delay cell or
inverter of its own. The same run found +2.8 ps of hold at FF where the flow had read +7.6 ps at global route
and +3.4 ps extracted, so the global's hold repair keeps 8 ps in hand in the grade. Its second whole run
passed.

Top, the flow's worst path (runs 7 to 15). The top's flow ends at -8.4 ps (run 7) or +2.5 ps (run 15) on
``load_mode`` into the loader's ``request`` register on ``clk_ctrl``. The flow's run mode leaves ``load_mode`` free so that one set of
constraints covers run and load, and times it as a 333.2 ps input into a 833 ps crossing with 55 ps of
uncertainty, behind three delay cells that its hold in the shift mode needs. Sign-off's run and load modes
hold ``load_mode`` by case analysis, and its shift mode times the path at 10 ns, so no sign-off mode has this
path at 833 ps; flat timing of the run and load modes does not have it either.

Top, the tile share (runs 8 to 10). The boundary report then counted an output's share from the
partition's late clock and gave the global's ``tile_dst`` 663 ps of its 650. Run 8 repaired the tile ports
with 30 ps more outside and left the share where it was, with the top's hold buffers up from 8.8% of its logic
area to 10.0%, over the limit. The report's fault was its reference: an output is captured against the
partition's early clock, as the partition's own check does, which gives 588 ps. Run 8's change was taken
back, and run 10 is run 7's layout again, byte for byte.

Top, hold into the quadrants (runs 10 to 12). The top's first whole run (run 10's layout) failed one check::

    FAIL  slack        51 of 54 items passed, 230 s
            fail hold/run/FF: -0.00086 ns (at least 0), cluster_src[197] to u_quadrant3/cluster_src[61];
              1 of 4029 endpoints miss, by 0.00086 ns in all

The flow had read +6.8 ps on the same path. Sign-off took a reference register 2.5 ps later than the flow's
for the port budgets, and its extraction brought the clock to ``u_quadrant3``'s pin 10 ps later at FF (205.0
ps against 195.0). The path has no hold buffer: a port buffer and the wire to the pin. Behind it lies the
offset between the partitions' registers and the top's: the tree builder balances each partition by its
view's insertion delay and left the partitions' registers 25 to 30 ps after the top's at SS, so every cluster
input, whose earliest time counts from the top's registers, needed hold delay (517 hold buffers), and the
few without any sat close to zero. Run 11 repaired hold into the partitions with 10 ps more uncertainty at
their clock pins: the miss came back at the final extraction (-2.8 ps in the flow), and the hold buffers rose
to 9.41%. Run 12 moves each partition's clock pin one level up the top's tree, past the leaf buffer that the
tree builder gives it, so that the partitions take the clock one buffer earlier (run 9 had tried the same
together with run 8's change). The partitions' registers now sit 9 to 36 ps before the top's mean at SS, the
cluster inputs need 30 hold buffers instead of 517, and the cluster input into ``u_quadrant3`` has its
margin without one. The trace inputs take the difference (740 hold buffers, against 521), and the top's hold
buffers are 9.31% of its logic area. Run 12's top passed sign-off's slack check, but its flat timing did not::

    flat run fast: setup WNS 193.1 ps TNS 0.0 ps, hold WNS -3.1 ps TNS -52.0 ps

from ``cluster_src[162]`` into ``u_quadrant2``'s ``IN`` registers. Taking a leaf buffer out moved the five
partition pins by 8 to 41 ps, so the quadrants, which the tree builder had balanced within 4 ps, came 20 ps
apart, ``u_quadrant2`` the latest. Flat timing counts the port budgets from a register near the mean of all
registers, the partitions' among them, and the latest quadrant's inputs lost the margin that the view-based
check kept. Run 12's change was taken back as well.

Run 13 kept run 7's tree and repaired the cluster inputs' hold, in the layout only, as if they could come 8
ps before the reference. The same input still read -0.4 ps (+7.6 ps without the 8) at the final extraction, as
the global route's estimate, on which the flow repairs hold, had read it several ps better again, and the hold
buffers rose to 9.34%. It was taken back. Run 14 repairs hold once more after routing, on the route's
extracted wires, to a margin of 10 ps, and routes the changed nets again: 37 delay cells, 74 nets, no
violation from the router. Repair left the one end that mattered short of the margin (RSZ-0064), at +2.6 ps.
Run 15 gives each end that repair leaves short a delay cell at its own pin: two ends took one, and the top's
worst hold at FF on its final extraction is +9.5 ps, with hold buffers at 8.91%.

Final layouts
-------------

The layouts of the release commit e32c7e4: the partitions of run 7 and the top of run 16, which is run 15 with
a BUFx2 in place of the HB2 at the two ends, since sign-off's electrical check found the HB2 driving the
quadrant pin at 86 ps of transition. The figures are from the whole sign-off runs of the clean checkout's
``make signoff GRADE=1200`` (runs/release_1_1.rst), all three SIGNOFF PASS, and flat timing on their
extraction:

=================================  =================  =================  =================
Figure                             ``xbar_quadrant``  ``xbar_global``    ``xbar_top``
=================================  =================  =================  =================
Setup at SS                        +46.0 ps           +29.2 ps           +23.5 ps, flat +19.4 ps
Hold at FF                         +7.3 ps            +6.3 ps            +8.5 ps, flat +6.3 ps
IR drop                            0.60%              0.37%              0.73%
Power, workload at 833 ps          39.9 mW            41.4 mW            215.6 mW in all
Hold buffers, of logic cell area   3.03%              2.90%              8.91%
SLVT, placed                       4.7%               0.3%               1.3%
Port skew, clock slew              12.1 ps, 32.4 ps   16.3 ps, 33.3 ps   17.6 ps, 34.1 ps
Macros, per macro (workload)       3.39 to 3.58 mW    3.40 to 3.65 mW
=================================  =================  =================  =================

What limits each level: the quadrant's worst setup path is a scan input into the first register of a chain (its
budget of 580 ps leaves the quadrant 223), the global's the tile input into the ``IN`` registers of its three
datapaths, and the top's a trace input into ``trace_mid`` behind the delay cells that its hold needs, in its own
run and flat.
Hold is closest on the global's active selects and on the cluster inputs into the quadrants.
