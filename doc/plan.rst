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
* While the exchange is halted, the value in use follows the register at once, except during a control reset,
  which keeps the value in use until the reset has ended.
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

``load_mode`` is a static input from the configuration controller of the chip. It is meant to change only while
the exchange is halted and no schedule write is pending, but a rise while the exchange runs has an outcome to the
cycle, so the top's run mode leaves ``load_mode`` free and times it at ``clk_step`` with its budget. The 1.2 GHz
grade's run mode still holds it low. The same three names are the constraint modes of every level. The load mode
sets ``load_mode`` high, and the run and load modes set ``scan_en`` low, by case analysis. The shift mode leaves
``scan_en`` free with its port budget, so that its buffer tree into every scan flop, clock gate test enable and
macro write gate is timed at the shift clock, from shift to capture and back, and its transition is judged. The
partitions have no ``load_mode`` port, so their run and load modes carry the same constraints.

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
top by a two-flop ``sync_cell`` in its own domain, for assertion and release alike. After that every flip-flop is
reset synchronously, because no ASAP7 scan flop has an asynchronous reset. The AXI4-Lite handshakes must close as
soon as ``rst_ctrl_n`` falls, so they also take a second copy of the control reset, ``reset_sync``: two of the
kit's flops with asynchronous set and reset, asserted by the pin and released on the same ``clk_ctrl`` edge as the
``sync_cell`` output. Its flops, like the synchronizers', are off the scan chains. The synchronized step reset
passes one more stage in the top to the partitions' ``rst_step_n`` ports and is registered once more in each
partition (``rst_q``). Every step-domain clock gate is also open while its local reset is asserted, so the reset
reaches the gated registers. The macros then read word 0 with ``ce_in`` high and ``we_in`` low.

A step reset alone clears the datapath (``IN``, ``OUT`` and ``RETIME`` go to 0, so the destination ports drive
0), the sequencer (counter 0, halted, and ``step_last_used`` 255 until the reset ends, when it takes the
register's value again), the active selects and ``step_index`` (8'hFF), the load bus and the step
side of the loader. The macro contents and the AXI registers are kept, and
AXI stays live. A schedule write accepted while the step reset is asserted, or pending when it asserts,
completes with SLVERR. ``step_run`` and ``step_restart`` are ignored until the synchronized reset has ended.

A control reset alone returns the AXI registers to their reset values. From the moment ``rst_ctrl_n`` falls
until the synchronized reset is released, ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are
low and the slave takes no transfer, so an AXI transfer in progress is lost, a response not yet taken is
dropped, and a request presented in the reset waits until the release. The exchange keeps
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

The shortest control reset is 4 ``clk_ctrl`` cycles. The AXI handshakes close as the pin falls. The
synchronizer output is low after edge 1 or 2 and the registers clear at edge 2 or 3, so the pin has to stay low
through edge 3, which takes 4 cycles. The step side of the loader then sees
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
until that write has happened and raises a done level. The register side drops the request and answers OKAY. A
step reset that asserts while the write is pending ends it with SLVERR during the reset, as soon as the register
side sees the synchronized step reset, whether or not the word has reached the macro. Request and done form a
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

The external driver is ``BUFx2_ASAP7_75t_L`` and the external load is 4 fF on every port. ``load_mode`` keeps
its budget in the run and shift modes and is held high by case analysis in the load mode.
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

The wide-macro derivative
=========================

The wide-macro derivative is the same exchange with the schedule of each partition in three
``fakeram7_256x256`` macros (256 words of 256 bits) instead of six ``fakeram_256x128``, 15 macros in all instead
of 30. Every macro is clocked on every step and draws most of its power on the clock edge, so fewer and wider
macros should draw less, and the chip takes the derivative as a lower-power drop-in. To the chip it is release
1.0: the same function, ports, register map, programming sequence and latencies, the same partition and top
outlines, pin sides and pin positions, the same layers, and the same clocks (``clk_step`` at 1.0 GHz,
``clk_ctrl`` at 500 MHz). It is built to the revised fast-corner guidance from its first layout, so it has one
revision and no ECO. ``make VARIANT=wide`` builds it into build/wide/ from the design descriptions
``designs/LEVEL_wide.json``, the constraints in ``constraints/LEVEL/wide/``, the layout settings in
``flow/LEVEL/wide.tcl`` and the sign-off configurations ``signoff/LEVEL_wide.toml``. The partitions and their
schedule store and select stage have their own RTL in ``rtl/wide/``, and the top's RTL is release 1.0's.

