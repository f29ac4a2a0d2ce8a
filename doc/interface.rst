===================
Daet-XBAR interface
===================

The exchange has two clock domains. The step domain (``clk_step``, 1.0 ns) carries the cluster, tile, trace and
step control ports and the whole datapath. The control domain (``clk_ctrl``, 2.0 ns, divided from ``clk_step``
outside, with rising edges aligned at our pins to within 25 ps) carries the AXI4-Lite slave. This document gives what is seen at
the ports and registers of ``xbar_top`` and of its two partitions. The reasons and derivations are in
*Daet-XBAR specification*.

A budget is the time used outside the block, in ps, counted from the mean clock arrival at the block's port
registers. The minimum delay is 0 on every port, the external driver is ``BUFx2_ASAP7_75t_L`` and the external
load is 4 fF. All signals are active high unless their name ends in ``_n``.

The wide-macro derivative (*Daet-XBAR specification*, The wide-macro derivative) is a drop-in for release 1.0,
and this document holds for it as written. Its schedule macros keep two logical macro words side by side in each
256-bit physical word, and a schedule write rewrites the whole physical word. The few outcomes that this touches
are given for the derivative under Schedule write, Requests that meet and Timing at a partition.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 11 10 49

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk_step``
     - in
     - 1
     -
     -
     - step clock, 1.0 ns (10 ns in shift mode)
   * - ``clk_ctrl``
     - in
     - 1
     -
     -
     - control clock, 2.0 ns (10 ns in shift mode), each rising edge within 25 ps of a ``clk_step`` rising edge
       at the pins, either way
   * - ``rst_step_n``
     - in
     - 1
     - async
     -
     - step domain reset, low for at least 8 ``clk_step`` cycles
   * - ``rst_ctrl_n``
     - in
     - 1
     - async
     -
     - control domain reset, low for at least 4 ``clk_ctrl`` cycles
   * - ``cluster_src``
     - in
     - 256
     - ``clk_step``
     - 400
     - bits sent by cluster c on bits 8c+7..8c, sampled at the end of every step-cycle
   * - ``cluster_dst``
     - out
     - 256
     - ``clk_step``
     - 400
     - bits received by cluster c on bits 8c+7..8c, changed only at the end of a step-cycle or by reset
   * - ``tile_src``
     - in
     - 32
     - ``clk_step``
     - 500
     - tile network to the exchange (global sources 128 to 159), sampled at the end of every step-cycle
   * - ``tile_dst``
     - out
     - 32
     - ``clk_step``
     - 500
     - exchange to the tile network (global destinations 64 to 95)
   * - ``trace_in``
     - in
     - 256
     - ``clk_step``
     - 550
     - trace capture bus, entering on the north edge
   * - ``trace_out``
     - out
     - 256
     - ``clk_step``
     - 550
     - ``trace_in`` delayed exactly 2 ``clk_step`` cycles outside the shift mode, never frozen or reset
   * - ``step_run``
     - in
     - 1
     - ``clk_step``
     - 400
     - run enable, K = 6 cycles ahead of the step-cycles
   * - ``step_restart``
     - in
     - 1
     - ``clk_step``
     - 400
     - restart the period at word 0 (accepted only when halted)
   * - ``load_mode``
     - in
     - 1
     - static
     - 400
     - halts the exchange and allows schedule writes
   * - ``step_index``
     - out
     - 8
     - ``clk_step``
     - 400
     - word applied in the current step-cycle, 8'hFF in the null step and after reset
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``clk_ctrl``
     - 900
     - write byte address (bits 1:0 ignored)
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``clk_ctrl``
     - 900
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``clk_ctrl``
     - 900
     - write address ready
   * - ``s_axi_wdata``
     - in
     - 32
     - ``clk_ctrl``
     - 900
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``clk_ctrl``
     - 900
     - byte strobes, bit i for ``wdata[8i+7:8i]``
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``clk_ctrl``
     - 900
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``clk_ctrl``
     - 900
     - write data ready
   * - ``s_axi_bresp``
     - out
     - 2
     - ``clk_ctrl``
     - 900
     - write response, 2'b00 OKAY or 2'b10 SLVERR
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``clk_ctrl``
     - 900
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``clk_ctrl``
     - 900
     - write response ready
   * - ``s_axi_araddr``
     - in
     - 12
     - ``clk_ctrl``
     - 900
     - read byte address (bits 1:0 ignored)
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``clk_ctrl``
     - 900
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``clk_ctrl``
     - 900
     - read address ready
   * - ``s_axi_rdata``
     - out
     - 32
     - ``clk_ctrl``
     - 900
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``clk_ctrl``
     - 900
     - read response, 2'b00 OKAY or 2'b10 SLVERR
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``clk_ctrl``
     - 900
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``clk_ctrl``
     - 900
     - read data ready
   * - ``scan_en``
     - in
     - 1
     - ``clk_step``
     - 300
     - shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 58
     - ``clk_step``
     - 300
     - chain inputs, bit 57 on ``clk_ctrl``
   * - ``scan_out``
     - out
     - 58
     - ``clk_step``
     - 300
     - chain outputs, bit 57 on ``clk_ctrl``

