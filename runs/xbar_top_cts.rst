Top clock trees
===============

The top's clock trees are built on the placed top (``make top-cts``) against the partitions' final
views. Each partition's ``clk_step`` pin is a sink whose insertion delay the tree builder takes from
the ``max_clock_tree_path`` arc of the partition's timing view, so the top's registers come out level
with the partitions' own registers rather than with their pins. Both corners are loaded, and the
constraints are read again once the tree is built, so that the port budgets count from the mean
arrival at the top's registers.

The step tree is deep: its registers lie along all four die edges and in the channels, and the
partition pins must be reached about 215 ps (quadrant) and 250 ps (global) ahead of them. The
control tree has only 197 registers in the east mouth.

Control clock against the step clock
------------------------------------

The first tree left the two clocks far apart at the slow corner::

    [INFO CTS-0901]  Latency 271.5 - 530.6 ps, skew 259.1 ps, largest slew at a register 49.5 ps   (clk_step)
    [INFO CTS-0901]  Latency 103.8 - 105.0 ps, skew 1.1 ps, largest slew at a register 32.8 ps     (clk_ctrl)

    clock_clk_step_all_slow 1315 registers, mean 516.7, from 510.8 to 521.0 ps
    clock_clk_ctrl_all_slow 197 registers, mean 101.1, from 100.7 to 101.8 ps

The two clocks have aligned rising edges at our pins, and the loader and the register file cross
between them in both directions, so 415 ps of skew fell on every crossing. Setup missed by 191.5 ps
(``load_mode`` into the loader's control-side state) and hold by 374.8 ps (register file to the
loader's step-side words). Hold repair stopped at its buffer limit with 3,070 buffers and still
missed by 66 ps, and setup repair got only to -128.3 ps.

The flow now puts a chain of ``BUFx4`` cells at the control tree's root, beside the ``clk_ctrl``
pin, one at a time until the mean arrival of the control registers meets that of the step registers
at the slow corner (``align_clock_root`` in ``flow/xbar_top/backend.tcl``). The chain is kept from
repair. Since it is built from the same kind of cells as the step tree, it tracks it at the fast
corner too::

    clock: 17 buffers at the root of clk_ctrl, registers at 522.0 ps against 527.8 ps on clk_step (slow)

==============================  ==============  ==============
After repair at both corners    not aligned     aligned
==============================  ==============  ==============
setup WNS slow                  -128.3 ps       +62.1 ps
hold WNS slow / fast            -66.2 ps / --   +20.4 / +6.1 ps
hold buffers                    3,070 (limit)   2,000
clk_ctrl mean, slow / fast      101 / 60 ps     521 / 306 ps
clk_step mean, slow / fast      517 / 323 ps    528 / 310 ps
==============================  ==============  ==============

The aligned column is from the final floorplan (see ``xbar_top_channels.rst``); the first aligned
run, on the narrower channels, gave +61.8 ps and +6.7 ps. On the partitions' later views, which the
signed-off layout uses, the chain came to 16 buffers (493.2 ps against 484.9 ps), and the tree
repair left +46.5 ps of setup and +18.1 / +6.3 ps of hold with 1,651 hold buffers.

Two settings of the tree builder were tried first and changed nothing: ``-latency_for_inputs
trees`` (the control tree did not wait for the step tree) and a longer ``-distance_between_buffers``
(16 levels in place of 13, the same latencies).

Hold buffers
------------

About 1,650 to 2,000 hold buffers go in at this stage and 800 more at global route, where the 5 ps
hold margin is kept on global-route wires. About half of them (1,400 of 2,800 in the first final
layout) sit in the north strip on the ``trace_in`` inputs. An input's budget counts from a reference register, and the
5% derates then apply to the whole 500 ps of latency on both sides with no common path: about
50 ps at the slow corner, against a path of a few um from the port buffer to the first trace stage.
A shorter step tree would cut this, but the tree has to reach the partition pins a quadrant's
insertion delay ahead of the top's registers, and the top's registers alone already gave a tree of
400 to 550 ps (``-no_insertion_delay``). Slower hold cells (the kit's ``HB*xp67``) would take fewer
cells, but the platform bars every ``xp`` cell and this was not tried.

Not checked here
----------------

The figures are on placement-estimated wires. ``report_clock_skew`` counts a partition's clock pin
without its insertion delay, so its ``clk_step`` skew (315 ps) is not the skew between registers;
``timing.rpt`` gives each partition's pin arrival and its latest register from the view instead.
