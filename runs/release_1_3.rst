Release 1.3: the control reset at the AXI ports, and load_mode in the run mode
===============================================================================

Release 1.3 changes the top of every build: release 1.0 (A0 and B0), the 1.2 GHz grade and the wide-macro
derivative. The partitions are those of the earlier releases.

Cause
-----

The AXI4-Lite slave took its reset from the two-flop ``sync_cell`` alone, so it went on working for two
``clk_ctrl`` edges after ``rst_ctrl_n`` fell. With a write and a read presented as the pin fell and the
response readies low, the readies rose at the first edge that sampled the pin low, both transfers were taken
at the second, and their responses were dropped at the third. The new directed testbench
(``tb/control_reset_tb.sv``) shows it on the RTL of release 1.2 (commit f828bac), where it fails with 50
errors::

    FAIL ready_low: s_axi_awready is 1 while rst_ctrl_n is low
    FAIL ready_low: s_axi_awready is 1 at edge 1 of the reset
    FAIL ready_low: s_axi_bvalid is 1 at edge 2 of the reset
    FAIL taken_before: s_axi_bvalid is 1 as rst_ctrl_n falls
    control reset: 50 errors
    BENCH FAIL

Separately, the top's run and load modes held ``load_mode`` by case analysis and the shift mode times it at
10 ns, so no sign-off run timed its path into the sequencer's run register at 1.0 GHz, although the layout
constraints always had.

Fix
---

``rtl/reset_sync.sv`` is a second copy of the control reset: two of the kit's flops with asynchronous set and
reset, asserted by the pin and released on the same ``clk_ctrl`` edge as the ``sync_cell`` output. It gates
the three readies, the two response valids and the slave's own acceptance. The registers keep their
synchronous reset, so the release (readies from cycle r+3) is unchanged. Its two flops stay off the scan
chains with the other synchronizers. Sign-off's crossings check accepts the structure under the
``rst_ctrl_n`` reset entry, and the recovery checks at the two flops are held by the ``rst_ctrl_n`` bound
(+1951.5 ps at SS).

The top's run mode (``constraints/xbar_top/run.sdc``, which the derivative's run mode reads too) leaves
``load_mode`` free with its 400 ps budget. The 1.2 GHz grade keeps its own constraints, where the path stays
listed as open.

Tests
-----

The testbench presents a write and a read as the pin falls, with the readies low and then high, and a pair
taken at the edge before it. It checks the handshakes right after the pin falls, at every falling
``clk_step`` edge while it is low and at every ``clk_ctrl`` edge of the reset, and checks that the waiting
requests are taken in cycle r+3 or r+4 and answered OKAY. It passes on the repaired RTL, and
``make control-reset-cases`` runs it on a copy of the slave without the gates, which it fails.

The first sign-off mutants run of the repaired top left two control mutants alive (18 of 20 caught): the
loader's idle state no longer clearing its beat count (``rtl/schedule_loader.sv`` line 140), and AWVALID
taken as high in the slave's acceptance (``rtl/axi_lite_regs.sv`` line 91). The testbench then gained
schedule writes cut by a control reset 0 to 11 ``clk_step`` cycles after they are taken, each followed by a
whole write to the same word that the exchange runs alone while ``cluster_src`` spells out each local
source's number, and writes whose AWVALID or WVALID is withdrawn while the readies are high. Made by hand,
the first mutant fails the cut writes at beats 0 and 2 (32 errors) and the second the withdrawn write. The
top's mutants then came to 30 of 30 and 20 of 20 (the locked bench alone catches 17 of the 20 control
mutants). The testbench is an extra bench of every top sign-off configuration, and ``make verify`` and CI
run it on release 1.0's and the derivative's RTL.

Release runs
------------

``make signoff``, ``make signoff GRADE=1200`` and ``make signoff VARIANT=wide`` ran side by side from three
clean checkouts of the release commit 2605333, each with an empty build folder, on 15 cores. An earlier start
from a8f407a stopped in the partitions' sign-off, whose benches hold the top's RTL and had no model of the
reset synchronizer's kit flop (``MODMISSING``); 2605333 adds it to the partitions' bench files.

The grade's run took 70 minutes and passed 16 of 16 steps, the derivative's 71 minutes and 17 of 17::

    --- partitions to GDS and their views: passed in 91 s
    --- sign-off of xbar_quadrant_1200: passed in 825 s
    --- sign-off of xbar_global_1200: passed in 701 s
    --- sign-off of xbar_top_1200: passed in 1507 s
    --- flat timing across the levels: passed in 622 s
    --- scan shift, four-state and control reset runs: passed in 18 s
    --- hold buffers of every level and their case: passed in 4 s
    --- partition budgets against the top and their case: passed in 1 s
    --- hand-off files of the 1.2 GHz grade: passed in 4 s
    16 passed, 0 failed

    --- sign-off of xbar_top_wide: passed in 1533 s
    --- schedule write hazards and their cases: passed in 3 s
    --- flat timing across the levels: passed in 654 s
    --- hold buffers of every level and their case: passed in 4 s
    --- hand-off files of the wide-macro derivative: passed in 5 s
    17 passed, 0 failed

Release 1.0's run took 1 hour 52 minutes and passed 22 of 22 steps::

    --- partitions to GDS and their views: passed in 67 s
    --- sign-off of xbar_quadrant: passed in 778 s
    --- sign-off of xbar_global: passed in 670 s
    --- sign-off of xbar_top: passed in 1526 s
    --- B0 ECO on every level: passed in 54 s
    --- B0 change budget and its cases: passed in 9 s
    --- sign-off of xbar_quadrant_b0: passed in 459 s
    --- sign-off of xbar_global_b0: passed in 428 s
    --- sign-off of xbar_top_b0: passed in 977 s
    --- flat timing across the levels: passed in 599 s
    --- B0 flat timing across the levels: passed in 601 s
    --- scan shift, four-state and control reset runs: passed in 17 s
    --- hand-off files of A0: passed in 5 s
    --- hand-off files of B0: passed in 5 s
    22 passed, 0 failed

