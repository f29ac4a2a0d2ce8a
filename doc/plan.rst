=======================
Daet-XBAR specification
=======================

Daet-XBAR is the scheduled net-exchange crossbar of the emulator compute chip, on ASAP7 at 1.0 GHz. It moves
bits between the 32 emulation clusters of the chip, and between the clusters and the tile network. In every
step each destination bit takes one source bit, chosen by a schedule that the emulation compiler has written
into the schedule memories. Nothing is arbitrated and nothing stalls. A step completes every cycle, and every
path has a fixed latency in steps that the compiler schedules against.

The exchange is built on three levels. The quadrant partition ``xbar_quadrant`` serves 8 clusters. It is
hardened once and placed four times as ``u_quadrant0`` to ``u_quadrant3``. The global partition ``xbar_global``
(``u_global``) joins the four quadrants and the tile network. The top ``xbar_top`` holds the step sequencer, the
AXI4-Lite registers, the schedule loader, the retiming registers on the global buses, the trace pipeline and the
reset synchronizers. What is seen at the ports and registers, and the outcome wherever requests meet, is
specified in *Daet-XBAR interface*.

Function
========

Each partition selects, for every destination bit, one of its source bits in a single cycle. A quadrant takes
the 64 bits of its own 8 clusters and the 64 broadcast bits, and drives the same 64 cluster bits and 32 up bits
to the global. The global takes 32 up bits from each quadrant and 32 bits from the tile network, and drives the
64 broadcast bits, which go to all four quadrants, and 32 bits to the tile network.

.. list-table:: Sources and destinations of a partition
   :header-rows: 1
   :widths: 12 14 34 14 26

   * - Partition
     - Source index
     - Source
     - Destination
     - Destination port
   * - quadrant
     - 0 to 63
     - ``cluster_src[i]`` (local cluster k on bits 8k+7..8k)
     - 0 to 63
     - ``cluster_dst[d]``
   * -
     - 64 to 127
     - ``bcast_in[i-64]``
     - 64 to 95
     - ``up_out[d-64]``
   * - global
     - 0 to 127
     - ``up_in[i]`` (quadrant q on bits 32q+31..32q)
     - 0 to 63
     - broadcast bit d (``bcast_west[d]`` and ``bcast_east[d]``)
   * -
     - 128 to 159
     - ``tile_src[i-128]``
     - 64 to 95
     - ``tile_dst[d-64]``

The sizes follow from the broadcast width B (``BCAST_WIDTH``), which is 64. A quadrant has 64 + B sources and
64 + B/2 destinations, and the global 4 x B/2 + 32 sources and B + 32 destinations. Every size is a parameter
of the package ``xbar_pkg``, and the partitions are instantiated at the top with no parameter override. B may
move from 48 to 96 in steps of 8, but a larger B adds macros (7 per quadrant at B = 72). It is therefore only
raised if the first synthesis comes out well under the planned 108,000 placed cells, and the floorplan is then
redone.

Select byte
-----------

Each destination has a select byte per step. A value below the number of sources (128 in a quadrant, 160 in the
global) selects that source, and any larger value drives the destination to 0. The selects are reset to
8'hFF, so a destination never takes a source that nobody scheduled. In a quadrant the top bit of the byte acts
as a zero enable and the low seven bits index the mux tree, while the global needs all eight bits as its index.

Schedule word
-------------

Every partition has six schedule macros (``fakeram_256x128``, 256 words of 128 bits). Macro m holds the select
bytes of destinations 16m to 16m+15, and the word address is the step number. Destination d uses macro d/16
(rounded down), word bits 8(d mod 16)+7..8(d mod 16). A word is written whole, as
{``LOAD_DATA3``, ``LOAD_DATA2``, ``LOAD_DATA1``, ``LOAD_DATA0``}, so register ``LOAD_DATAr`` carries the bytes
of destinations 16m+4r to 16m+4r+3, lowest byte first.

.. list-table:: Destinations held by each macro
   :header-rows: 1
   :widths: 15 42 43

   * - Macro
     - Quadrant
     - Global
   * - 0 to 3
     - ``cluster_dst``, local clusters 2m and 2m+1
     - broadcast bits 16m to 16m+15
   * - 4
     - ``up_out[15:0]``
     - ``tile_dst[15:0]``
   * - 5
     - ``up_out[31:16]``
     - ``tile_dst[31:16]``

For example, to send bit 5 of cluster 2 to bit 1 of cluster 6 in ``u_quadrant0``, the compiler writes source
21 (8 x 2 + 5) as the byte of destination 49 (8 x 6 + 1). Destination 49 is in macro 3 at position 1, so the
byte is word bits 15:8, which is ``LOAD_DATA0[15:8]`` = 8'h15 with ``LOAD_TARGET`` partition 0 and macro 3.

Pipeline and latency
====================

The datapath has three kinds of register. Every partition registers each source bit right behind its pin
(``IN``) and drives each destination pin straight from a register (``OUT``), with the one-cycle select between
them. The top retimes each global bus once in the channel beside the partition pins (``RETIME``), in both
directions. The cluster and tile pins of the partitions connect straight to the top ports.

A step-cycle is a clock cycle whose ending edge clocks ``IN``, ``OUT``, the active selects and ``RETIME``. In a
step-cycle that applies word w, at its ending edge every partition sets ``OUT[d]`` to ``IN[sel_w[d]]`` (or 0
for an out-of-range select), ``IN`` takes its source pins, and ``RETIME`` takes the bus it retimes. Between
step-cycles all of these hold. Latencies are therefore counted in step-cycles, and halts do not change them.

Select staging
--------------