.. list-table:: Changes against release 1.0
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.0
     - Wide-macro derivative
   * - Schedule macros per partition
     - 6 ``fakeram_256x128``, 16.72 x 84.0 um
     - 3 ``fakeram7_256x256``, 33.25 x 84.0 um
   * - Select byte of destination d
     - macro d/16, bits 8(d mod 16)+7..8(d mod 16)
     - physical macro d/32, bits 8(d mod 32)+7..8(d mod 32)
   * - Schedule write
     - the whole 128-bit word
     - read-modify-write of the 256-bit word, the other half kept in the shadow registers
   * - Write data
     - 768 write pins driven from the load and staging registers
     - 768 muxes a partition, each between the new word and the shadow bytes
   * - Clock gates of the macros and shadow bytes, per partition
     - one per macro (6), and one per macro for the shadow bytes (6)
     - one per macro (3), and one per half for the shadow bytes (6), which the load read also opens
   * - Registers added per partition
     - none
     - ``keep_open``, one per macro (3)
   * - Broadcast width B
     - 64, and may move from 48 to 96 in steps of 8
     - 64 only
   * - Uncertainty, setup and hold
     - 30 and 6 ps (B0: 30 and 10)
     - 30 and 10 ps
   * - Data transition
     - 100 ps (B0: 75)
     - 75 ps
   * - Power goals, workload at TT
     - none
     - 27.0 mW per partition, 148 mW at the top
   * - IR drop
     - 1% per level
     - the same
   * - Power grid, M5 and M6 strap pitch
     - 5.4 and 10.8 um
     - quadrant the same, global 2.7 and 5.4 um (the 1.2 GHz grade's)
   * - Outlines
     - quadrant 150.12 x 158.49 um, global 82.134 x 314.01 um, die 403.056 x 335.88 um
     - the same
   * - Macro rows
     - quadrant three MY | R0 pairs in the south row, global a MY | R0 pair and a single macro at each end,
       every pair channel 12 um
     - quadrant a MY | R0 pair with a 20.05 um channel and a single MY in the south row, global an R180 | R0
       pair with a 12 um channel at the north end and a single MY at the south end
   * - SLVT
     - at most 32% of the cells of each level
     - the same
   * - Layers
     - M1 to M6 in the partitions, M1 to M7 at the top
     - the same
   * - Cells
     - at most 38,000 (quadrant), 46,000 (global) and 18,000 (top)
     - the same
   * - Partition port budgets
     - as in Port budgets
     - larger at the quadrant's cluster, load and scan pins and the global's tile pins, from the
       derivative's top (see Timing at the partition pins)

Macro mapping
-------------

The wide macro is as tall as release 1.0's and about twice as wide. Its 523 signal pins are all on its west
edge on M4, in the same groups as release 1.0's but at half the pitch: 256 read pins at 0.144 um from 0.048 to
36.79 um, 256 write pins from 39.74 to 76.49 um, the address at 79.44 to 80.47 um, and the write enable, chip
enable and clock at 83.4 to 83.7 um. Its obstructions cover M1 to M4. The Liberty view is typical only, and its
timing, clock-edge energy and leakage are those of ``fakeram_256x128``.

Both partitions have 96 destinations, whose select bytes take 96 x 8 = 768 bits, exactly three words of 256
bits. Destination d is in physical macro d/32 (rounded down), word bits 8(d mod 32)+7..8(d mod 32).
``LOAD_TARGET`` keeps its six logical macros, and logical macro m is half m mod 2 of physical macro m/2, the
low half (bits 127:0) for even m and the high half (bits 255:128) for odd m. Bit b of a logical word is thus
bit 128(m mod 2)+b of the physical word. The words bus from the macros to the shadow registers is bit for bit
release 1.0's, so the shadow registers keep their data path. They gain a second enable on their clock gates
(the load read, below) and a second load (the write-data muxes). The active registers, the select trees and
everything after them are unchanged.

The mapping holds only at B = 64, which the derivative fixes. It needs an even number of logical macros whose
words hold exactly the destinations' select bytes, and of the values of B that release 1.0 allows only 64 gives
that in both partitions. A quadrant at B = 96, for example, would have seven logical macros, and the last would
have no physical macro. Any other B therefore needs a new macro mapping.

.. list-table:: Destinations held by each physical macro
   :header-rows: 1
   :widths: 16 16 34 34

   * - Physical macro
     - Logical macros
     - Quadrant
     - Global
   * - 0
     - 0 and 1
     - ``cluster_dst``, local clusters 0 to 3
     - broadcast bits 0 to 31
   * - 1
     - 2 and 3
     - ``cluster_dst``, local clusters 4 to 7
     - broadcast bits 32 to 63
   * - 2
     - 4 and 5
     - ``up_out[31:0]``
     - ``tile_dst[31:0]``

For example, destination 49 of a quadrant, which release 1.0 keeps in macro 3 at bits 15:8, is in physical
macro 1 at bits 143:136, in its high half. The compiler still writes it as ``LOAD_DATA0[15:8]`` with macro 3.

Schedule write
--------------

The wide macro has no bit mask, so it cannot write half a word. A schedule word is therefore a
read-modify-write. The partition first reads the physical word at ``load_step`` (the load read), then writes it
back whole, with the new 128 bits in the half that ``LOAD_TARGET`` names and the read contents in the other
half. The kept half needs no register of its own. The macro's own shadow select registers sit at its read pins
and take the read word at the edge after the load read. Beats 0 to 2 are staged as in release 1.0. Take beat 0
on the partition's load pins in cycle t.

.. list-table:: Schedule write at a partition
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Registered beat
     - What happens at the end of the cycle
   * - t
     - (pin)
     - the load registers take beat 0
   * - t+1
     - beat 0
     - the staging register takes beat 0
   * - t+2
     - beat 1
     - the staging register takes beat 1, and the physical macro of the target reads its word at ``load_step``
       (the load read)
   * - t+3
     - beat 2
     - the staging register takes beat 2, and the shadow registers of both halves of that macro take the read
       word (``keep_open``, a register of the load read, opens their clock gates)
   * - t+4
     - beat 3
     - the macro writes the new word (beat 3 and the staging register) into the target's half and the shadow
       registers' copy of the other half into the other half

Outside the write cycle both halves of the write data carry the new word, which changes only with the load
bus, so the write pins do not toggle with the steps. The 768 write-data muxes of a partition select the shadow
bytes only for the kept half, and only in the write cycle. The write still happens at the edge after the
registered beat 3, so the latencies, the loader's ``WRITE_DELAY`` and all response timing are release 1.0's.

The load read and the write take the macro address from the load bus even when a step read meets them
(*Daet-XBAR design review*, finding W4). The kept half is thus captured at the edge after the load read and
never later, and a step read after that edge cannot change it before the write.

Using the shadow registers as the keep register is safe because the active selects copy the shadow bytes (e2)
only in the cycle after a step read has reloaded them (e1). A shadow reload by a load read therefore reaches the
selects only if a step read met the load read in the same cycle. That happens only when ``load_mode`` was
lowered while a schedule write was pending, which is forbidden. The step read then uses the load address too,
so the word written back is still right in both halves. The selects that such a step read brings are those of
the word at ``load_step`` with its old contents, for the 32 destinations of that macro only, and the same holds
for a step read that meets the write. No other step read is touched, and the interface gives this outcome for
the derivative.

The kept half is right only if the registered beat 3 comes exactly two cycles after a registered beat 1 with the
same ``load_step`` and the same physical macro (``load_macro``/2). Beat 2 plays no part in it. The loader sends
the four beats on consecutive cycles and holds the target while it does, a control reset drops every later
beat, and a step reset clears the load bus. Beat 3 therefore reaches a partition only two cycles after the
beat 1 of its own word, and the shadow registers then always hold the old contents of the word being written.
A step reset or a control reset in the middle of a word leaves each half of the physical word with its old or
its new contents. The written half holds one or the other, and the kept half always its old contents, never
zeros or the other half's bits.

``keep_open`` has no reset, as the shadow registers have none. It holds only the load read of the cycle before,
so a load read in the first cycle in which ``rst_q`` is high opens the shadow gates once more in the next
cycle, and at power-up it is unknown until the second edge after ``rst_q`` rises. Neither reaches the selects,
because after a reset e1 reloads the shadow registers before e2 copies them.

The kept half sits in scan flops. The write is gated by ``scan_en`` as in release 1.0, but the load read is
not, so if ``scan_en`` is high in any cycle from the load read to the write, both halves of that physical word
are unspecified. A capture cycle after a shift also writes a macro whenever the shifted-in load registers hold
a valid beat 3 to a macro 0 to 5. In the derivative that write covers a whole 256-bit word, two logical macros,
where release 1.0 wrote one. The schedule must therefore be loaded again after any scan test.

Sign-off simulates the wide macro with the project's own model, ``tb/fakeram7_256x256.sv``, which behaves as
release 1.0's (plain overwrite, the old word on ``rd_out`` during a write, ``rd_out`` unknown after a clocked
cycle with ``ce_in`` low). The kit's model ORs a write into the old word and makes its whole memory unknown when
``we_in`` or ``addr_in`` is unknown with ``ce_in`` high. The project's model never does the latter, so unknown
writes at power-up do not show in simulation, as in release 1.0.