The last line of each sign-off report::

    SIGNOFF PASS xbar_quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_global: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS xbar_quadrant_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_global_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS xbar_quadrant_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_global_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS xbar_quadrant_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_global_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_top_wide: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partitions
--------------

Every partition DEF of the three runs equals, byte for byte, the one that the earlier releases build:

===============================  ================================  ==================================
DEF                              MD5                               same as
===============================  ================================  ==================================
xbar_quadrant, A0 final          1c31db5268aaf649e737989ed92d272d  release 1.1 (runs/release_1_1.rst)
xbar_global, A0 final            d9bc32885ca9f3d6ec4b41fbfb24598a  release 1.1
xbar_quadrant, B0                f54cb26964a507fd2ccd876b03268c84  release 1.1
xbar_global, B0                  031f5c45ac30eb91d409bcd18259ed55  release 1.1
xbar_quadrant, 1.2 GHz grade     74af16bd141fc65e5a46a3570aba5974  release 1.2 (runs/wide/release_1_2.rst)
xbar_global, 1.2 GHz grade       7750dc8fe7922d749699ba7422c68eb4  release 1.2
xbar_quadrant, derivative        b788e137161699fc6e92e7ba5d1a04b5  a build of f828bac on this machine
xbar_global, derivative          c9e4d5c58e1204ca39e9302d3fc58533  a build of f828bac on this machine
===============================  ================================  ==================================

Their sign-off figures equal those in ``runs/signoff.csv``, which their record checks compared. The partitions'
bench file lists gained the reset synchronizer and its flop's model; their own RTL did not change.

The tops
--------

Each top was laid out again from synthesis with its earlier scripts and settings. The B0 ECO of the top is
the same script on the new A0 layout, and again changes no cell (``B0 change budget``: 0 of 15,091), so the
top's B0 DEF is A0's. No ECO script or patch of the earlier tops is left unused.

==========================  ===================  ===================  ===================  ===================
Top, before and after       release 1.0 A0       release 1.0 B0       1.2 GHz grade        derivative
==========================  ===================  ===================  ===================  ===================
setup, run, SS              +60.7 / +55.8 ps     +60.7 / +55.8 ps     +23.5 / +46.8 ps     +97.6 / +97.1 ps
setup, load, SS             - / +68.2 ps         - / +68.2 ps         - / +46.8 ps         - / +97.1 ps
hold, run, FF               +11.5 / +10.3 ps     +7.5 / +6.3 ps       +8.5 / +3.8 ps       +9.6 / +9.3 ps
flat setup, run, SS         +57.6 / +57.8 ps     +57.6 / +57.8 ps     +19.4 / +44.4 ps     +102.5 / +98.3 ps
flat hold, FF               +8.2 / +8.2 ps       +6.3 / +5.9 ps       +6.3 / +2.5 ps       +7.5 / +7.9 ps
worst data transition       59.7 / 58.8 ps       59.7 / 58.8 ps       56.1 / 52.7 ps       62.6 / 54.9 ps
IR drop (limit 1%)          0.61% / 0.61%        the same             0.73% / 0.82%        0.55% / 0.56%
power, with partitions      181.0 / 181.1 mW     181.0 / 181.1 mW     215.6 / 215.4 mW     141.9 / 141.9 mW
hold cells, of logic area   8.2% / 9.39%         the same             8.9% / 9.55%         9.2% / 9.99%
mutants (all, control)      100%, 100% / the     the same             100%, 100% / the     93.3%, 95% / the
                            same                                      same                 same
==========================  ===================  ===================  ===================  ===================

Before is the figure of the earlier release (README), after this release's run. The hold uncertainty is
6 ps in A0 and 10 ps elsewhere. Every figure of the schedule macro rests on its typical-only view and is an
estimate.

In release 1.0 and the derivative the run mode's worst path is now the newly timed ``load_mode``: in A0 to
the sequencer's ``run_q`` at +55.8 ps, which the flow had at +52.9 ps, and in the derivative to the slave's
``write_response`` at +169.1 ps, behind the trace and tile inputs at +97.1 ps.

The tops' hold buffers rose by about one point of logic area in every build. In A0 they went from 2,155 to 2,515,
and the mean ``clk_step`` arrival at the top's registers in the flow's final report from 480 to 511 ps at SS (296
to 314 ps at FF). The earlier top, built again from f828bac, equals release 1.1's DEF byte for byte, so the
difference is not the machine's: it comes with the layout of the new netlist. The repair itself adds two flops
and a few gates. Counted by what each chain of hold buffers ends on, A0's growth is on two groups of outputs:
ahead of the ``trace_out`` port buffers 735 against 110, and ahead of the ``cluster_dst`` port buffers 294
against 95, while the quadrants' ``cluster_src`` pins took 389 against 634. The likely cause, reasoned and not
tried in a layout run: the outputs' hold is judged against the mean arrival at the port registers with 5% OCV on
both clock paths, so a tree 18 ps deeper at FF costs every output path about 2 ps more, and paths that were at
the edge each take a buffer. The derivative's top stands at 9.99% against the limit of 10%, with no margin left,
and the grade's top hold slack at FF is +3.8 ps (+2.5 ps flat); both pass and are listed in the README as open.
No layout setting was changed for them.

Not run
-------

No gate-level simulation with delays was run. The top's DRC runs on the windows that sign-off draws, as in
the earlier releases. CI passed at b0a657e, the README's last change: 23 passed, 0 failed in 287 s.
