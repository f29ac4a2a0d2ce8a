=======================
Daet-XBAR design review
=======================

The design was reviewed on the requirements and the plan alone, before any design work, by working concrete
cases through the plan and recomputing its budgets. Only faults shown by a failing case were kept, and the plan
was changed as listed. Every later change to the architecture gets the same review, worked against the
released specification and the release figures as well. Every covering test or run of a released design
exists. The rows of the wide-macro derivative also say which of their checks have been run.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 34 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The exchange is halted and ``rst_step_n`` pulses, as at every power-on. The gate enables are reset to 0,
       so ``IN``, ``OUT``, the selects and ``RETIME`` get no clock edge, keep old or unknown bits, and
       ``cluster_dst`` never drives 0.
     - serious
     - Every step-domain clock gate also opens while the local synchronized step reset is asserted. The shortest
       step reset is specified (8 ``clk_step`` cycles).
     - ``+test=reset_step``, step reset while halted and in mid-traffic, every destination port
       checked for 0 and the first steps after
   * - R2
     - In load mode the exchange is halted, so a macro gate shared with the run enable stays closed and a write
       responds OKAY with nothing stored. Opening that shared gate instead clocks the shadow with the old word
       read during the write.
     - serious
     - Each macro has its own gate, enabled by e0, a load write to it or reset, and ``ce_in`` equals that
       enable. The shadow keeps its own gate.
     - ``+test=load_reload``, load, leave load mode, restart, check every step of every macro
   * - R3
     - After a reset, load mode or a restart the selects hold 8'h00 (source 0, a legal index) and ``rd_out`` a
       stale word, so the first steps switch every destination by a wrong select.
     - serious
     - Staged enables (e0 macro, e1 shadow, e2 active and datapath), selects reset to 8'hFF, ``step_restart``
       accepted only while halted, clearing the selects, and required after load mode.
     - ``+test=restart`` (restart after load mode), ``+test=halts``, and ``+test=reset_step`` (first
       steps after each reset)
   * - R4
     - With the address and enable retiming behind the same gates, a halt leaves two stages holding the same
       step, so resuming applies it twice and skips the next. A gated enable register can also close its own
       gate for good.
     - serious
     - The address and enable stages run on the free clock. Only the counter follows ``step_run``.
     - ``+test=halts``, halts and resumes at random steps, step sequence checked at every cluster and tile port
   * - R5
     - ``STEP_LAST`` = 199 is rewritten to 99 at step 150. An equality compare runs on through 255 into
       unloaded words, and a greater-or-equal compare wraps at once, giving a period that neither schedule has.
     - serious
     - The new value is taken at a wrap or while halted, and a read returns the value in use.
     - ``+test=step_last``, write while running, wrap point and read-back checked
   * - R6
     - With K = 2, clusters stopping with ``step_run`` are still sampled for two steps, and on resume
       their first two steps arrive while the gates are closed.
     - serious
     - ``step_run`` is specified to run K = 6 cycles ahead of the data ports, the same at every port register, and
       the testbench and model drive by that rule.
     - ``+test=halts``, halts at random cycles with the model applying K
   * - R7
     - The kit's model ORs a write into the old word and starts unknown. 8'h05 written into an unknown word
       reads back XXXXX1X1, and 8'h0A over 8'h05 reads 8'h0F.
     - serious
     - The project's own model of ``fakeram_256x128`` (plain overwrite, unknown output after a clocked cycle
       with ``ce_in`` low), named as the macro's model for sign-off.
     - ``+test=load_reload``, reload of words with other bits, checked at the outputs
   * - R8
     - AXI4-Lite (106 pins), step control (11), ``clk_ctrl`` and resets (3) and about 79 scan pins make about
       199 pins for a 12 um east mouth, which has about 125 M4 slots and 207 on M4 and M6.
     - serious
     - The scan pins move to the north edge of the middle column. The east mouth keeps about 120 pins on M4
       and M6.
     - the top floorplan check (pin sides, mouths and order; fails on its broken cases)
   * - R9
     - With only 7 bits kept in the quadrant's active register, a select byte of 8'hFF picks source 127
       instead of driving 0.
     - minor
     - All 8 bits are kept (672 index nets and 96 zero enables).
     - ``+test=select_range``, random select bytes of 128 and above
   * - R10
     - In ``u_quadrant1`` (MY) local cluster 0 lands at the east end of the north edge. Serving clusters 8 to
       15 west to east would cross 128 wires in about 1 um of top.
     - minor
     - The mirrored quadrants serve their clusters in reverse local order, as the cluster map gives.
     - the cluster map of every bench run, such as ``+test=workload``, and the top floorplan check (cluster
       pin order, which fails on a crossed copy)
   * - R11
     - The macro's Liberty already gives about 2.7 mW at the step rate. Adding the requirement's 2.0 mW on top
       would count 4.7 mW per macro.
     - minor
     - No macro power is added. The per-instance macro figure is checked against 2.0 mW and topped up only if
       it falls short.
     - every partition's whole sign-off run (power and IR checks, whose note calls the macro's power an
       estimate) and ``make macro-power``, which reads each macro's power from the runs of both revisions and
       fails below 2.0 mW (and on its broken case): 2.86 to 3.10 mW a macro in the release 1.0 runs
       (runs/release_1_0.rst), so none is added
   * - R12
     - A step reset arrives just after the last ``LOAD_DATA3`` write has responded OKAY, while the four beats
       are still on the load bus, so the word is lost after a good response.
     - minor
     - The OKAY response follows the macro write. A step reset that asserts while the write is pending ends it
       with SLVERR during the reset.
     - ``+test=reset_step``, step reset right after a completed schedule write and while one is pending
   * - R13
     - At real ASAP7 areas the first outlines came to 48% utilization, and 128 trace pins at two-track spacing
       overfill a 12 um mouth once the straps are in.
     - minor
     - Outlines recomputed, then again from the first synthesis (quadrant 150.1 x 158.5 um, die 403.1 x
       335.9 um). Trace pins spread along the
       edge strip or alternate on M5 and M3.
     - the partition and top floorplan checks (utilization, channel widths, pin layers)
   * - R14
     - Every switching top port needs a buffer, but a quadrant on the die corner leaves no top-level row between
       its cluster pins and the edge.
     - minor
     - A top-level strip of a few um runs along every die edge.
     - the top's sign-off electrical check (a buffer at every port that switches) in every whole run, last in
       the release 1.0 runs of A0 and B0 (runs/release_1_0.rst), and the flow's own port buffer check
   * - R15
     - Change after first synthesis: the shadow bytes drop their 8'hFF clear. Case worked: a restart in cycle x
       clears both registers; the first e1 edge (x+2 at the earliest) reloads the shadow before the first e2 edge
       (x+3) copies it, and after a reset e1 likewise always precedes e2, so the cleared shadow value never
       reaches the active bytes or a port.
     - minor
     - Shadow clear and its reset gate term removed (about 730 cells a partition). The active clear stays and
       still gives the null step.
     - ``+test=restart`` and ``+test=reset_step`` (null step and first words after each), and the equivalence
       check of the layout netlist against the RTL
   * - R16
     - A second review, before B0: A0 is repaired to exactly 6 ps of hold uncertainty and 100 ps of data
       transition. B0 asks 10 ps and 75 ps with the floorplan and trees frozen, and one resize or buffer on
       each of a quadrant's 768 select nets alone passes its 4% budget of about 760 cells.
     - serious
     - The layout constraints repair A0 to 10 ps of hold uncertainty and 70 ps of data transition, with the
       5 ps hold margin on top, while sign-off keeps A0's own limits. The specification gives B0 a change
       budget per level.
     - the A0 layout flow (repair targets in each level's layout constraints), the B0 ECO with its change
       budget check (``make b0-check``), and the B0 sign-off runs
   * - R17
     - ``clk_ctrl`` arrives 25 ps after ``clk_step`` at the pins. A ``STEP_LAST`` or loader crossing repaired to
       5 ps of hold slack against 6 ps of uncertainty fails by 14 ps, while sign-off, with both clocks from
       time 0, passes it.
     - serious
     - The interface specification allows 25 ps between the two clock pins, either way, and the constraints
       add it to the uncertainty of every path between the two clocks (55 ps setup, 31 ps hold).
     - the top's sign-off timing in every mode and the flat timing run, with the added uncertainty
   * - R18
     - ``step_restart`` comes right after ``step_run`` falls and clears the active selects while the last step is
       still on its way, or it comes long after the halt, when the select gates are closed and the old selects
       survive into the first resumed step.
     - serious
     - Already in the design: a restart is accepted only when ``run_q``, the two stages and the top's e0 to e2
       are all low, so the earliest clear comes three cycles after the last step-cycle, and the restart opens
       the active gates itself. The specification now says both.
     - ``+test=restart``, restarts 3 to 7 cycles after ``step_run`` falls (accepted from 5) and one 40 cycles
       into a halt followed by a null step, every destination bit checked. Each part fails on a design that
       accepts a restart without the halt or does not open the gates for it.
   * - R19
     - ``STEP_LAST`` is lowered from 199 to 50 while the exchange is halted at step 100. A sequencer that wraps
       on equality then runs words 101 to 255, some never loaded.
     - serious
     - Already in the design and the model: the wrap compares greater-or-equal, so the step in hand ends the
       period and the counter then runs 0 to 50.
     - ``+test=step_last``, ``STEP_LAST`` 3 written while halted at step 8, the ``step_index`` sequence checked
       as 7, 8, 0, 1, 2, 3, 0. It fails on a sequencer that wraps on equality.
   * - R20
     - ``rst_step_n`` is held for 20 cycles while the trace team captures. If the trace stages were reset,
       ``trace_out`` would carry zeros that the capture buffer stores as real samples.
     - minor
     - Already in the design: the trace registers have no reset and no enable, and the interface specification
       says that ``trace_out`` is neither reset nor frozen.
     - ``+test=reset_step``, ``trace_out`` compared with ``trace_in`` two cycles earlier in every cycle, in at
       least 60 cycles of step reset and 20 halted ones
   * - R21
     - A release review: every sign-off mode holds ``scan_en`` by case analysis, and the layout drops its setup
       once the trees are built. Its change from shift to capture, its tree into over 2,000 scan flops per
       partition, the clock gates' test enables and the macros' write gates are timed at no corner, and its
       transition is judged nowhere.
     - serious
     - The shift mode leaves ``scan_en`` free with its port budget at the 10 ns shift clock, in sign-off and
       in every layout stage, which times the run and shift modes together, so no exception on ``scan_en``
       remains. The partitions' views carry its setup and hold arcs, which the top's shift mode times.
     - every level's sign-off timing and electrical checks in the shift mode, the flat timing of the shift
       mode, and ``make scan-enable`` (worst ``scan_en`` paths and transition at each level), which fails on
       its two broken cases
   * - R22
     - A release review: the partitions' final netlists hold tree buffers (``clkbuf_leaf_*``) that drive
       nothing.
     - minor
     - The tree builder gives each macro clock gate a leaf near its macro, and the step that hangs the gates on
       their branch ahead of the registers emptied those leaves. That step now removes every tree buffer that
       it leaves driving nothing.
     - the clock tree stage's log (buffers removed) and a count of undriven tree buffers in the final netlists
   * - R23
     - A master presents a write to ``LOAD_DATA0`` and a read of ``LOAD_DATA1`` with ``s_axi_bready`` and
       ``s_axi_rready`` low, and ``rst_ctrl_n`` falls in the same cycle. The slave, reset only through the
       two-flop synchronizer, raises its readies at the first edge that samples the pin low, takes both at the
       second, and drops ``s_axi_bvalid`` and ``s_axi_rvalid`` at the third with the readies still low. The
       master waits for ever, and one with ``s_axi_bready`` high gets OKAY for a write that the reset erases.
     - serious
     - A second copy of the control reset (``reset_sync``), asserted by the pin and released on the same edge
       as the synchronized reset, holds the three readies and the two response valids low and stops the slave
       from taking a transfer while the pin is low. Release 1.0 (A0 and B0), the 1.2 GHz grade and the
       derivative all carry it.
     - ``make control-reset`` (tb/control_reset_tb.sv, also an extra bench of every top sign-off), which
       fails on the slave before the fix and on its open case (``control-reset-cases``), and the locked
       testbench's ``+test=reset_ctrl``
   * - R24
     - ``load_mode`` rises while the exchange runs. Its outcome ("``step_run`` is ignored from that cycle")
       rests on the path from the pin into the sequencer's run register, but sign-off's run and load modes
       held ``load_mode`` by case analysis and its shift mode times it at 10 ns, so no sign-off run timed it
       at 1.0 GHz.
     - minor
     - The top's run mode leaves ``load_mode`` free with its 400 ps budget, as the layout constraints do, in
       release 1.0 (A0 and B0) and the derivative. The 1.2 GHz grade keeps its constraints, and the path stays
       listed as open there.
     - the top's sign-off and flat timing of the run mode in release 1.0 (A0 and B0) and the derivative

The 1.2 GHz grade
-----------------

The grade's plan and limits were reviewed in the same way against the release 1.0 figures, before its first
layout. These rows cover its budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 34 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At 833 ps every register-to-register path of the top loses the full 167 ps. The step reset fan-out to
       the stage B copies had +149 ps at placement at 1.0 GHz, so about -18 ps placed and -71 ps routed at
       833 ps, worse than the tile path. ``RETIME`` falls from 224 to 57 ps before its hold cells, and the
       crossings between ``clk_ctrl`` and ``clk_step`` lose 167 ps against 55 ps of uncertainty.
     - serious
     - The top's east-west control paths, ``RETIME`` and the crossings are listed as causes and closed within
       the existing pipeline depths by placement, repair and Vt. The grade's run record gives each path
       group's worst path, placed and routed, against release 1.0's.
     - the top's path groups at placement and after routing in every grade run (``groups.rpt``), recorded in
       runs/g1200_closure.rst, and the top's sign-off and flat timing of the grade
   * - G2
     - With 600 ps partition budgets a partition keeps 233 ps of 833. The global's worst port path uses 245
       ps, so it fails by about 12 ps while its select trees keep about +88 ps, and SLVT on the trees would
       not touch it.
     - serious
     - The partition budgets are derived from the top's measured share at each pin group on the grade's
       routed top (specification, The 1.2 GHz grade, Partition budgets), and the top's share is checked
       against them.
     - ``make boundary-budgets`` (fails on its two cases), the partitions' grade sign-off runs
   * - G3
     - The 1.0 GHz tile budget assumes about 0.7 ps/um, but placement measured 232 ps to the global's pin (1.35
       ps/um). The documented method gives the global 281 ps where flat timing leaves it at most 154 ps, and
       sign-off judges each level alone, so the miss shows only at the top.
     - serious
     - The global's tile budget comes from the measured arrival (640 ps in, 650 out). The global takes its
       part with ``IN`` and ``OUT`` registers at the tile pins, the top with its channel repeaters, and the
       earliest input (40 ps) is derived from the top's measured earliest arrival.
     - flat timing of the grade in every mode, ``make boundary-budgets``
   * - G4
     - The locked top budgets of 333 and 458 ps are below 40% and 55% of 833 ps (333.2 and 458.15 ps).
     - minor
     - The locked limits give the top's budgets as shares of the port's clock period, and the grade's
       constraints compute them from the same shares.
     - the top's grade sign-off (``sdc`` check)
   * - G5
     - B0 signed the quadrant off at +146.4 ps, which gives -20.6 ps at 833 ps, not -11.
     - minor
     - The plan quotes -21 ps.
     - the grade's first placed timing in runs/g1200_closure.rst

