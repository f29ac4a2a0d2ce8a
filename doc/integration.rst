==============================
Daet-XBAR integration notes
==============================

The exchange is delivered as one hard block, ``xbar_top``, that holds four copies of the quadrant partition and
the global partition. The chip places it as a macro of 403.056 x 335.880 um and connects its clocks, resets,
supplies and ports as described here. The port list, the registers and the behaviour at the ports are in
*Daet-XBAR interface*, and the derivations in *Daet-XBAR specification*.

Hand-off files
==============

``make handoff`` collects the files of a revision under ``build/handoff/REVISION/LEVEL``, with ``REVISION`` A0
by default. The top's files are the ones that the chip needs. The partitions' files are there for a flat
analysis of the whole exchange.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, the partitions merged into the top
   * - ``LEVEL.lef``
     - abstract with pins, obstructions on every layer used and the M7 (top) or M6 (partition) supply pins
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS, TT and FF, each written in a session of its own with one corner loaded
   * - ``LEVEL.v``
     - routed netlist, with the scan chains as stitched
   * - ``LEVEL.spef``
     - parasitics of the routed layout
   * - ``constraints/``
     - the constraints by mode (``run.sdc``, ``load.sdc``, ``shift.sdc``) and the files that they read

Clocks
======

``clk_step`` (1.0 ns) enters on the north edge over the middle column, and ``clk_ctrl`` (2.0 ns) on the east edge.
The chip divides ``clk_ctrl`` from ``clk_step`` and must deliver every rising edge of ``clk_ctrl`` within 25 ps
of a rising edge of ``clk_step`` at the pins, either way. The crossings between the two clocks are one-cycle
paths inside the top with no synchronizer, and they are closed for that skew, which the constraints add to the
uncertainty between the two clocks. These paths do not appear in the timing model, so the chip's timing of
the block cannot check them, and a larger skew at the pins is not allowed. In shift mode both clocks run at
10 ns.

The insertion delay from each clock pin to the registers is given by the timing model's arcs. The port budgets
count from the mean clock arrival at the block's port registers, so the chip's clock tree should balance the
block's clock pins against its own registers with that insertion delay.

Resets and modes
================

``rst_step_n`` and ``rst_ctrl_n`` are asynchronous inputs that the block synchronizes to its own clocks. They
must stay low for at least 8 ``clk_step`` cycles and 4 ``clk_ctrl`` cycles. From the moment ``rst_ctrl_n``
falls until its synchronized release, the AXI4-Lite slave raises no ready and no response valid and takes no
transfer. ``load_mode`` selects the load mode and ``scan_en`` the shift mode.
Both are static in the functional modes: ``scan_en`` is held low outside scan tests, and ``load_mode`` changes
only while the exchange is halted, as the interface specification describes. In scan tests ``scan_en`` may
change between shift and capture at the 10 ns shift clock, with the port budget of the interface
specification; the block's shift mode times it so, and the timing views carry its setup and hold arcs. The trace bus passes through the
block with a latency of exactly 2 ``clk_step`` cycles in the run and load modes and through both resets. In the
shift mode its two stages are on the top's chains 50 to 56.

Port budgets
============

Every budget is the time used outside the block, counted from the mean clock arrival at the block's port
registers, and the minimum delay is 0. The external driver assumed on every input is ``BUFx2_ASAP7_75t_L`` and
the external load on every output is 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - Budget in and out (ps)
   * - ``cluster_*``
     - ``clk_step``
     - 400
   * - ``tile_*``
     - ``clk_step``
     - 500
   * - ``trace_*``
     - ``clk_step``
     - 550
   * - ``s_axi_*``
     - ``clk_ctrl``
     - 900

The step control ports, the resets and the scan ports have the budgets given in the interface specification.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V. Its supply pins are the M7 straps that run over the
whole block, and the chip's M8 grid connects to them along their length. The static IR drop inside the block, with
a source on every M7 strap, is the top's drop and a partition's together, at most 2% of the supply by the
specification's 1% a level. It is 0.61% + 0.93% = 1.54% in release 1.0, 0.82% + 0.60% = 1.42% in the 1.2 GHz grade
and 0.56% + 0.63% = 1.19% in the derivative. The drop of the chip's own grid adds to it. The block routes on M1 to
M7, so the chip routes over it on M8 and above only.

Revisions
=========

A0 and B0 have the same outline, pins, macros and clock trees, so the chip's floorplan and clock tree serve
both. B0 raises the hold uncertainty to 10 ps and lowers the data transition limit to 75 ps, and changes only
cells inside the block. The chip takes the timing models of the revision that it builds.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - A0
     - B0
   * - Hand-off
     - ``make handoff``, in ``build/handoff/A0``
     - ``make handoff REVISION=B0``, in ``build/handoff/B0``
   * - Layout and netlist
     - the routed A0 layout
     - the A0 layout after the B0 ECO, the same outline, pins, macros and trees
   * - Timing models
     - ``xbar_top_CORNER.lib`` from the A0 layout, with the partitions' A0 models
     - the same from the B0 layout, with the partitions' B0 models
   * - Constraints
     - ``run.sdc``, ``load.sdc`` and ``shift.sdc``
     - the same, each followed by ``b0/limits.sdc`` (10 ps hold uncertainty, 35 ps between the clocks,
       75 ps data transition)
   * - Hold uncertainty the block is closed for
     - 6 ps, 31 ps between the clocks
     - 10 ps, 35 ps between the clocks