The AXI4-Lite budgets are of the 2000 ps ``clk_ctrl`` period. ``load_mode`` is timed like the other step
control inputs in the run and shift modes, and held high by case analysis in the load mode (the 1.2 GHz grade's
run mode still holds it low). The scan budgets hold in every mode. ``scan_en`` is held low in the run and load modes and is timed with its budget in the shift
mode, at the 10 ns shift clock. Scan bits 10q+9..10q belong to ``u_quadrant0`` to ``u_quadrant3`` (q = 0 to 3), bits 49..40 to
``u_global``, and bits 57..50 to the top's own chains (50 to 56 on ``clk_step``, 57 on ``clk_ctrl``).

Cluster map
===========

Each quadrant serves 8 clusters as its local clusters 0 to 7. The mirrored quadrants reverse the order of their
pins along the edge, so they serve their clusters in reverse local order and no wires cross at the edge. Bit b of
cluster c is bit b of the local cluster byte, that is, bit 8c+b of ``cluster_src`` and ``cluster_dst`` is bit
8k+b of the quadrant's ``cluster_src`` and ``cluster_dst``. In the schedule, 8k+b is both the quadrant source
index and the destination index of that bit.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 20 34

   * - Clusters c
     - Instance
     - Orientation
     - Local cluster k
     - Pins
   * - 0 to 7
     - ``u_quadrant0``
     - R0
     - c
     - north edge, clusters 0 to 7 west to east
   * - 8 to 15
     - ``u_quadrant1``
     - MY
     - 15 - c
     - north edge, clusters 8 to 15 west to east
   * - 16 to 23
     - ``u_quadrant2``
     - MX
     - c - 16
     - south edge, clusters 16 to 23 west to east
   * - 24 to 31
     - ``u_quadrant3``
     - R180
     - 31 - c
     - south edge, clusters 24 to 31 west to east

Quadrant q sends its up bits to ``u_global`` sources 32q to 32q+31. ``u_quadrant0`` and ``u_quadrant2`` receive
the broadcast from ``bcast_west``, and ``u_quadrant1`` and ``u_quadrant3`` from ``bcast_east``, which carry the
same 64 bits.

Step control
============

Step-cycles
-----------

A step-cycle is a ``clk_step`` cycle whose ending edge samples the source ports and updates the destination
ports. If ``step_run`` is high and ``load_mode`` low in cycle t, cycle t+6 is a step-cycle (K = 6), unless a
step reset reaches the exchange in between. No other cycle is a step-cycle. Outside step-cycles the
destination ports hold their values and the source ports are not sampled, so a halt is invisible in the data
apart from the time it takes.

The exchange is modelled by its ``IN``, ``OUT`` and ``RETIME`` registers, which all load together at the end of
each step-cycle and are 0 after a step reset. With the select byte ``sel[d]`` of destination d in the word
applied:

* each partition sets ``OUT[d]`` to ``IN[sel[d]]`` if ``sel[d]`` is below its source count (128 in a quadrant,
  160 in the global) and to 0 otherwise, and ``IN`` takes its source pins,
* ``RETIME`` takes each quadrant's ``up_out`` and the global's broadcast,
* the global's ``up_in[32q+31:32q]`` is the ``up_out`` ``RETIME`` of quadrant q, and each quadrant's ``bcast_in``
  is its broadcast ``RETIME``,
* ``cluster_dst`` and ``tile_dst`` show the ``OUT`` registers of their destinations through the cluster map.