The wide-macro derivative
-------------------------

The derivative's plan was reviewed in the same way, against the requirements, the released specification and
the release 1.0 figures, working from the kit's views of the wide macro. These rows cover its channels, its
grid, its power goals and the schedule write, and their status gives each covering check that has been run,
with its record. The release run of the derivative (*Release 1.2: the wide-macro derivative's whole sign-off*,
in runs/wide/) takes its three levels through their whole sign-off, flat timing and the project's checks.
W5 is graded serious, as R2 is, because a derived macro count would refuse schedule writes in normal use. W4
needs the forbidden ``load_mode`` sequence and stays minor, as R12, which needs a step reset at the wrong
moment, does.

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 26 20 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W1
     - The global's pair channel stays at the released 12 um between two wide macros. At its mouth the channel
       carries about 780 nets (512 shadow outputs, 256 write bits and the controls) against about 583 vertical
       tracks on M3 and M5, 134%. The read pins are 0.144 um apart instead of 0.288 um, where release 1.0's
       trial route already peaked at 113%, and the 512 shadow flops fill about 52% of the channel beside the
       read pins. The global can widen the channel by 1.5 um at most (119%), and two macros with channels of
       their own need 90.5 um of its 79.974 um.
     - serious
     - The quadrant spends its spare row width on its channels, 20.05 um for its pair. The kept half comes from
       the macro's own shadow registers, so only the new 128 bits of a write enter the channel. The global keeps
       its 12 um channel and turns the pair's west macro R180, which puts the two read bands at opposite ends of
       the channel (specification, The wide-macro derivative, Floorplan).
     - trial global routes of the global's pair as MY | R0 and as R180 | R0 on both grids, trial routes of the
       two on the grade's grid and of the quadrant, then the routed overflow and DRC of the derivative's
       sign-off runs
     - Run. In the trials (*Floorplan trials of the wide-macro derivative*) the global's channel routed with no
       violation as MY | R0 (T1) and as R180 | R0 (T2), and T2, with half the overflow, was chosen. Its first
       whole sign-off found 13 pins over the transition limit at the channel's mouth, which a repair on the
       routed wires closed (*Closure of the wide-macro derivative*). Both partitions' sign-off runs end in
       SIGNOFF PASS with no router or DRC violation.
   * - W2
     - Release 1.0's global dropped 0.93% of its 1% share in the channel of a macro pair, where the shadow
       registers sit. The derivative's pair puts twice the shadow registers there (512) on the same grid. The
       quadrant's pair puts its 512 shadow registers in one 20 um channel, where release 1.0 had 256 in each
       12 um channel.
     - serious
     - The global starts on the 1.2 GHz grade's grid, with M5 straps every 2.7 um and M6 straps every 5.4 um.
       The quadrant keeps release 1.0's grid. Both drops are measured at the first placement against release
       1.0's, on the same method.
     - IR drop at placement in the floorplan trials, then the IR check of each derivative sign-off
     - Placement run (*Floorplan trials of the wide-macro derivative*). The global's chosen floorplan dropped
       4.5 mV (VDD) and 4.7 mV (VSS), against 7.0 and 5.7 mV as MY | R0 and 10.8 and 11.8 mV on release 1.0's
       grid. The quadrant dropped 11.0 and 11.1 mV, about 10% above release 1.0's at two thirds of the power.
       Sign-off measured 0.63% in the quadrant and 0.28% in the global, against 1%.
   * - W3
     - The plan first set each partition's goal at 27.5 mW and counted 2.9 mW saved per macro. Five partitions
       at 27.5 mW and the top's own 12.2 mW make 149.7 mW, above the top's 148 mW, so every partition could
       meet its goal while the exchange misses its own. The 2.9 mW is a macro's whole measured power, whose pin
       switching stays with the bits.
     - minor
     - The partition goal is 27.0 mW (5 x 27.0 + 12.2 = 147.2 mW). A macro taken out saves its clock energy and
       leakage from the Liberty view, 2.690 + 0.129 = 2.819 mW, which gives about 25.2 mW in the quadrant,
       25.5 mW in the global and 138.7 mW in the exchange. The macro power check keeps its 2.0 mW floor a
       macro, which is no figure per bit.
     - the power goal of each derivative sign-off, and ``make VARIANT=wide macro-power`` (each wide macro
       against 2.0 mW) and its broken case
     - Run for the partitions: 25.79 mW in the quadrant and 26.49 mW in the global, whose first layout drew
       27.25 mW until power recovery (*Closure of the wide-macro derivative*). Every wide macro draws 2.92 to
       3.17 mW, and the broken case fails. The top's goal is judged by its own sign-off run.
   * - W4
     - ``load_mode`` is lowered while a schedule write is pending, and ``step_run`` rises in the cycle in which
       the beats start. The first e0 read lands between the load read and the write, so the kept half can take
       another step's bytes and the other logical macro's word is damaged for good, where the interface
       promises that the write is made and answered.
     - minor
     - The load read takes the address when the two meet, as the write already does, and the kept half is
       captured at the edge after the load read.
     - ``make VARIANT=wide wide-hazards`` (the directed testbench of the derivative, tb/wide/) and its failing
       cases (``wide-hazards-cases``)
     - Run. The testbench passes its 1712 checks, and each of its four broken stores (read address, write
       address, keep register held closed, keep register opened late) fails on the check it targets.
   * - W5
     - A macro count derived from the 256-bit word gives 3 per partition, so ``CONFIG`` would read
       0x0503_FF40 and schedule writes to macros 3 to 5 would get SLVERR. The compiler's loader and the locked
       testbench would both fail.
     - serious
     - ``CONFIG`` keeps 6 and the target check keeps "macro above 5". Neither is derived from the physical
       macro count.
     - the directed testbench (``CONFIG``, and every refused and accepted target), and the locked testbench on
       the derivative's RTL and netlists (the derivative's sign-off function checks)
     - Run. The directed testbench passes, and the locked testbench passes on the derivative's RTL and netlists
       in both partitions' sign-off runs, with 96.7% of the mutants caught and full line and branch coverage.