The figures that each revision was signed off with are in the README's table of targets, and the run that
made them in ``runs/``. In both revisions the models carry the setup and hold arcs of ``scan_en`` against
``clk_step``; the chip times them in its own shift mode at the 10 ns shift clock, as the block's shift mode
does.

Speed grades
============

The exchange comes in two grades of the same block: release 1.0's, with ``clk_step`` at 1.0 GHz, and the
1.2 GHz grade, with ``clk_step`` at 833 ps and ``clk_ctrl`` at 1666 ps. Both have the same function, ports,
latencies in step-cycles, outline, pin positions, layers and supply pins, so the chip's floorplan, its
compiled schedules and its connection to the block serve either one. What differs is the layout inside the
block and the timing the chip must give it.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - 1.0 GHz (release 1.0, A0 and B0)
     - 1.2 GHz grade
   * - Hand-off
     - ``make handoff`` (``REVISION=B0`` for B0), in ``build/handoff/REVISION``
     - ``make handoff GRADE=1200``, in ``build/g1200/handoff``
   * - Clocks
     - ``clk_step`` 1000 ps, ``clk_ctrl`` 2000 ps
     - ``clk_step`` 833 ps, ``clk_ctrl`` 1666 ps; shift at 10 ns in both
   * - Port budgets in and out
     - clusters 400, tile 500, trace 550, AXI4-Lite 900 ps
     - the same shares of the period: clusters and step control 333.2, tile 416.5, trace 458.15, AXI4-Lite
       749.7, scan 249.9 ps
   * - Resets
     - ``rst_step_n`` 8 ``clk_step`` cycles, ``rst_ctrl_n`` 4 ``clk_ctrl`` cycles
     - the same counts of cycles
   * - Hold uncertainty, data transition
     - A0 6 ps and 100 ps, B0 10 ps and 75 ps
     - 10 ps and 75 ps
   * - Clock pin skew between the two clocks
     - within 25 ps
     - within 25 ps
   * - Constraints
     - ``run.sdc``, ``load.sdc``, ``shift.sdc`` (B0 adds ``b0/limits.sdc``)
     - ``g1200/run.sdc``, ``g1200/load.sdc``, ``g1200/shift.sdc``, which read ``clocks.sdc`` and
       ``drivers.sdc`` from the folder above them
   * - Static IR drop inside the block, the top's and a partition's together
     - 1.54%, at most 2%, with a source on every M7 strap
     - 1.42%, at the grade's power

The two grades are two separate layouts: a chip takes the GDS, abstract, models and netlist of the grade that
it builds, never a mix. The insertion delay of the 1.2 GHz grade's models differs from release 1.0's, so the
chip's clock tree must be balanced against the models of the grade it uses.

Wide-macro derivative
=====================

Release 1.2 is the wide-macro derivative: the same exchange with each partition's schedule in three
``fakeram7_256x256`` macros instead of six ``fakeram_256x128``. It drops into release 1.0's place. The outline,
pin sides and positions, layers, supply pins, clocks, function, register map, programming sequence and
latencies are release 1.0's, so the chip's floorplan, clock and power connections, compiled schedules and
loader software serve it unchanged. ``CONFIG`` still reads six macros per partition, and the same
``LOAD_TARGET`` values reach the same destinations.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.0 (A0, B0)
     - Release 1.2, wide-macro derivative
   * - Hand-off
     - ``make handoff`` (``REVISION=B0`` for B0), in ``build/handoff/REVISION``
     - ``make handoff VARIANT=wide``, in ``build/wide/handoff``
   * - Clocks, port budgets at the block's pins, resets
     - ``clk_step`` 1000 ps, ``clk_ctrl`` 2000 ps, the budgets above
     - the same
   * - Hold uncertainty, data transition
     - A0 6 ps and 100 ps, B0 10 ps and 75 ps
     - 10 ps and 75 ps, from the first layout (one revision)
   * - Constraints
     - ``run.sdc``, ``load.sdc``, ``shift.sdc`` (B0 adds ``b0/limits.sdc``)
     - ``wide/run.sdc``, ``wide/load.sdc``, ``wide/shift.sdc``, which read release 1.0's files from the folder
       above them and end with ``wide/limits.sdc``
   * - Scan
     - 58 chains at the top's ports, 10 for each partition and 8 for the top, as the interface specification
       gives them
     - the same ports and chains, with other lengths: a quadrant's chains hold 2,177 flops and the global's
       2,337, so test patterns must be generated again from the derivative's netlist
   * - Power
     - 181.1 mW on the workload (TT)
     - lower, as the README's table of targets gives it; an estimate, since the macro's model charges the same
       energy per access at either width

The chip must take the derivative's GDS, abstract, timing models and netlist together, never mixed with
release 1.0's. The derivative's partitions have other clock trees inside, so the insertion delay of its top
model differs from release 1.0's, and the chip's clock tree must be balanced against the derivative's models.
As in release 1.0, a scan test leaves the schedule memories unspecified, and the schedule must be loaded again
before the exchange runs.