Hence a bit presented on a source port in step-cycle n is on its destination port from the end of step-cycle
n+L-1, that is, during step-cycle n+L, and it stays there until step-cycle n+L ends.

.. list-table:: Latencies L in step-cycles
   :header-rows: 1
   :widths: 60 40

   * - Path
     - L
   * - cluster to cluster in the same quadrant
     - 2
   * - cluster to cluster through the global
     - 8
   * - tile to cluster
     - 5
   * - cluster to tile
     - 5
   * - tile to tile
     - 2

The j-th step-cycle after a step reset or an accepted restart (j = 1, 2, ...) applies word j-2 of the period
sequence 0, 1, ..., ``STEP_LAST``, 0, 1, and so on. The first (j = 1) is a null step in which every select is
8'hFF, so every destination computed in it is 0. ``step_index`` shows the word applied during each step-cycle
and 8'hFF during the null step. It changes only at the end of a step-cycle, at a step reset and on an accepted
restart, so during a halt it shows the word that the next step-cycle will apply.

.. list-table:: Example after a step reset, with step_run high in cycles 10 to 13 only
   :header-rows: 1
   :widths: 10 10 18 14 30 18

   * - Cycle
     - step_run
     - Step-cycle, word
     - step_index
     - Local ``cluster_dst`` during the cycle
     - STATUS running
   * - 9
     - 0
     -
     - FF
     - 0
     - 0
   * - 10 to 13
     - 1
     -
     - FF
     - 0
     - 0, then 1 from 11
   * - 14, 15
     - 0
     -
     - FF
     - 0
     - 1
   * - 16
     - 0
     - yes, null
     - FF
     - 0
     - 1
   * - 17
     - 0
     - yes, word 0
     - 0
     - 0 (from the null step)
     - 1
   * - 18
     - 0
     - yes, word 1
     - 1
     - word 0 applied to the sources of cycle 16
     - 1
   * - 19
     - 0
     - yes, word 2
     - 2
     - word 1 applied to the sources of cycle 17
     - 1
   * - 20 on
     - 0
     -
     - 3
     - word 2 applied to the sources of cycle 18
     - 0

The sources presented in cycle 19 are held in ``IN`` and are routed by word 3 in the next step-cycle.

Halting and restart
-------------------

The exchange is halted in cycle t when ``step_run`` was low, or ``load_mode`` high, in each of cycles t-6 to
t-1. STATUS bit 0 (running) is the inverse, seen through the ``clk_ctrl`` register read.

``step_restart`` is accepted in cycle t if ``step_run`` was low, or ``load_mode`` high, in each of cycles t-5
to t. Otherwise it is ignored and has no effect. An accepted restart sets the step counter to 0 for the next
step, and from cycle t+5 the selects of every partition and ``step_index`` are 8'hFF. The next step-cycle is
then the null step and the one after applies word 0. ``step_run`` may be high again from cycle t+1. A restart
leaves ``IN``, ``OUT`` and ``RETIME`` as they are, so bits already on their way move on in the following
step-cycles by the rule above. A restart is required after every stay in load mode.

After ``rst_step_n`` rises, ``step_run`` and ``step_restart`` are ignored while the synchronized reset is still
asserted. If r is the cycle at whose end the pin is first sampled high, they are ignored in cycles r and r+1,
may be ignored in cycle r+2 (depending on the first synchronizer flop), and are taken from cycle r+3 on.

STEP_LAST
---------

The sequencer steps through words 0 to the period end in use and wraps. The wrap compares greater-or-equal, so
if the count is already above the value in use, its current step is the last of the period. A write to
``STEP_LAST`` while the exchange is running takes effect at the next wrap, and while it is halted at once. A read
returns the value in use. The period is ``STEP_LAST`` + 1 steps.

Load mode
---------

``load_mode`` high forces ``step_run`` off from the same cycle. It is meant to change only while the exchange is
halted and no schedule write is pending. A schedule write is refused outside load mode, and the loader writes a
macro only while the exchange is halted. The sequence for a new schedule is: raise ``load_mode``, write
``LOAD_TARGET`` and ``LOAD_DATA0`` to ``LOAD_DATA3`` for each word, lower ``load_mode``, pulse
``step_restart`` and raise ``step_run``.

Resets
======