The macro is read two cycles ahead of use, as in the shadow-register staging of the crossbar selects in *A
Prototype Chipset for a Large Scaleable ATM Switching Node* (Weeks et al.), section 6, Switch Chip
Implementation. A shadow register beside the macro pins captures the word one cycle after the read, and in the
next cycle the word is copied in parallel into the active select registers beside the mux trees. The macro's
218 ps read thus gets a cycle of its own, and so does the fan-out of the selects, which is 672 index nets and 96
zero enables in a quadrant and 768 index nets in the global. The active registers are gated in groups of 16
destinations and placed beside their group of trees. Shadow and active keep all 8 bits. The active bytes reset to
8'hFF. The shadow bytes have no reset, because e1 always reloads them in the cycle before e2 copies them, so a
clear there could never reach a port (about 730 cells a partition saved).

Run enable and K
----------------

Only the step counter follows ``step_run``. Its address, the run bit and the restart bit travel to the five
partitions on the free-running clock, through one stage in the top (A) and one copy per partition placed
beside it (B). In each partition the run bit becomes a chain of enables (e0, e1, e2), one per stage of the
select pipeline. The macro reads on e0, the shadow register loads on e1, and the active selects, ``IN`` and
``OUT`` load on e2. Each stage thus freezes one cycle after the stage before it, and a word read from the
macro travels with its own step through a halt. The top keeps a copy of the same chain, so ``RETIME`` and
``step_index`` load on the same e2 as the partitions.

K, the number of cycles by which ``step_run`` runs ahead of the step-cycles, counts the registers between the
pin and the step-cycle. Take ``step_run`` high in cycle t, with ``load_mode`` low.

.. list-table:: Path of one step (step_run high in cycle t)
   :header-rows: 1
   :widths: 12 28 60

   * - Cycle
     - Register high in it
     - What happens at the end of the cycle
   * - t
     - (pin)
     - ``run_q`` takes ``step_run``
   * - t+1
     - ``run_q``
     - the counter advances, stage A takes the old count (``addr_a``, ``run_a``)
   * - t+2
     - ``run_a``
     - each stage B copy takes it (``step_addr``, ``step_run`` ports of the partitions)
   * - t+3
     - ``run_b``
     - the partition input registers take it (``addr_q``, e0)
   * - t+4
     - e0
     - the macros read the word at ``addr_q``
   * - t+5
     - e1
     - the shadow registers take the word
   * - t+6
     - e2
     - step-cycle, in which active takes the shadow and ``IN``, ``OUT`` and ``RETIME`` load

Cycle t+6 is a step-cycle at every cluster and tile port and at every ``IN``, ``OUT`` and ``RETIME`` register,
so K = 6. Because the chain has the same length to every partition, all partitions apply the same word in the
same cycle.

The word read for the step of cycle t only enters the active registers at the end of its step-cycle, so it
is applied in the next step-cycle. After a reset or an accepted restart the active registers hold 8'hFF, so
the first step-cycle is a null step in which every destination computed is 0. The j-th step-cycle after a
reset or restart (j = 1, 2, ...) therefore applies word j-2 of the period sequence 0, 1, ..., ``STEP_LAST``,
0, 1, and so on.

Latencies
---------

A bit presented on a source port in step-cycle n is captured by ``IN`` at the end of step-cycle n. Each
further register on its way (``OUT``, ``RETIME``, the next ``IN``) adds one step-cycle, and the value of the
last ``OUT`` is on the destination port from the step-cycle after that register loaded. L is the number of
registers on the path.

.. list-table:: Latencies in step-cycles
   :header-rows: 1
   :widths: 24 56 10 10

   * - Path
     - Registers
     - L
     - Required
   * - cluster to cluster, same quadrant
     - quadrant ``IN``, ``OUT``
     - 2
     - at most 3
   * - cluster to cluster, via the global
     - quadrant ``IN``, ``OUT``, ``RETIME``, global ``IN``, ``OUT``, ``RETIME``, quadrant ``IN``, ``OUT``
     - 8
     - at most 9
   * - tile to cluster
     - global ``IN``, ``OUT``, ``RETIME``, quadrant ``IN``, ``OUT``
     - 5
     -
   * - cluster to tile
     - quadrant ``IN``, ``OUT``, ``RETIME``, global ``IN``, ``OUT``
     - 5
     -
   * - tile to tile
     - global ``IN``, ``OUT``
     - 2
     -
   * - trace
     - two free-running stages, counted in clock cycles
     - 2
     - exactly 2

The spare cycle on the quadrant-to-quadrant path may be spent once, in the global select or in a second
retiming stage, but never inside the quadrant, because a quadrant stage appears twice on that path.

Each ``OUT`` on a path applies the word of the step-cycle in which it loads, which is step-cycle n+1 for the
first ``OUT``, n+4 for the second and n+7 for the third. During a step-cycle ``step_index`` equals the word
applied in it. If it reads s in step-cycle n and the period runs on without a restart, the three ``OUT`` stages
apply words s+1, s+4 and s+7, and the bit is on its destination port while ``step_index`` reads s+L. Word
numbers count along the period sequence and wrap after ``STEP_LAST``.

For example, the compiler sends bit 5 of cluster 2 (``u_quadrant0`` local cluster 2, source 21) to bit 1 of
cluster 9, and presents it in the step-cycle where ``step_index`` = 10. Cluster 9 is local cluster 6 of
``u_quadrant1``. We take up bit 3 and broadcast bit 40 for the hop.

* In ``u_quadrant0``, word 11 makes destination 67 (``up_out[3]``, macro 4, bits 31:24) select source 21.
* In ``u_global``, word 14 makes destination 40 (broadcast bit 40, macro 2, bits 71:64) select source 3
  (``up_in[3]``).
* In ``u_quadrant1``, word 17 makes destination 49 (local cluster 6 bit 1, macro 3, bits 15:8) select source 104
  (``bcast_in[40]``, taken from ``bcast_east``).

The bit is on ``cluster_dst[73]`` (8 x 9 + 1) during the step-cycle where ``step_index`` = 18, and it stays
there through any halt until the next step-cycle ends.

Step sequencing
===============

The sequencer in the top counts the step (``step_count``, 8 bits) from 0 to ``STEP_LAST`` and wraps. It
advances once for each cycle in which ``step_run`` is high and ``load_mode`` low, one cycle later, after its
input register. Each advance reads the word of the current count, and the count then becomes 0 if it is at or
above the period end in use (``step_last_used``), or else goes up by one. The period is therefore ``STEP_LAST``
+ 1 steps.

