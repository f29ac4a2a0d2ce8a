Closure of the wide-macro derivative
====================================

From the floorplans chosen in *Floorplan trials of the wide-macro derivative*, each level went to GDS and
through its whole sign-off (``signoff/LEVEL_wide.toml``). Four things needed work after the first runs: the
transition at the mouth of the global's pair channel, the partitions' port budgets against what the top
takes, the global's power goal, and the top's clock offset to its partitions. The flow figures below come
from the flow's own reports (``build/wide/LEVEL/STAGE/timing.rpt``), the others from sign-off's.

Transition at the global's pair channel
---------------------------------------

The first whole sign-off of the global failed the electrical check at SS on 13 pins over the 75 ps limit::

    FAIL  electrical   16 of 19 items passed
            fail slew/run/SS: 13 pins over; worst load_slew15079/A 0.08253 ns (at most 0.075)

All 13 lie at the mouth of the pair's channel (x 31 to 52 um, y 219 to 262 um), and the flow's final limit
report showed them too. The global route's repair had met the limits, but legalization and the second
global route detour these nets through the crowded mouth, and no repair came after that route. A second
transition repair on the second route's guides, followed by legalization and a third route, crowded the mouth
further (706 gcell edges over capacity against 358) and left 108 ps; it was taken back. The route stage now
repairs transition and missed hold on the extracted wires, legalizes only the new and resized cells and
routes only their nets again. One round fixed 18 nets and left a new buffer's own net at 81.9 ps; two rounds
leave no pin over the flow's 70 ps target, and the electrical check passed from then on.

Partition budgets against the top
---------------------------------

``make boundary-budgets VARIANT=wide`` compares the top's share of the period at each partition pin group with
the partition's budget. On release 1.0's budgets it failed four groups:

==================  =========  ===================  ========================
Group               Budget     Top's share, routes  Derivative's budget
                               1, 2, 3 (ps)         (ps)
==================  =========  ===================  ========================
cluster_src (in)    450        506.2, 474.2, 512.5  580
cluster_dst (out)   450        463.8, 469.1, 555.1  620
load_data (in)      600        route 3: 585.9       660 (every ``load_*`` pin)
scan_in (in)        600        584.4, 612.5, 617.4  680 (``scan_en`` too)
scan_out (out)      600        543.8, not read,     650
                               575.3
tile_src (in)       600        669.5, 684.3, 680.6  740, at least 40 early
tile_dst (out)      600        693.3, 707.8, 693.2  760
==================  =========  ===================  ========================

Routes 1 to 3 are the top's routes before the budgets were set; "not read" is a figure that the run's
log no longer holds. The top's share moves by up to 90 ps from route to
route, since at 1.0 GHz the top's own timing leaves room and nothing holds these segments short. Each budget
is the largest share seen with 50 to 75 ps in hand, and the partitions meet what is left. The tile inputs
also take 40 ps as their least input delay: the top brought them at least 69 ps after the global's mean
register clock at FF in every route, and with no input delay the global's hold repair put delay cells on
each bit's trunk, which fans out to three datapaths, so that hold on ``tile_src`` was +5.8 ps at FF in the
flow. With 40 ps it is +8.5 ps, and setup at SS went from +33.0 to +55.3 ps. On the final layouts every group
passes, the closest with 49.7 ps to spare (``tile_src`` at 690.3 ps).

Power of the global
-------------------

The global's whole run drew 27.25 mW on the workload, over its goal of 27.0 mW (``fail power_mw: 27.246 (at
most 27)``). Of that, 9.15 mW is the three macros and 8.43 mW the 8,576 repair buffers of the select and
broadcast trees, as many as release 1.0's global has. Power recovery at global route, on every path with more
than 40 ps of setup slack and before hold repair, took the same layout to 26.46 mW in a sign-off power run;
the whole run of the final layout has the figure in the README's table.

Clock offset of the top to its partitions
-----------------------------------------

The top's tree builder balances each partition's clock pin by the latest register of its view. Flat timing
gives the real arrivals: with every level's final netlist and sign-off's extraction, in the run mode, we took
the mean of the early and late clock arrival at every fourteenth register of each level (156 to 165 a level,
a one-off script on the flat design of ``make flat-timing``):

==========  ================  ==============  ==============  ==============  ==============  ==============
Corner      top's registers   u_quadrant0     u_quadrant1     u_quadrant2     u_quadrant3     u_global
==========  ================  ==============  ==============  ==============  ==============  ==============
SS          495.2 ps          484.6 (-10.6)   489.6 (-5.6)    488.3 (-6.9)    488.5 (-6.7)    488.9 (-6.3)
FF          313.0 ps          307.5 (-5.5)    304.6 (-8.4)    314.1 (+1.1)    316.3 (+3.3)    311.1 (-1.9)
==========  ================  ==============  ==============  ==============  ==============  ==============

The partitions' registers are clocked within 11 ps of the top's own at both corners, mostly a little before
them, where the 1.2 GHz grade's top clocked them 25 to 30 ps after its own at SS. So the offset costs the
inputs into the partitions no hold delay here. The flow's own figures, which add each view's latest register
to the arrival at the partition's pin, read the partitions 12 to 27 ps late at SS; a view's latest register
overstates the mean of the registers that the flat design times.

Before the flat figures were at hand we also tried moving each partition pin up its branch to the tree net
whose arrival, on the flow's figures, would put the partition's latest register nearest the top's latest (a
one-off script after the tree was built). No partition moved: on every branch the next net up arrives earlier
than the pin by more than twice the offset that the flow reads, so each move would have overshot.

The top's hold buffers take 9.22% of its logic cell area (2,521 cells), under the 10% limit. Most of them
are on ``trace_in`` into the top's own trace registers and on ``cluster_src``, whose least input delay of 0
counts from the mean clock arrival at the top's registers, about 313 ps into the tree at FF; release 1.0's
top had 8.2% and the grade's 8.9%.

Not done
--------

- The partition budgets hold three routes of the top; a route that takes more than the 50 ps in hand would
  fail the budget check again.
