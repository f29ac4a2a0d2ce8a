A0 built for B0, and the B0 ECO
===============================

A0 is now laid out to B0's hold uncertainty (10 ps) and a transition limit of 70 ps, and the crossings
between ``clk_ctrl`` and ``clk_step`` carry the 25 ps allowed between the two clock pins. B0 is then an ECO
on each level's routed A0 database (``make b0``). These runs decided how A0 is repaired and how the ECO
works.

Repair targets
--------------

The first build with the new targets (commit f451978, clean checkout, ``make signoff``) laid out every level
without trouble. The quadrant's whole sign-off run passed every check but the record, whose figures came
from the old layout::

    PASS  slack        54 of 54 items passed, 956 s
    PASS  drc          3 of 3 items passed, 1356 s
    PASS  mutants      2 of 2 items passed, 1389 s
    FAIL  record       13 of 17 items passed, 0 s
            fail cell_area_um2: 3067.5, recorded as 2762.1 (within 55.2)
            fail power_mw: 34.093, recorded as 32.542 (within 0.651)
            fail synth_cells: 13613, recorded as 14052 (within 281)

The quadrant's hold slack at FF was +8.6 ps against 6 ps of uncertainty, where the flow had read +4.9 ps
against 10 ps, so the flow's extraction and sign-off's agree within half a picosecond. The run was stopped
after the quadrant, because its records had to be renewed and the top needed the change below.

Hold buffers at the top
-----------------------

At the 10 ps target the top took 3,321 hold buffers (2,134 BUFx2 and 1,187 BUFx4), 276.7 um2 or 14.2% of
its logic cell area, above B0's 10%. They sit on the port paths into the trace and retiming registers and
on the top's outputs. The port budgets count from the mean clock arrival, and the top's tree is about
300 ps deep at FF to match the partitions' insertion, so 5% of derate each way leaves about 30 ps of early
and late difference between the reference register and a trace register, which the input path must fill::

     0.0  275.5 v input external delay
    10.9  288.7 v input617/Y (BUFx2_ASAP7_75t_L)
     9.8  298.6 v hold14141/Y (BUFx2_ASAP7_75t_L)
    ...
    14.5  355.5 v hold14146/Y (BUFx4_ASAP7_75t_L)
     2.8  307.7 ^ u_trace_pipe.trace_mid[5]$_DFF_P_/CLK (clock, capture)

The platform bars every ``*xp*`` cell, and with it the HB delay cells. An HB4xp67 gives 28.5 ps at FF for
0.102 um2, against 11.0 ps for a BUFx2 of 0.073 um2. Hold repair now frees the four HB cells for its own
call and bars them again after (commit ba6d48e).

=========================  ================  ================  ================
Hold cells, area share     xbar_quadrant     xbar_global       xbar_top
=========================  ================  ================  ================
buffers (f451978)          3.2%              4.5%              3,321, 14.2%
delay cells (ba6d48e)      1,177, 2.3%       2,176, 3.6%       2,364, 9.0%
=========================  ================  ================  ================

Routed setup slack at SS became +193.0, +144.6 and +38.4 ps. The top's worst path now runs from
``load_mode`` through two delay cells, a path that every sign-off mode holds constant.

The ECO
-------

The first ECO (a whole ``repair_timing -setup`` and hold repair) changed 3,391 cells of the quadrant and
5,618 of the global, 13% and 18%, with no path failing. The report shows why::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0059] Removed 992 buffers.
    [INFO RSZ-0051] Resized 6602 instances: 1290 up, 0 up match, 4876 down, 436 VT

The setup repair sizes every cell for area before detailed routing. The ECO now repairs setup only where it
fails, a few cells at a time, and moves no cell.

The next ECO timed its start on the extraction held in memory, and read the quadrant's hold at -6.5 ps. The
same extraction written as SPEF and read back read +4.6 ps, as the final stage and sign-off do. The ECO
now reads its extraction back from SPEF.

With 2 ps of hold margin and the repair's own allowance, the ECO added 54, 175 and 112 hold buffers where
nothing failed. It now repairs only the ends that miss a 6 ps margin, which covers hold inside a block
reading a few ps worse in flat timing than alone.

========================  ================  ================  ================
B0 ECO, commit ec3b4cc    xbar_quadrant     xbar_global       xbar_top
========================  ================  ================  ================
cells changed             1 added (hold)    1 resized (slew)  none
share of logic cells      0.00%             0.00%             0.00%
hold at FF, 10 ps         +6.2 ps           +6.9 ps           +7.6 ps
setup at SS               +190.8 ps         +142.4 ps         +39.2 ps
router violations         0                 0                 not routed
========================  ================  ================  ================

These are the flow's own figures on its extraction. The top's ECO found nothing to repair, so its B0 layout
is A0's. Sign-off's ``frozen`` check refuses a start that equals the final layout::

    ERROR frozen       0 of 1 items passed, 8 s
            error run: frozen.start is the final layout itself

so the top's B0 configuration starts from A0's routed netlist and holds every cell and connection, and the
budget check shows the two DEFs to be the same file. A quadrant B0 run of ``frozen``, ``slack`` and
``electrical`` alone (before the delay cells) passed, with hold at +4.6 ps against 10 ps and no transition
over 75 ps.

B0 flat timing (``REVISION=B0 make flat-timing``, flow parasitics) gave setup +37.6 ps at SS and hold
+7.0 ps at FF in run mode, and +7.6 ps at FF in shift mode. The whole B0 sign-off runs are in the README's
table once made.
