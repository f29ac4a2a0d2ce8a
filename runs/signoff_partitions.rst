Partition sign-off
==================

Each partition had whole sign-off runs on its final layout (``signoff run signoff/LEVEL.toml``, four
jobs, one whole run on the machine at a time). They time the committed run, load and shift
constraints on sign-off's own extraction, one corner a session, and check the layout, the GDS, the
netlists against the RTL and the top-level bench through the partition's instances.

Results
-------

==============================  ====================  ====================
Figure                          xbar_quadrant         xbar_global
==============================  ====================  ====================
verdict, last run               SIGNOFF PASS          SIGNOFF PASS
setup slack, run, SS / TT / FF  +196.5 / +246.3 /     +156.5 / +219.5 /
                                +270.7 ps             +251.7 ps
hold slack, run, SS / TT / FF   +17.0 / +12.1 /       +23.4 / +16.0 /
                                +6.3 ps               +7.0 ps
clock latency (SS)              201 ps                260 ps
clock skew                      25.7 ps               13.0 ps
port register skew              18.0 ps               6.7 ps
clock slew (TT)                 31.9 ps               26.6 ps
IR drop (limit 1.0%)            0.67%                 0.78%
power (workload)                32.5 mW               33.1 mW
DRC, router violations          0, 0                  0, 0
placed cells, utilization       19,576, 48.8%         23,109, 47.3%
signal wire                     193,411 um            255,365 um
mutants caught (at least 85%)   93.3%                 93.3%
run time, last run              32 min                32 min
==============================  ====================  ====================

The flow's own final figures were within 1.5 ps of these at both corners (quadrant +195.7 and
+7.0 ps, global +155.2 and +5.8 ps), so extraction in the flow and at sign-off agree.

Runs
----

The first whole run of the quadrant, on the layout without port buffers, failed three checks::

    FAIL  electrical   18 of 19 items passed, 942 s
            fail port_buffers: 127 ports meet logic with no buffer or pad between: bcast_in[0],
            bcast_in[10], bcast_in[11], bcast_in[12], bcast_in[13] and 122 more
    FAIL  mutants      1 of 2 items passed, 2141 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for xbar_quadrant: run once with --record
    SIGNOFF FAIL xbar_quadrant (not signed off): 25 passed; failed: mutants, electrical, record

Placement now buffers every port (see *Partition back end*), and later runs write their figures to
``runs/signoff.csv`` with ``--record``. The global's first run, on the buffered layout, failed only
the mutants::

    PASS  electrical   19 of 19 items passed, 1164 s
    PASS  slack        54 of 54 items passed, 1165 s
    FAIL  mutants      1 of 2 items passed, 2261 s
            fail all: 46.667 % (at least 85), 14 of 30 caught (0 others proved equivalent)
            note: survivor 0 (all): rtl/source_mux.sv:30: '|(node[n*RADIX +: RADIX] & hot)'
            stuck at 0, in the logic of u_source_mux.bits
    PASS  drc          3 of 3 items passed, 2298 s
    SIGNOFF FAIL xbar_global (not signed off): 26 passed; failed: mutants

The quadrant's second run, on the buffered layout and with a bench that had gained tests meanwhile,
passed. Both partitions were then run once more on a GDS written without time stamps (see
*Partition back end*), so that the top's ``levels`` check finds a passing run on the very GDS that
the views carry. The global's run before that caught 93.3% of its mutants with the new bench, and
failed only on the pending row that still stood for them::

    FAIL  mutants      2 of 3 items passed, 1995 s
            fail pending/*: nothing fails under the pending row xbar_global:mutants: remove the row

The row was removed, and the last runs of both passed::

    PASS  electrical   19 of 19 items passed, 886 s
    PASS  slack        54 of 54 items passed, 886 s
    PASS  clocks       15 of 15 items passed, 1627 s
    PASS  drc          3 of 3 items passed, 1933 s
    PASS  mutants      2 of 2 items passed, 1950 s
    SIGNOFF PASS xbar_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

    PASS  drc          3 of 3 items passed, 1929 s
    PASS  mutants      2 of 2 items passed, 1935 s
    SIGNOFF PASS xbar_global: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

==============  ========================================  ==============================
Run             xbar_quadrant                             xbar_global
==============  ========================================  ==============================
1               FAIL: electrical (port buffers), mutants  FAIL: mutants (46.7%)
                (83.3%), record
2               PASS                                      FAIL: stale pending row
3               PASS, GDS without time stamps             PASS, GDS without time stamps
==============  ========================================  ==============================

No sign-off item of either partition is open, so ``signoff/pending`` holds no row.

Notes
-----

Paths that touch the macro rest on its typical-only view and are estimates, as sign-off notes. The
LVS check traces metal and vias to the cells' pins and extracts no device, since the kit has no LVS
deck, and the macro is a black box taken as its LEF pins. DRC passed with the stock markers that the
kit's own blocks show (17,968 in the quadrant, 22,682 in the global) set aside by sign-off.