A step reset clears ``IN``, ``OUT`` and ``RETIME``, so every destination port drives 0. The step counter goes to
0 and the exchange is halted, the selects and ``step_index`` go to 8'hFF, and the load bus and the step side of
the loader are cleared. The macro contents and the AXI registers are kept, and the AXI4-Lite slave keeps
working. The destination ports are 0 at the latest after the fifth ``clk_step`` edge that follows the first
edge sampling ``rst_step_n`` low, and they stay 0 until the end of the second step-cycle after the reset.
STATUS bit 2 is 1 while the synchronized step reset is asserted.

A control reset returns the registers to their reset values and loses any AXI transfer in progress. From the
moment ``rst_ctrl_n`` falls, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` are low and no transfer is taken, so a response that was held for its ready is dropped. If r is
the ``clk_ctrl`` cycle at whose end ``rst_ctrl_n`` is first sampled high, the ready signals can rise from cycle
r+3, or r+4 if the first synchronizer flop resolves late. A request presented earlier waits and is accepted
then. The exchange keeps stepping with the period end in use.

``trace_out`` is affected by neither reset. It holds unknown values for the first two cycles after power-up.

Registers
=========

The registers are 32 bits wide at word-aligned byte offsets. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 16 46

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5842_0100
     - identification
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x0506_FF40
     - sizes of this build
   * - 0x008
     - ``STATUS``
     - RO
     -
     - live state of the exchange
   * - 0x00C
     - ``STEP_LAST``
     - RW
     - 0x0000_00FF
     - last step of the period
   * - 0x010
     - ``LOAD_TARGET``
     - RW
     - 0x0000_0000
     - target of the next schedule write
   * - 0x020
     - ``LOAD_DATA0``
     - RW
     - 0x0000_0000
     - schedule word bits 31:0
   * - 0x024
     - ``LOAD_DATA1``
     - RW
     - 0x0000_0000
     - schedule word bits 63:32
   * - 0x028
     - ``LOAD_DATA2``
     - RW
     - 0x0000_0000
     - schedule word bits 95:64
   * - 0x02C
     - ``LOAD_DATA3``
     - RW
     - 0x0000_0000
     - schedule word bits 127:96, and a write here is the schedule write

Offsets 0x014 to 0x01C and 0x030 to 0xFFC are unmapped.

.. list-table:: Fields
   :header-rows: 1
   :widths: 18 10 72

   * - Register
     - Bits
     - Field
   * - ``CONFIG``
     - 7:0
     - broadcast width, 64
   * -
     - 15:8
     - number of steps minus 1, 255
   * -
     - 23:16
     - macros per partition, 6
   * -
     - 31:24
     - partitions, 5
   * - ``STATUS``
     - 0
     - running, 1 unless the exchange is halted
   * -
     - 1
     - ``load_mode``
   * -
     - 2
     - the step domain is in reset
   * -
     - 3
     - a schedule write is pending, from its acceptance until its response is given
   * - ``STEP_LAST``
     - 7:0
     - last word of the period. A read returns the value in use, which can differ from the last value written
       (see below)
   * - ``LOAD_TARGET``
     - 7:0
     - step, the word address written
   * -
     - 10:8
     - macro, 0 to 5
   * -
     - 14:12
     - partition, 0 to 3 for ``u_quadrant0`` to ``u_quadrant3`` and 4 for ``u_global``
   * - ``LOAD_DATAr``
     - 31:0
     - schedule word bits 32r+31..32r, the select bytes of destinations 16m+4r to 16m+4r+3, lowest first

STATUS bits 0 and 2 are step-domain state read through ``clk_ctrl``, so a read that meets a change returns the
value before or after it.

AXI4-Lite behaviour
===================

The slave has no ``prot`` signals. A write is accepted only when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both
high. The slave then raises ``s_axi_awready`` and ``s_axi_wready`` together for one cycle, so the master may
present the address and the data in either order and hold one until the other comes. The write response is held
on ``s_axi_bvalid`` until ``s_axi_bready``. A read is accepted with ``s_axi_arready`` for one cycle, and its data
are held on ``s_axi_rvalid`` until ``s_axi_rready``. One write and one read can be in progress at once, each
independent of the other. No new write is accepted while ``s_axi_bvalid`` is high, and no new read while
``s_axi_rvalid`` is high. The number of cycles from valid to ready and from acceptance to response is not
fixed.

* Byte strobes are honoured on the RW registers. ``STEP_LAST`` changes only when ``wstrb[0]`` is set, and in
  ``LOAD_TARGET`` the step follows ``wstrb[0]`` and the macro and partition follow ``wstrb[1]``.
* A write to ``ID``, ``CONFIG`` or ``STATUS`` has no effect and responds OKAY.
* A write to an unmapped offset has no effect and responds SLVERR. A read of an unmapped offset returns 0 with
  SLVERR.
* Every other write and read responds OKAY, except the schedule write below.

Schedule write
--------------

A write to ``LOAD_DATA3`` updates that register as any RW write does, and then, whatever its strobes, writes
the word {``LOAD_DATA3``, ``LOAD_DATA2``, ``LOAD_DATA1``, ``LOAD_DATA0``} into the macro that ``LOAD_TARGET``
names, at its step, as soon as the exchange is halted. The write responds SLVERR at once, and no macro is
written, if ``load_mode`` is 0, if the partition is above 4 or the macro above 5, or if the step reset is
asserted. Otherwise the write is pending until the word is in the macro and then responds OKAY. A step reset
that asserts while it is pending ends it with SLVERR during the reset. While a schedule write is pending, STATUS
bit 3 is 1, no other write is accepted, and reads proceed.

In the wide-macro derivative logical macros 2p and 2p+1 are the low and high halves of physical macro p, and a
schedule write reads the physical word and writes it back whole. Only the word of the named logical macro
changes, and the other half keeps its contents, as if the two were separate macros. ``CONFIG`` still reads
0x0506_FF40 (6 macros per partition), and a schedule write to a macro above 5 is still refused with SLVERR. A
write refused at once reads and writes no macro, so neither half changes.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - AXI write and read of the same register accepted in the same cycle
     - The read returns the value before the write. For ``STEP_LAST`` this is the value in use before the write.
   * - ``STEP_LAST`` written while the exchange runs
     - The register takes the value and the sequencer adopts it at the next wrap. The current period ends at the
       old value. A read returns the old value until the wrap and the new one after it, and a read that meets the
       wrap may return either. Of several writes before a wrap, the last is adopted. A wrap that comes within two
       ``clk_step`` cycles of the write may still use the old value, in which case the next wrap adopts it.
   * - ``STEP_LAST`` written while halted
     - The value is in use from the next ``clk_step`` edge, and a read accepted in the next ``clk_ctrl`` cycle or
       later returns it. If the count is above it, the next step reads the current word and wraps.
   * - ``STEP_LAST`` written in the cycle in which the exchange stops or starts being halted
     - The value is in use either at once or from the next wrap. The order is free.
   * - ``STEP_LAST`` written or read during a step reset
     - The register keeps the written value. The value in use is 255 during the step reset, so a read returns
       255, and when the reset ends the register's value is in use again. If a control reset overlaps the step
       reset, counting the step reset until cycle r+3 of its release (Halting and restart), the value in use
       from the end of the step reset is the register's earlier value or 255.
   * - Control reset
     - The register returns to 255 and a write not yet adopted is dropped. A running exchange keeps its period
       end in use, and a read after the reset returns it. As soon as the exchange is halted and the control reset
       has ended, the register's value (255 unless rewritten) is in use. Until then the value in use is kept,
       also while halted. Software that wants to keep the period therefore writes it again after a control
       reset.
   * - ``step_restart`` while running (``step_run`` high in any of the last six cycles)
     - Ignored. This includes ``step_run`` and ``step_restart`` high in the same cycle.
   * - ``step_restart`` and a ``STEP_LAST`` adoption in the same cycle while halted
     - Both take effect, so the counter is 0 and the new value is in use.
   * - ``load_mode`` raised while running (forbidden)
     - ``step_run`` is ignored from that cycle, so the exchange halts at once. The step-cycles of the cycles
       before still happen, up to 6 cycles later, and no step is lost or repeated. A restart is required before
       running again. Without one, stepping continues from the count where it stopped, and its first step-cycle
       applies the word read before load mode, even if a schedule write has since changed that word.
   * - ``load_mode`` lowered while a schedule write is pending (forbidden)
     - The write is still made when the exchange is next halted and responds OKAY. If ``step_run`` rises before it
       is made, the selects applied in the step-cycles around the write are not specified. In the wide-macro
       derivative the load read and the write take the address from the load bus when a step read meets them,
       and both halves of the physical word are right. The written half takes its new contents, and the other
       half keeps its old contents. Only a step read in the same cycle as the load read or the write at the
       partition is affected. In the step-cycle that it feeds, the 32 destinations of that physical macro
       apply the bytes of the word at ``load_step`` with its old contents. Every other destination, and every
       other step-cycle, applies the word at its own ``step_addr`` as the macro holds it at the read.
   * - Schedule write outside load mode, or with an invalid target
     - SLVERR at once. No macro is written. ``LOAD_DATA3`` takes the written data.
   * - Schedule write accepted while the step reset is asserted
     - SLVERR at once. No macro is written.
   * - Step reset asserted while a schedule write is pending
     - SLVERR, given during the step reset. The addressed word holds either its old or its new contents. In the
       wide-macro derivative this is the word of the written logical macro, and the other half of the physical
       word always holds its old contents, never zeros or bits of the written half.
   * - Control reset asserted while a schedule write is pending
     - No response (the transfer is lost with the reset). If all four beats had reached the partition, the word is
       written, otherwise nothing is written, so the word holds either its old or its new contents. In the
       wide-macro derivative this is the word of the written logical macro, and the other half of the physical
       word always holds its old contents, never zeros or bits of the written half.
   * - Writes while a schedule write is pending
     - They wait, with ``s_axi_awready`` and ``s_axi_wready`` low, until the schedule write has responded and its
       response has been taken. ``LOAD_TARGET`` and ``LOAD_DATA0`` to ``LOAD_DATA3`` therefore cannot change
       under a pending write. Reads proceed.
   * - AXI access during a step reset
     - Served as usual, apart from the schedule write above. STATUS bit 2 reads 1.
   * - AXI access during a control reset
     - Not accepted, and no response given, from the moment ``rst_ctrl_n`` falls until the reset has ended. A
       response held for its ready when the pin falls is dropped.
   * - Load beat and macro read in the same cycle at a partition
     - Only when ``load_mode`` was lowered while a schedule write was pending (above), because the loader writes
       only while the exchange is halted and load mode otherwise holds it halted.

Partition ports
===============

Every partition input is registered right behind its pin, and every output comes straight from a register. The
step, load and reset inputs come from a register in the top placed beside the partition (stage B, or the reset
retiming stage), and the bus ports from the ``RETIME`` registers. ``rst_step_n`` is already synchronous at a
partition.

.. list-table:: xbar_quadrant
   :header-rows: 1
   :widths: 20 7 8 13 52

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``clk_step``
     - in
     - 1
     -
     - step clock
   * - ``rst_step_n``
     - in
     - 1
     - 600
     - synchronous step reset from the top
   * - ``cluster_src``
     - in
     - 64
     - 450
     - local cluster k on bits 8k+7..8k (sources 0 to 63)
   * - ``cluster_dst``
     - out
     - 64
     - 450
     - local cluster k on bits 8k+7..8k (destinations 0 to 63)
   * - ``bcast_in``
     - in
     - 64
     - 600
     - broadcast from the global through ``RETIME`` (sources 64 to 127)
   * - ``up_out``
     - out
     - 32
     - 600
     - up bits to the global (destinations 64 to 95)
   * - ``step_run``
     - in
     - 1
     - 600
     - run bit from stage B
   * - ``step_restart``
     - in
     - 1
     - 600
     - accepted restart from stage B
   * - ``step_addr``
     - in
     - 8
     - 600
     - word address to read, from stage B
   * - ``load_valid``
     - in
     - 1
     - 600
     - a load beat for this partition
   * - ``load_beat``
     - in
     - 2
     - 600
     - beat number, 0 to 3
   * - ``load_macro``
     - in
     - 3
     - 600
     - macro to write, 0 to 5, held by the top over the four beats of a word
   * - ``load_step``
     - in
     - 8
     - 600
     - word address to write, held by the top over the four beats of a word
   * - ``load_data``
     - in
     - 32
     - 600
     - word bits 32b+31..32b for beat b
   * - ``scan_en``
     - in
     - 1
     - 600
     - shift enable
   * - ``scan_in``
     - in
     - 10
     - 600
     - chain inputs
   * - ``scan_out``
     - out
     - 10
     - 600
     - chain outputs

.. list-table:: xbar_global
   :header-rows: 1
   :widths: 20 7 8 13 52

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``clk_step``
     - in
     - 1
     -
     - step clock
   * - ``rst_step_n``
     - in
     - 1
     - 600
     - synchronous step reset from the top
   * - ``up_in``
     - in
     - 128
     - 600
     - up bits of quadrant q on bits 32q+31..32q through ``RETIME`` (sources 0 to 127)
   * - ``tile_src``
     - in
     - 32
     - 600
     - tile network (sources 128 to 159)
   * - ``tile_dst``
     - out
     - 32
     - 600
     - tile network (destinations 64 to 95)
   * - ``bcast_west``
     - out
     - 64
     - 600
     - broadcast bits (destinations 0 to 63), copy for ``u_quadrant0`` and ``u_quadrant2``
   * - ``bcast_east``
     - out
     - 64
     - 600
     - the same bits from a second ``OUT`` copy, for ``u_quadrant1`` and ``u_quadrant3``
   * - ``step_run``, ``step_restart``, ``step_addr``
     - in
     - 1, 1, 8
     - 600
     - as in the quadrant
   * - ``load_valid``, ``load_beat``, ``load_macro``, ``load_step``, ``load_data``
     - in
     - 1, 2, 3, 8, 32
     - 600
     - as in the quadrant
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 10, 10
     - 600
     - as in the quadrant

In the RTL ``scan_out`` is tied to 0 and ``scan_in`` is unread, because the chains are stitched in layout.

Timing at a partition
---------------------

At a partition's own pins the step ports run 3 cycles ahead. If ``step_run`` is high in cycle t, the macros read
the word at the ``step_addr`` of cycle t at the end of cycle t+1, the shadow registers take it at the end of
t+2, and cycle t+3 is a step-cycle of the partition, at whose end the active selects take it. ``step_restart``
high in cycle t sets the active selects to 8'hFF at the end of cycle t+1. ``rst_step_n`` low in cycle
t clears the registers of the partition from the end of cycle t+1, including those behind clock gates, and
the macros then read word 0.

A schedule word arrives as four beats in four consecutive cycles, beat 0 first, with ``load_valid`` high. Beats
0 to 2 are staged at the end of the cycle after they arrive. Beat 3 in cycle t writes {beat 3 data, staged beats
2, 1, 0} into macro ``load_macro`` at word ``load_step`` at the end of cycle t+1. A ``load_macro`` above 5 writes
nothing. The partition does not check the beat order, and a beat 3 writes whatever the staging holds. If a load
write and a read by e0 meet at one macro in the same cycle, the write takes the address and the read returns the
old contents of the written word. The top never lets them meet. The macros are never written while ``scan_en``
is high.

In the wide-macro derivative the write is a read-modify-write of the physical word. Beat 1 in cycle t reads
the word at its ``load_step`` in physical macro ``load_macro``/2 at the end of cycle t+1 (the load read), and
the shadow registers of both halves of that macro take the read word at the end of cycle t+2. Beat 3 in cycle
t+2 then writes at the end of cycle t+3, with the new word in the target's half and the shadow registers' copy
in the other half. The other half is kept only if a beat 1 with the same ``load_step`` and the same physical
macro arrived exactly two cycles before beat 3, as the top always sends it. Beat 2 plays no part in it.
Otherwise the other half takes the shadow bytes of that half, which are not specified. Beat 0 of the next word
may follow beat 3 in the next cycle. Its load read then comes two edges after the write and returns the new
word, so the two halves of one physical word can be written one right after the other.

The load read and the write take the address from the load bus when a read by e0 meets them, and the read
then returns the word at the load address, with its old contents if it meets the write. The macros are still
never written while ``scan_en`` is high, but the kept half waits in the shadow registers, which are scan flops.
If ``scan_en`` is high in any cycle from the load read to the write, both halves of that physical word are
unspecified. A capture cycle after a shift can write any word of any macro, as in release 1.0, and here a whole
physical word, so the schedule must be loaded again after a scan test.

The register that opens the shadow gates for the load read (``keep_open``) has no reset, as the shadow
registers have none. With ``rst_step_n`` low in cycle t, a beat 1 that arrived in cycle t still makes its load
read, and the shadow registers of that macro take the read word at the end of cycle t+2, while the partition is
being cleared. At power-up ``keep_open`` is unknown until the end of cycle t+2. Neither reaches the selects, because
after a reset a step read reloads the shadow registers before the active selects copy them.