``step_index`` is built by a copy of the select pipeline in the top, so that in every step-cycle it shows the
word applied in it. It reads 8'hFF in the null step and after a reset. It changes only at the end of a
step-cycle, at a reset or on an accepted restart, so during a halt it shows the word that the next step-cycle
will apply.

Halts
-----

With ``step_run`` low the counter holds. The address, run and restart stages keep running on the free clock,
and the enable chain empties one stage per cycle, so the last step-cycle comes 6 cycles after the last cycle
with ``step_run`` high. On resume the macro reads the next word first, then the shadow and active registers
load in turn, and no step is repeated or skipped. The exchange counts as halted once ``run_q`` and every later
run stage (``run_a``, ``run_b``, and the top's e0, e1 and e2) are 0, that is, from the seventh cycle after the
last cycle with ``step_run`` high.

For example, after a reset with ``step_run`` high in cycles 10 to 13 only, the step-cycles are 16 to 19. Cycle
16 is the null step, and cycles 17, 18 and 19 apply words 0, 1 and 2. Word 3 has been read and waits in the
active registers, so ``step_index`` reads 3 from cycle 20 on. The exchange is halted from cycle 20, and a
restart is accepted from cycle 19 (below).

Restart
-------

``step_restart`` is accepted in cycle t only if ``step_run`` was low, or ``load_mode`` high, in each of cycles
t-5 to t, that is, when the registered restart meets a halted exchange. Otherwise it is ignored. An accepted
restart sets the counter to 0 at once and, three cycles later at the partitions, sets the active selects and
``step_index`` to 8'hFF. The next step-cycle is then a null step and the one after applies word 0.
The ``IN``, ``OUT`` and ``RETIME`` registers are not cleared by a restart, so bits already on their way are
delivered as the step-cycle rule gives. The restart opens the active select clock gates for the cycle of the
clear, however long the exchange has been halted, and the shadow bytes need no clear, because they are always
loaded again in the cycle before the active bytes take them. The last step-cycle of a halt comes in the sixth
cycle after the last cycle with ``step_run`` high and the earliest clear in the ninth, so a restart never
overwrites a step that is still on its way. ``step_run`` may rise in the cycle after an accepted restart. A restart
is required after load mode, because the active registers still hold a word read before the schedule changed.

STEP_LAST
---------

``STEP_LAST`` resets to 255. The sequencer keeps its own copy in use (``step_last_used``, also reset to 255), so
that a period is never cut short or run past its end by a write in mid-period.

* While the exchange runs, a write takes effect at the next wrap. The current period ends at the old value, and
  the new period uses the new one.
* While the exchange is halted, the value in use follows the register at once.
* A read of ``STEP_LAST`` returns the value in use, not the value last written.
* If the counter is already above the value in use when stepping resumes, its current step is the last of the
  period, because the wrap compares greater-or-equal.

For example, with ``STEP_LAST`` = 199 and the exchange running, a write of 99 at step 150 leaves the steps
going up to 199. The sequencer then wraps to 0 and runs periods of 0 to 99, and a read returns 199 until the
wrap and 99 after it. If the exchange is instead halted with a count of 150 and 99 is written, the next step
still reads word 150 and wraps, so the words continue with 150 and then run 0 to 99.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Mode
     - Selected by
     - Active paths
   * - run
     - ``load_mode`` = 0, ``scan_en`` = 0
     - the sequencer reads the macros, full datapath
   * - load
     - ``load_mode`` = 1, ``scan_en`` = 0
     - the loader writes the macros, ``step_run`` is forced off so the datapath is halted
   * - shift
     - ``scan_en`` free
     - scan chains at 100 MHz on both clocks, and the change of ``scan_en`` between shift (1) and capture (0);
       macros never written while ``scan_en`` is high

``load_mode`` is a static input from the configuration controller of the chip. It is changed only while the
exchange is halted and no schedule write is pending. The same three names are the constraint modes of every
level. The run and load modes set ``load_mode`` and ``scan_en`` by case analysis. The shift mode leaves
``scan_en`` free with its port budget, so that its buffer tree into every scan flop, clock gate test enable and
macro write gate is timed at the shift clock, from shift to capture and back, and its transition is judged.
The partitions have no ``load_mode`` port, so their run and load modes carry the same constraints.

The layout times the run mode and the shift mode together in every stage, with the same repair targets, as
sign-off times them one at a time: the run mode by the layout constraints (at the top ``load_mode`` free, so
that they cover run and load), and the shift mode by the shift clock with ``scan_en`` free. Every repair then
works on both, so ``scan_en``'s tree is built and repaired at the shift clock and the shift paths get their hold
repair, with no exception on ``scan_en`` anywhere. The partitions' timing views carry ``scan_en``'s setup and
hold arcs against ``clk_step``, which hold no period, so the top's shift mode times them at 10 ns.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 52

   * - Clock
     - Period
     - Pin
     - Domain
   * - ``clk_step``
     - 1.0 ns
     - north edge, middle column
     - every partition, sequencer, macro side of the loader, ``RETIME``, trace
   * - ``clk_ctrl``
     - 2.0 ns
     - east edge
     - AXI4-Lite registers, register side of the loader

The clock controller of the chip divides ``clk_ctrl`` from ``clk_step`` and aligns their rising edges at our
pins to within 25 ps, either way. The two are therefore timed together as synchronous clocks, and the crossings
between them (the ``STEP_LAST`` copy, the loader request and done levels, the load word and target, the status
bits) are ordinary one-cycle paths of 1 ns, with no synchronizer. Both clocks start at time 0 in the
constraints, so the 25 ps is added to the uncertainty of every path between them, in both directions (55 ps
for setup and 31 ps for hold). These paths lie inside the top, so no timing view of the exchange shows them,
and the chip must keep the skew at the pins within that figure. A ``clk_ctrl`` register holds its value for two
``clk_step`` cycles, so every crossing into ``clk_step`` starts at a register that is stable for a whole
``clk_ctrl`` period, and no behaviour depends on which ``clk_step`` edge coincides with a ``clk_ctrl`` edge.
In shift mode both clocks run at 10 ns.

Every step-domain clock gate is an ICG cell behind the ``clock_gate`` wrapper, with its test enable on
``scan_en``. Each partition has one gate per macro, one per macro for the shadow bytes, one per group of trees
for the active bytes and for the datapath, and three for the load staging. The top has one per ``bus_retime``.

Resets
======

Each clock has its own asynchronous, active-low reset pin (``rst_step_n``, ``rst_ctrl_n``), synchronized in the
top by a two-flop ``sync_cell`` in its own domain, for assertion and release alike. After that every
flip-flop is reset synchronously, because no ASAP7 scan flop has an asynchronous reset. The synchronized step
reset passes one more stage in the top to the partitions' ``rst_step_n`` ports and is registered once more in
each partition (``rst_q``). Every step-domain clock gate is also open while its local reset is asserted, so the
reset reaches the gated registers. The macros then read word 0 with ``ce_in`` high and ``we_in`` low.

A step reset alone clears the datapath (``IN``, ``OUT`` and ``RETIME`` go to 0, so the destination ports drive
0), the sequencer (counter 0, halted, and ``step_last_used`` 255 until the reset ends, when it takes the
register's value again), the active selects and ``step_index`` (8'hFF), the load bus and the step
side of the loader. The macro contents and the AXI registers are kept, and
AXI stays live. A schedule write accepted while the step reset is asserted, or pending when it asserts,
completes with SLVERR. ``step_run`` and ``step_restart`` are ignored until the synchronized reset has ended.

A control reset alone returns the AXI registers to their reset values and holds ``awready``, ``wready`` and
``arready`` low and ``bvalid`` and ``rvalid`` low, so an AXI transfer in progress is lost. The exchange keeps
stepping with the ``STEP_LAST`` copy in use. A schedule write whose beats have not all reached the partition is
dropped.

Shortest resets
---------------

The shortest step reset is 8 ``clk_step`` cycles, derived as follows. The pin falls at some point before a
clock edge, which we call edge 0. The synchronizer output is low after edge 1, or after edge 2 if its first flop
resolves late, and the top's registers clear at the next edge. The partition port follows one stage later,
``rst_q`` one stage after that, and the partition registers, including those behind clock gates, clear at the
edge after ``rst_q`` rises. The last register therefore clears at edge 4 or 5, and the pin has to stay low
through that edge, so for at least 6 cycles, the reset pipeline depth plus one cycle. We specify 8 cycles,
which leaves two cycles of margin. An 8-cycle reset also lasts four ``clk_ctrl`` cycles, so the register side
samples the step reset at least three times and answers a pending schedule write with SLVERR.

The shortest control reset is 4 ``clk_ctrl`` cycles. The synchronizer output is low after edge 1 or 2 and the
registers clear at edge 2 or 3, so the pin has to stay low through edge 3, which takes 4 cycles. The step side of the loader then sees
the control reset at six ``clk_step`` edges at least, enough to abort a schedule write.

Load path
=========

The loader writes one macro word per schedule write, over a narrow load bus (``load_*``, 46 wires per
partition) instead of 128 bits, because the channels are the scarcest resource. The register side runs on
``clk_ctrl`` and takes a write to ``LOAD_DATA3``. If ``load_mode`` is 0, the target is invalid (partition above
4 or macro above 5) or the step reset is asserted, it answers SLVERR at once and writes nothing. Otherwise it
raises a request level to the step side and holds off other writes. The step side waits until the exchange is
halted and sends the word as four beats in four consecutive cycles (``load_data`` = word bits
32b+31..32b for beat b) through stage A and the addressed partition's stage B. In the partition, beats 0 to 2
go to a 96-bit staging register, and the registered beat 3 writes {beat 3, staging} into macro
``load_macro`` at word ``load_step`` in the same cycle. The step side then waits the fixed number of cycles
until that write has happened and raises a done level. The register side drops the request and answers OKAY,
or SLVERR if the step reset was asserted at any time since the write was accepted. Request and done form a
four-phase handshake between the synchronous clocks. The step side abandons a sequence whose beats are not all
sent when the control reset asserts or the request drops.

Each macro has its own clock gate, enabled by e0, a load write to that macro or reset, and the macro's
``ce_in`` equals that enable. The shadow register keeps its own gate, so a load write never clocks the shadow
with the old word that the macro returns during a write. ``we_in`` is the load write gated with ``scan_en``.

The kit's model of the macro ORs a write into the old word and starts unknown, which would corrupt every reload.
The project therefore keeps its own behavioural model (plain overwrite, old word on ``rd_out`` during a write,
``rd_out`` unknown after a clocked cycle with ``ce_in`` low) and names it as the macro's model for sign-off.

Scan
====

The design is full scan. After the floorplan the flops are swapped for SDFH cells, and after a first global
placement they are stitched by location. ASAP7's SDFH has only the QN output, so the data inverts along a
chain. A chain holds at most 300 flops, never mixes clock domains, and never ends on the first flop of a
synchronizer. Clock gates pass the clock in shift mode through their test enable (``scan_en``), and the macros
are never written in shift mode.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 22 14 30 34

   * - Level
     - Chains
     - Top ports
     - Clock
   * - ``u_quadrant0`` to ``u_quadrant3``
     - 10 each
     - bits 10q+9..10q
     - ``clk_step``
   * - ``u_global``
     - 10
     - bits 49..40
     - ``clk_step``
   * - top
     - 8
     - bits 57..50
     - 50 to 56 ``clk_step``, 57 ``clk_ctrl``

Each partition brings its chains to its own ``scan_in[9:0]`` and ``scan_out[9:0]`` ports, which the top
connects straight to its 58-bit scan ports. In the RTL the partitions' and the top's own ``scan_out`` bits are
tied to 0 and their ``scan_in`` bits are unread, because the chains are stitched in layout.

Ten chains of at most 300 flops hold 3,000 flops. The quadrant RTL has about 2,550 flops (one ``IN`` copy and
one active copy per group of 16 trees) and the global about 2,810, which leaves about 15% and 6% of the chain
capacity. The top's seven ``clk_step`` chains hold about 1,330 flops, most of them ``RETIME`` and trace
registers, and its single ``clk_ctrl`` chain about 200 (the AXI registers and the register side of the loader).
These counts are estimates from the RTL and are recomputed at the first synthesis.

Floorplan
=========

The die is a 1.2:1 rectangle, wider east-west, in three columns. The quadrants sit at the corners and the global
fills the middle column. Every orientation is R0, MY, MX or R180 and never R90, because ASAP7 gates run one way.

.. list-table:: Placement (origin at the south-west die corner, um)
   :header-rows: 1
   :widths: 18 12 12 28 30

   * - Instance
     - Place
     - Orientation
     - Lower-left corner
     - Size
   * - ``u_quadrant0``
     - NW
     - R0
     - (2.592, 172.800)
     - 150.12 x 158.49
   * - ``u_quadrant1``
     - NE
     - MY
     - (250.560, 172.800)
     - 150.12 x 158.49
   * - ``u_quadrant2``
     - SW
     - MX
     - (2.592, 4.590)
     - 150.12 x 158.49
   * - ``u_quadrant3``
     - SE
     - R180
     - (250.560, 4.590)
     - 150.12 x 158.49
   * - ``u_global``
     - middle
     - R0
     - (160.704, 10.800)
     - 82.134 x 314.010

The die is 403.056 x 335.880 um (1.200:1). A top-level strip runs along every die edge, because each switching
top port needs its own buffer and a quadrant at the very corner would leave no row for it: 4.59 um on the north
and south edges, where the cluster and trace ports are, and 2.4 to 2.6 um on the west and east edges. The strip
above the global is 11.07 um and carries the control signals that cross between east and west and the
``clk_step`` and scan pins; the global stands on a 10.8 um strip at the south edge, since it is 2.97 um shorter
than two stacked quadrants. The vertical channels between the quadrants and the global are 7.99 um (west) and
7.72 um (east), and the horizontal channels between the north and south quadrants 9.72 um, all within the 12 um
limit. The north and south strips set the die's height and so, at 1.2:1, the width that goes to the vertical
channels: with 2.7 um strips the channels came to 5.1 and 5.4 um and the top's global route overflowed in them
(see the top's channel record in runs/), and 5.0 um strips gave the channels room for the trace bus, the global
buses and their registers. Each partition is moved to the nearest place on the site grid where all its pins
land on the top's tracks, which for the mirrored quadrants recurs every 2.16 um vertically. These figures come
from the floorplan scripts, which derive them from the partitions' abstracts.

Sizes
-----

The outlines come from the planned cell area and the macro area at the starting utilization (cells and macros
over the core area).

.. list-table:: Outline derivation
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Quadrant
     - Global
   * - plan's estimate of cell area
     - 2,550 um\ :sup:`2`
     - 2,900 um\ :sup:`2`
   * - macros, 6 x 16.72 x 84.0 um
     - 8,427 um\ :sup:`2`
     - 8,427 um\ :sup:`2`
   * - starting utilization
     - 46%
     - 44%
   * - plan's outline
     - 150 x 160 um
     - 82 x 320 um
   * - core after first synthesis (cells by LEF size, as SDFH, with taps)
     - 147.96 x 156.33 um
     - 79.974 x 311.85 um
   * - die after first synthesis
     - 150.12 x 158.49 um
     - 82.134 x 314.01 um

The plan's 2,550 um\ :sup:`2` per quadrant is about 12,200 AO22 cells, 1,900 scan flops and 3,000 buffers at
ASAP7's areas, out of the 19,000 cells planned per quadrant. The first synthesis (see the synthesis record in
runs/) gave 14,052 cells in the quadrant and 15,958 in the global, with 2,174 and 2,334 flops, and the outlines
were recomputed from those cells' LEF sizes at the same starting utilizations. Placement then came to 18,607
and 21,684 cells (48.5% and 46.8%), because it adds buffers on the select and source nets. The die follows
from the partitions: 2.592 + 150.12 + 7.992 + 82.134 + 7.722 + 150.12 + 2.376 = 403.056 um wide, and 4.59 +
158.49 + 9.72 + 158.49 + 4.59 = 335.88 um high (0.135 mm\ :sup:`2`).

Partitions
----------

In a quadrant (R0 view) the cluster pins are on the north edge, which is the outer edge of the die, and the bus,
step, load, reset, scan and clock pins on the east edge, which faces the global. The six macros stand in one
row along the south edge, toward the middle of the die, in mirrored pairs (MY beside R0) whose pin edges face a
shared channel, where the shadow registers sit. The logic lies in a band along the cluster edge, about 70 um
deep. The mirrored placements reverse the pin order along an edge, so the top connects the clusters of
``u_quadrant1`` and ``u_quadrant3`` in reverse local order and no wires cross at the edge. The cluster map is
given in *Daet-XBAR interface*.

The global keeps its logic in the middle of its height, where the four bus groups arrive, and its macros at the
north and south ends, three at each end, paired in the same way. Its bus pins are on the west edge for
``u_quadrant0`` and ``u_quadrant2`` and ``bcast_west``, and on the east edge for the other two quadrants and
``bcast_east``. The tile pins are on the west edge.

Top pins
--------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Edge
     - Pins
     - Ports
   * - north
     - 630
     - clusters 0 to 15 (west to east), ``trace_in`` near the two channel mouths (bits 0 to 127 west, 128 to 255
       east), ``clk_step`` and the scan ports over the middle column
   * - south
     - 512
     - clusters 16 to 31 (west to east), ``trace_out`` near the channel mouths as on the north edge
   * - west
     - 64
     - ``tile_src``, ``tile_dst``, at the mouth of the channel between ``u_quadrant0`` and ``u_quadrant2``
   * - east
     - 120
     - AXI4-Lite (106), step control (11), ``clk_ctrl`` and the resets, at the mouth of the channel between
       ``u_quadrant1`` and ``u_quadrant3``, on M4 and M6

The east mouth is 9.72 um high and its pins alternate between M4 and M6 at two to three tracks a pin, so the
scan pins go to the north edge of the middle column instead. The 128 trace pins at each north and south
mouth are spread along the edge strip or alternated on M5 and M3. The trace bus runs south in the vertical
channels with its two stages and repeaters, and the global buses and their ``RETIME`` registers cross the same
channels east to west.

Layers and power
----------------

The partitions route on M1 to M6 and put their supply pins on M6. The top routes on M1 to M7 and joins the
partitions with M7 straps over their M6 pins. The standard-cell rows have M1 and M2 rails, and M5 straps cross
the M4 supply stripes of the macros in each partition.

The static IR drop limit is 2% per rail, and the drops of the two levels add, so 1% goes to the top (from the
supply to the partition pins) and 1% to each partition (from its pins to its cells). The requirement assumes 2.0
mW per macro. The macro's Liberty gives 1.345 pJ on each clock edge, about 2.7 mW when the macro is clocked
every step. The power report's per-instance macro figure is therefore checked in the IR run, and extra macro
power is added to the sign-off configuration only if that figure falls below 2.0 mW. Adding 2.0 mW on top of
the Liberty's figure would count 4.7 mW per macro.

Clock distribution
------------------

``clk_step`` enters on the north edge of the middle column. The top's tree drives the five partition clock
pins and the channel registers, and each partition balances its own tree, with its clock gates, from its pin.
The top balances its registers against each partition's insertion delay, so that the port registers on both
sides of a partition boundary see the same mean clock arrival, which the port budgets count from. ``clk_ctrl``
enters at the east mouth and has a small tree for the registers in the east channel, balanced to the
``clk_step`` registers that it exchanges data with, because those crossings are timed as one-cycle paths.

Timing
======

Setup is met at SS, 0.63 V, 100 C with OCV, and hold also at FF. Every clock in every mode has 30 ps setup
and 6 ps hold uncertainty. Hold is repaired with the kit's HB delay cells, which give about twice the delay of a
buffer for their area. Derates are 5% early and late on cells and nets, and 10% on the macros, whose
timing view is typical only. Maximum transition is 100 ps on data and 60 ps on clocks. At most 32% of the cells
of each level are SLVT, and LVT is unrestricted.

Select path
-----------

The quadrant's 128:1 select must finish in one cycle, from ``IN`` and the active selects to ``OUT``. Its
budget at SS with OCV, in LVT, was estimated as follows before the RTL existed.

.. list-table:: Select path budget (estimates)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - clock to output of ``IN`` and the active selects
     - 80
   * - source fan-out to the trees
     - 180
   * - 7 levels of AO22 at about 40 ps
     - 280
   * - wire
     - 60
   * - 5% late derate on the above
     - 30
   * - setup
     - 30
   * - setup uncertainty
     - 30
   * - quadrant total
     - 690, about 700 of 1000
   * - global (160:1, one more level)
     - about 745 of 1000

In RVT the same path is near 900 ps, so the select is built in LVT, with SLVT only where a path needs it. Long
paths are mended in the RTL before the first full layout, not by the placer. The RTL already decodes the select
bits in pairs, which flattens each tree to four levels of 4-to-1 AND-OR, and gives each group of 16 trees its
own copy of ``IN``, which cuts the fan-out of a source bit from 96 trees to 16. These budgets are recomputed from
the first synthesis.

Port budgets
------------

A port budget is the time used outside the block, counted from the mean clock arrival at the block's port
registers, with a minimum of 0. The top's budgets are those of the requirement, and step control is our
choice because its ports are step-synchronous.

.. list-table:: Top port budgets, in and out (ps)
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Budget
     - Clock
   * - ``cluster_src``, ``cluster_dst``
     - 400 / 400
     - ``clk_step``
   * - ``tile_src``, ``tile_dst``
     - 500 / 500
     - ``clk_step``
   * - ``trace_in``, ``trace_out``
     - 550 / 550
     - ``clk_step``
   * - ``step_run``, ``step_restart``, ``step_index``, ``load_mode``
     - 400 / 400
     - ``clk_step``
   * - ``s_axi_*``
     - 900 / 900
     - ``clk_ctrl`` (2000 ps period)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 300 / 300
     - ``clk_step``, bit 57 on ``clk_ctrl``

The external driver is ``BUFx2_ASAP7_75t_L`` and the external load is 4 fF on every port. ``load_mode`` is
static and held by case analysis in the run and load modes, so its budget only matters where it is left free.
``scan_en`` is held low in the run and load modes and keeps its budget in the shift mode, where it is free.
The scan ports get a short budget of 300 ps, which leaves the top time for the long wires from the north edge
of the middle column to the partitions.

A partition's budget is the top's budget for the same signal plus the time that the top itself spends between
its register or pin and the partition pin. Every partition input is registered right behind its pin and every
output comes straight from a register, so the partition needs far less than what remains.

.. list-table:: Partition port budgets, in and out (ps, estimates of the top's share)
   :header-rows: 1
   :widths: 30 46 24

   * - Ports
     - Outside the partition
     - Budget
   * - quadrant ``cluster_*``
     - top budget 400, plus about 50 for the port buffer and the few um of strip
     - 450 / 450
   * - global ``tile_*``
     - top budget 500, plus about 100 for some 160 um of repeated wire along the channel between
       ``u_quadrant0`` and ``u_quadrant2`` to the west edge of the global
     - 600 / 600
   * - ``bcast_*``, ``up_*``
     - a ``RETIME`` register in the channel, about 60 clock to output, and up to about 170 um of repeated wire
       between the middle of the global and the far end of a quadrant's bus edge
     - 600 / 600
   * - ``step_*``, ``load_*``, ``rst_step_n``
     - a stage B or reset register placed beside the partition, as for the buses
     - 600 in
   * - ``scan_*``
     - top budget 300, plus about 300 for up to about 300 um of repeated wire from the north edge of the middle
       column
     - 600 / 600

For every path between two registers on either side of a partition boundary, the partition's share and the
top's share add up to one period. With a 600 ps budget the partition keeps 400 ps for a single register and a
pin buffer, about 150 ps with setup and uncertainty. The top's 600 ps covers the register and the longest
channel wire with room for the clock skew between the two trees.

Second revision
===============

Both revisions ship. A0 is the design as specified here. B0 adopts the foundry's revised fast-corner guidance
through an ECO on the frozen A0 database. Hold uncertainty rises to 10 ps and the data transition limit falls to
75 ps. The ECO keeps setup WNS non-negative, keeps hold buffers under 10% of the cell area, and adds, resizes or
moves under 4% of the cells of each partition. The floorplan, macros, pins and clock tree stay frozen. The
quadrant is one hardened block placed four times, so its fix is made once and must hold in all four placements.

A0 cannot be changed once it has taped out, so it is built with room for B0. Its layout is repaired to 10 ps of
hold uncertainty (35 ps between the two clocks) and 70 ps of data transition, with the flow's usual 5 ps hold
margin on top, while its sign-off keeps A0's own 6 ps and 100 ps. Without that, a quadrant's 768 select nets
and its few thousand short shadow-to-active and scan paths, repaired to 6 ps and 100 ps, could each need a
resize or a buffer in B0, which alone is more than its change budget.

.. list-table:: B0 change budget, 4% of each level's A0 routed cells
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - A0 routed cells (planned)
     - Cells that B0 may add, resize or move
   * - ``xbar_quadrant``
     - 19,000
     - 760
   * - ``xbar_global``
     - 23,000
     - 920
   * - ``xbar_top``
     - 9,000
     - 360

The budget is recounted from the A0 database that B0 starts from. Hold buffers are also held under 10% of each
level's logic cell area, fill and taps left out.

The ECO is a script on each level's routed A0 database. It reads the layout with its extracted wires and the
layout constraints, which already hold B0's hold uncertainty and a transition limit below B0's, and repairs
transition, and hold with 6 ps of margin, at the ends that miss them. Setup is repaired only where it fails. New
and resized cells are legalized while every other cell stays locked, and only the nets of changed cells are
routed again, so the floorplan, macros, pins and clock trees stay as they are. The quadrant is repaired once as a
block, and its B0 layout serves all four placements. The top's ECO times each partition by its B0 views, and the
B0 flat timing checks every copy. B0 changes no RTL and no test, so the bench and the equivalence checks of A0
hold for it unchanged.

The 1.2 GHz grade
=================

The chip's next product takes a faster grade of the same exchange, with ``clk_step`` at 1.2 GHz (833 ps),
which gives 20% more emulation steps per second. To the chip it is the same block: the same function and
ports, the same latencies in step-cycles (local 2, quadrant to quadrant 8, tile paths 5 and 2, trace exactly
2), so that the compiler's schedules run unchanged on either grade, the same outlines and pin sides, and the
same layers. The RTL is release 1.0's, and the testbench is the one that release 1.0 was signed off with. The
grade is built to the revised fast-corner guidance from its first layout, so it has one revision and no ECO.
``make GRADE=1200`` builds it into its own build folder from ``constraints/LEVEL/g1200/``, the layout
settings in ``flow/LEVEL/g1200.tcl`` and the sign-off configurations ``signoff/LEVEL_1200.toml``.

Clocks and limits
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.0 GHz grade (release 1.0)
     - 1.2 GHz grade
   * - ``clk_step``
     - 1000 ps
     - 833 ps
   * - ``clk_ctrl``, divided by 2 and synchronous
     - 2000 ps
     - 1666 ps
   * - Scan shift, both clocks
     - 10 ns
     - 10 ns
   * - Uncertainty, setup and hold
     - 30 and 6 ps (B0: 30 and 10)
     - 30 and 10 ps
   * - Between the two clocks, on top
     - 25 ps
     - 25 ps
   * - Data and clock transition
     - 100 and 60 ps (B0: 75 and 60)
     - 75 and 60 ps
   * - ``rst_step_n`` and ``rst_ctrl_n`` to their synchronizers
     - 1000 and 2000 ps
     - 833 and 1666 ps
   * - SLVT, IR drop per level, cells, outline
     - as locked
     - the same

The layout repairs to 70 ps of data transition and to the grade's 10 ps of hold uncertainty with the flow's
5 ps hold margin on top, as A0 did for B0.

Top port budgets
----------------

Every budget keeps its share of the period, because the chip splits each cycle between the exchange and its
neighbours in the same proportion at either grade. Step control keeps release 1.0's 40% and the scan ports
their 30%. In the shift mode every port keeps the same budget in ps.

.. list-table:: Top port budgets, in and out
   :header-rows: 1
   :widths: 40 15 20 25

   * - Ports
     - Share
     - Budget (ps)
     - Clock
   * - ``cluster_src``, ``cluster_dst``
     - 40%
     - 333.2
     - ``clk_step``
   * - ``tile_src``, ``tile_dst``
     - 50%
     - 416.5
     - ``clk_step``
   * - ``trace_in``, ``trace_out``
     - 55%
     - 458.15
     - ``clk_step``
   * - ``step_run``, ``step_restart``, ``step_index``, ``load_mode``
     - 40%
     - 333.2
     - ``clk_step``
   * - ``s_axi_*``
     - 45%
     - 749.7
     - ``clk_ctrl`` (1666 ps)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 30%
     - 249.9
     - ``clk_step``, bit 57 on ``clk_ctrl``

Partition budgets
-----------------

At 1.0 GHz the partition budgets were estimated from an assumed wire rate of about 0.7 ps/um. The top's
placement then measured twice that on the tile path (232 ps for the 150 um to the global's pin). Read
against release 1.0's B0 sign-off, 167 ps less period takes the quadrant from +146.4 ps to about -21 ps and
the global from +124.9 ps to about -42 ps, and both worst paths are port paths held to the 1.0 GHz budgets
of 600 ps, which leave a partition 203 ps of 833 after uncertainty. The select trees themselves keep about
+133 and +88 ps. The grade's budgets are therefore taken from the top
itself. Each stage of the top writes ``boundary.rpt``, the top's share of the period at every partition pin
group: the latest arrival at an input pin, or the period less the earliest required time at an output pin,
both counted from the mean clock arrival at the partition's own registers, which is where the partition's
budgets count from. Each budget is the top's share on the grade's routed top plus a margin, and the partition
keeps the rest less 30 ps of uncertainty. ``make boundary-budgets`` holds the top's final shares to the
partitions' configurations.

.. list-table:: Partition budgets of the 1.2 GHz grade (ps)
   :header-rows: 1
   :widths: 30 14 16 12 14 14

   * - Pins
     - Top's share
     - Budget
     - Partition keeps
     - Partition's slack
     - Top's earliest
   * - quadrant ``cluster_src``
     - 427
     - 470
     - 333
     - 77
     - 11
   * - quadrant ``cluster_dst``
     - 479
     - 560
     - 243
     - 86
     -
   * - quadrant ``bcast_in``
     - 325
     - 370
     - 433
     - 202
     - 33
   * - quadrant ``up_out``
     - 151
     - 300
     - 503
     - 283
     -
   * - quadrant ``step_*``, ``rst_step_n``
     - 410
     - 440
     - 363
     - 84
     - 25
   * - quadrant ``load_*``
     - 419
     - 560
     - 243
     - 43
     - 27
   * - quadrant ``scan_in``, ``scan_out``
     - 540, 524
     - 580, 620
     - 223, 183
     - 35, 35
     - 99
   * - global ``tile_src``
     - 583
     - 640 (earliest 40)
     - 163
     - 33
     - 74
   * - global ``tile_dst``
     - 594
     - 650
     - 153
     - 24
     -
   * - global ``bcast_west``, ``bcast_east``
     - 174
     - 300
     - 503
     - 286
     -
   * - global ``up_in``
     - 172
     - 220
     - 583
     - 344
     - 28
   * - global ``step_*``, ``load_*``, ``rst_step_n``
     - 123
     - 200
     - 603
     - 362
     - 35
   * - global ``scan_in``, ``scan_out``
     - 316, 293
     - 400
     - 403
     - 57
     - 14

The top's shares and earliest arrivals come from its final layout at commit ce6eb3f (``make GRADE=1200
boundary-budgets``), the partitions' slack from their own final stages, at SS on the flow's extraction. The
top's share counts from the partition's reference register as the partition's own check does: its late
clock for inputs, its early clock for outputs, and its early clock at FF for the earliest arrival. The
cluster shares include the hold buffers that the top puts between the port buffer and the partition pin.

The tile path takes no register between the west edge and the global (tile latency 5), and the global's ``IN``
and ``OUT`` registers have three copies of each bit, one per datapath, so the path has 833 - 416.5 - 30 = 386.5
ps for the top's channel wire and the global's fan-out together. At 1.0 GHz the global kept 370 ps of its 600
ps budget and used about 245 ps of it. The grade gives the global 163 ps in and 153 ps out, and the global meets
them with its ``IN`` and ``OUT`` registers pulled to the tile pins by the tighter budget: its tile input went
from +126.8 ps at 1.0 GHz to +32.8 ps here. The top takes the rest with its repeaters in the channel: it
repairs the whole path through the global's timing view once the tree is built, which brought its share down
from 667 ps at its first placement (ideal clocks) to 583 ps routed. The earliest tile input of 40 ps lets the
global keep its hold without a delay cell on the fan-out trunk, which would cost the setup of the other two
copies. The grade's top brings ``tile_src`` at least 74 ps after the global's reference register at FF.

Hold and repair
---------------

Hold is repaired to 10 ps from the first layout, with delay cells, at both corners, and with the flow's 5 ps
margin on top. The grade's own layout settings are few:

* In the global, delay cells on the macro read data ahead of the shadow registers left transitions of up to
  200 ps, so every hold repair there is followed by a transition repair. Its setup repair takes no buffer out,
  because it had removed two port buffers, and its hold repair keeps 8 ps in hand, since sign-off read 5 ps
  less hold than the flow's global route.
* At the top, sign-off's extraction brings the clock to a partition pin up to 10 ps later at FF than the
  layout's own, and its reference register for the port budgets may differ from the layout's by a few ps, so
  a cluster input with no delay cell can lose 8 ps between the layout and sign-off. Once routed, the top
  therefore repairs every end with less than 10 ps of hold on the extracted wires, and routes the nets of
  the new delay cells again.

Hold buffers stay under 10% of each level's logic cell area (``make hold-cells``). The top is the tightest,
because its tree is as deep as the partitions' insertion (about 300 ps at FF), so 5% of derate each way
leaves some 30 ps between the reference register of the port budgets and a trace or cluster register, which
the port inputs' paths must fill.

IR drop
-------

The drop of a level scales with its power, which at the same activity per step rises with the clock, about
20%. Release 1.0's B0 drops (quadrant 0.50%, global 0.93%, top 0.61%) thus become about 0.60%, 1.12% and
0.73%, and the global's 1% share does not hold on release 1.0's grid: the global drew 41.1 mW at 833 ps and
dropped 1.18%, most of it in the channel between macros 4 and 5, where the shadow registers of two macros
sit. The grade's global runs its M5 straps at 2.7 um and its M6 straps at 5.4 um, half release 1.0's pitch,
which doubles the supply pin shapes that the top's M7 straps join (58 a net) and took the drop to 0.37%. The
quadrant keeps its grid, with 0.60%, and each level's drop is measured by its sign-off on the workload run at
833 ps.