Floorplan
---------

The derivative keeps release 1.0's outlines, cores and pins, so the wide macros go into rows that were sized for
twice as many narrow ones. Each macro still stands with its pin edge on a channel where its shadow registers
sit, and the two macros of a pair share one channel. The rows below were chosen from floorplan trials taken
through placement, global route and routing (*Floorplan trials of the wide-macro derivative*, in runs/). Their
drop at placement comes from a simpler source model than sign-off's, so it compares floorplans only.

.. list-table:: Macro rows of the derivative (west to east, um)
   :header-rows: 1
   :widths: 16 12 28 26 18

   * - Partition
     - Row
     - Macros
     - Pin channels
     - M5 and M6 straps
   * - ``xbar_quadrant``
     - south
     - 0 MY and 1 R0 (pair), 2 MY, 2.17 behind macro 1
     - 20.05 in the pair, 25.99 from macro 2 to the east core edge
     - every 5.4 and 10.8 (release 1.0's)
   * - ``xbar_global``
     - north
     - 0 R180 and 1 R0 (pair), macro 0 standing 1.08 higher
     - 12.0 in the pair
     - every 2.7 and 5.4 (the 1.2 GHz grade's)
   * -
     - south
     - 2 MY at the west core edge
     - 46.7 from macro 2 to the east core edge
     -

The quadrant's core is 147.96 um wide, and three macros of 33.25 um take 99.75 um of it, which leaves 48.21 um
for channels. The pair stands at the west end as in release 1.0, with a 20.05 um channel (20 um rounded up to
the site grid of 0.054 um). Macro 2 stands back to back with macro 1, two halos of 1.08 um apart (2.16 um, or
2.17 um on the site grid), and its pins face the remaining 25.99 um up to the east core edge. That strip is
macro 2's channel and also holds the load and step logic beside their pins on the east edge, which had a
7.3 um strip of its own in release 1.0. The pair's channel carries the read pins of two wide macros and their
512 shadow registers, where each of release 1.0's 12 um channels carried 256, so it widens from 12 to 20 um,
and macro 2 takes the rest of the row for its own channel and the load logic. In the trials the quadrant's
global route left 6 gcell edges over the adjusted capacity, and it routed at +180.3 ps of setup (SS) and
+8.1 ps of hold (FF). Its drop at placement was about 10% above release 1.0's at two thirds of the power,
since the pair's shadow registers now share one channel. Against release 1.0's 0.50% at sign-off that suggests
about 0.55% to 0.8% of the 1% share, which leaves room, so the quadrant keeps release 1.0's grid. The
derivative's sign-off gives the figure.

The global's core is 79.974 um wide, and two wide macros take 66.5 um of it, so a row holds one pair and no
more. The pair stands at the north end and macro 2 at the south end, both clear of the bus, tile, step and load
pins, which stay between the macro rows on the west and east edges. Of the 13.47 um left beside the pair, the
channel takes release 1.0's 12 um, the largest that the floorplan check allows between a pair in the global,
and 1.47 um remain at the east core edge. Macro 2 stands at the west core edge with its pins toward the 46.7 um
of logic east of it.

The global's pair is R180 | R0. An upright macro has its read pins in the lowest 37 um of its pin edge. With
the pair as MY | R0, as in release 1.0, both read bands lie in the lowest 37 um of the channel, so its mouth
carries the 512 read nets down to the shadow registers below the pair and the write data coming back up.
Turning the west macro R180 puts its read band at the top of the channel, opposite the east macro's, and the two
macros' shadow registers no longer share one band. In the trials this halved the overflow of the global route
(358 gcell edges over the adjusted capacity against 660) and cut the drop at placement by a third. Both
arrangements routed with no violation, the chosen one at +129.8 ps of setup (SS) and +6.2 ps of hold (FF).

R180 is one of the orientations that the floorplan allows (never R90), and the derivative's layout settings add
it to the macro orientations that the layout checks accept. The pins of an R0 or MY macro meet the M4 tracks on
the same rows, which recur every 2.16 um. A turned macro's pins meet them on other rows, so the R180 macro
stands 1.08 um (four rows) higher than its partner, and the floorplan check accepts a pair that stands up to one
such step (2.16 um) off level.

The global takes the 1.2 GHz grade's grid, M5 straps every 2.7 um and M6 straps every 5.4 um, half release
1.0's pitches. Release 1.0's global dropped 0.93% of its 1% share in the channel of a pair, and the
derivative's pair channel holds twice the shadow registers of one of release 1.0's. On release 1.0's grid the
trials left far less overflow, but 2.4 times the drop at placement of the chosen floorplan, so we kept the
grade's grid.

Timing at the partition pins
----------------------------

Every partition input is still registered right behind its pin and every output comes from a register, so the
port paths and the arcs of the partitions' timing views are release 1.0's in kind. The select path from ``IN``
and the active selects to ``OUT`` is untouched. What changes lies inside, around the macros.

Some partition budgets are taken from the derivative's routed top, as the 1.2 GHz grade's were from its top
(The 1.2 GHz grade, Partition budgets). The project's budget check found that the top takes more of the
period at these pins than release 1.0's budgets leave it. Over three routes of the top it took up to 512.5 ps
in and 555.1 ps out at the cluster pins against 450, 585.9 ps at the quadrant's load pins and 617.4 ps in and
575.3 ps out at its scan pins against 600, and up to 684.3 ps in and 707.8 ps out at the tile pins against
600. The top's share moves by up to 90 ps from one route to the next, because at 1.0 GHz its own timing leaves
room and nothing in its flow holds these segments short. Each new budget is the largest share seen with 50 to
75 ps in hand:

.. list-table:: Partition budgets of the derivative that differ from release 1.0's (ps)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Pins
     - In
     - Out
     - The partition keeps, less 30 ps
   * - quadrant ``cluster_*``
     - 580
     - 620
     - 390 in, 350 out
   * - quadrant ``load_*``
     - 660
     -
     - 310
   * - quadrant ``scan_*`` (``scan_en`` with them)
     - 680
     - 650
     - 290 in, 320 out
   * - global ``tile_*``
     - 740
     - 760
     - 230 in, 210 out

The partitions' registers at the pins meet what is left. Every other group keeps release 1.0's budget.

.. list-table:: Paths inside a partition that change
   :header-rows: 1
   :widths: 24 30 46

   * - Path
     - From, to
     - Change
   * - macro read
     - macro clock, through ``rd_out`` (218 ps), to the shadow registers
     - 256 read pins a macro at 0.144 um over about the same 36.7 um of edge, and twice the shadow registers beside
       each macro
   * - kept half
     - shadow registers, through the write-data mux, to ``wd_in``
     - new, one cycle
   * - kept-half select
     - load registers (``valid_q``, ``beat_q``, ``macro_q``), through the decode of beat 3 and the target's half,
       to the select of 128 write-data muxes a half, and on to ``wd_in``
     - new, one cycle, a fan-out of 128 a half, which the layout's repair buffers
   * - keep gate
     - load registers through the load read decode to ``keep_open``, and ``keep_open`` to the enables of the
       two shadow clock gates of its macro
     - new, one cycle each
   * - load read address
     - load registers to ``addr_in`` and the macro's clock gate enable
     - the address mux and the gate enable also follow the load read, as they followed the write
   * - new word
     - load and staging registers to the write-data muxes
     - 768 muxes a partition, where release 1.0 drove 768 write pins directly

The macro clock keeps release 1.0's scheme. Each macro's clock gate is buffered beside the macro's clock pin and
hung on the tree 60 ps ahead of the registers. The 50 ps hold of ``wd_in`` is covered by that lead on the new
paths from the shadow registers and the kept-half select as on the load paths, and the same 60 ps comes off
the setup of every one-cycle path into the macro. In the trials the load inputs of the quadrant lost up to
50 ps of placed setup against release 1.0, since ``load_beat``, ``load_step`` and ``load_macro`` now also steer
the load read and the write-data muxes, and every path group kept over 165 ps.

Power
-----

The Liberty view of either macro gives 1.345 pJ on each edge of its clock, rising and falling, and 128.9 uW of
leakage. In the workload every macro is clocked every cycle, so its clock energy is 2 x 1.345 pJ x 1.0 GHz =
2.690 mW. Release 1.0's sign-off measured exactly that in every macro, with 0.129 mW of leakage and
0.04 to 0.28 mW of switching on the macro's pins, 2.863 to 3.096 mW a macro and 87.6 mW of the exchange's
181.0 mW in all. A macro taken out saves its clock energy and leakage, 2.690 + 0.129 = 2.819 mW, while the pin
switching stays with the bits, which the wide macros carry as before. Each partition loses three macros, 3 x
2.819 = 8.46 mW.

.. list-table:: Workload power at TT (mW)
   :header-rows: 1
   :widths: 28 20 16 20 16

   * - Level
     - Release 1.0, measured
     - Macros out
     - Derivative, estimated
     - Goal
   * - ``xbar_quadrant``
     - 33.7
     - 3
     - 25.2
     - 27.0
   * - ``xbar_global``
     - 34.0
     - 3
     - 25.5
     - 27.0
   * - top's own logic
     - 12.2
     - 0
     - 12.2
     -
   * - exchange
     - 181.0
     - 15
     - 138.7
     - 148

The top's own logic is what the exchange draws beyond its partitions, 181.0 - 4 x 33.7 - 34.0 = 12.2 mW. The
exchange then comes to 4 x 25.24 + 25.54 + 12.2 = 138.7 mW, which is also 181.0 - 15 x 2.819. The goals are set
so that five partitions at their goal still meet the top's, 5 x 27.0 + 12.2 = 147.2 mW against 148 mW.

The estimate counts the macros only, and two smaller terms are left to the derivative's sign-off. The
write-data muxes add a load to every shadow output, which switches with every shadow load, although outside
schedule writes the muxes hold their outputs, and with them the write pins, still. Against that, the address,
chip enable and clock gate of the three macros taken out no longer switch. Neither term has a figure until the
sign-off runs measure it.

Every power figure of the derivative is an estimate. The kit's model charges the same energy per access at
either width, while a real macro of twice the word draws more per access, so the macro saving above is an upper
bound, and the derivative's sign-off checks its goals on the kit's model only. The global's goal has 1.46 mW in
hand, which a real wide macro would use up if it drew about 18% more on its clock edges than the model (3 x
2.690 x 0.18 = 1.45 mW), and the quadrant's 1.76 mW about 22% more.

The macro power check keeps its floor of 2.0 mW a macro at either width, because the floor is not a per-bit
figure. The check proves that sign-off's power counts the clock-edge energy and leakage of every macro, and 2.0 mW
lies below what the kit's model gives a macro of either width clocked every cycle, 2.82 mW at 1.0 GHz. A wide
macro should read 2.819 mW and the pin switching of both its halves, about 2.91 to 3.25 mW from release 1.0's
pairs, so the check adds no macro power here either.
