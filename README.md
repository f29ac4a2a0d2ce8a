# Daet-XBAR

Daet-XBAR is the scheduled net-exchange crossbar of an emulator compute chip, built on ASAP7 for 1.0 GHz.
Every step, each of its destination bits takes one source bit, as a compiled schedule in 30 on-chip
schedule memories says, so that the 32 emulation clusters and the tile network exchange their bits at a
fixed latency with one step completed every cycle. The design has three levels: a quadrant partition
(`xbar_quadrant`, eight clusters, six 256x128 schedule macros), hardened once and placed four times, a
global partition (`xbar_global`, six macros), and the top (`xbar_top`) with the step sequencer, the
AXI4-Lite registers and schedule loader, the retiming of the global buses and the trace pipeline.

![The routed top: four mirrored quadrants at the corners, the global in the middle column](runs/xbar_top_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst), and the design review is [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Both revisions are signed off. One `make signoff` run from a clean checkout of commit af1a920 built every
level to GDS, ran the B0 ECO, and ended in SIGNOFF PASS for all six sign-off configurations (`xbar_quadrant`,
`xbar_global` and `xbar_top`, and their `_b0` twins), with flat timing of both revisions and every check of
the project's own passing (runs/signoff_af1a920.rst). `signoff/pending` is empty. A0 is built to B0's hold
and transition targets with a margin, so the B0 ECO changed one cell in each partition and none at the top
(runs/b0_eco.rst). Figures that involve the schedule macro rest on its typical-only timing view and are
estimates. All figures below come from that run unless the source says otherwise.

| Target | Limit | A0 | B0 | Source |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty (55 ps between the clocks) | slack >= 0 | quadrant +190.6 ps, global +141.1 ps, top +40.8 ps; flat +41.9 ps | the same; flat +41.9 ps | runs/signoff_af1a920.rst |
| Hold at FF | slack >= 0 at 6 ps (A0), 10 ps (B0), 25 ps more between the clocks | +10.6, +10.5, +10.9 ps; flat +10.5 ps | +6.8, +6.5, +6.9 ps; flat +6.5 ps | same |
| Data transition | 100 ps (A0), 75 ps (B0) | worst 60.3, 70.8, 57.2 ps | worst 60.3, 62.6, 57.2 ps | same |
| Clock transition, skew | 60 ps; port registers within 50 ps | slew 32.6 / 35.4 / 33.0 ps; port skew 7.3 / 9.4 / 10.6 ps | the same | same |
| Control clock 500 MHz, synchronous, pins within 25 ps of the step clock | slack >= 0 | in the top's figures above | the same | doc/interface.rst, runs/signoff_af1a920.rst |
| Steps per cycle, sustained | >= 1.0 | 1.0 (`+test=workload`) | the same RTL | bench in every sign-off run |
| Latency local, quadrant to quadrant, trace | <= 3, <= 9, exactly 2 | 2, 8, 2, checked bit by bit in every run | the same RTL | bench |
| Port budgets (clusters 400, tile 500, trace 550, AXI 900 ps) | in every mode | met in every mode at each level and flat | the same | constraints/, runs/signoff_af1a920.rst |
| Static IR drop | 1% a level | 0.53%, 0.90%, 0.54% | the same | same |
| DRC, router violations | none | 0 and 0 at every level | the same | same |
| SLVT share | <= 32% per level | 2.2%, 3.7%, 7.8% (placed) | the same | `make count-vt` in the same run |
| Starting utilization | quadrant 46%, global 44% | 46.0%, 44.0% (50.1% and 49.0% routed) | the same | runs/placement.rst, runs/signoff_af1a920.rst |
| Channels between partitions | <= 12 um | 7.72 to 9.72 um | the same | doc/plan.rst (Floorplan) |
| Die aspect | 1.2:1, wider east-west | 403.056 x 335.880 um, 1.200:1 | the same | doc/plan.rst (Floorplan) |
| Routing layers | partitions M1-M6, top M1-M7 | held by every level's sign-off routing check | the same | runs/signoff_af1a920.rst |
| Cells | 19,000 / 23,000 / 9,000 planned | 21,507 / 26,889 / 15,004 placed (taps included) | 21,508 / 26,889 / 15,004 | same |
| B0 change budget | < 4% of cells per level | - | 1 / 1 / 0 cells changed | `make b0-check`, runs/b0_eco.rst |
| Hold cells | < 10% of the logic cell area | 2.3%, 3.6%, 9.0% | the same | `make b0-check` |
| Power (workload, TT) | recorded | 33.9 / 34.5 mW, top 182.4 mW with the partitions | the same | runs/signoff_af1a920.rst |
| Mutants, coverage | sign-off bars, 90% | partitions 96.7% (95% control), top 100%; lines 100%, branches 100% / 100% / 99.2% | the same RTL and bench | same |

## RTL freeze

The RTL is frozen at commit 5a67d82, its last change, on which every level has been taken to GDS and
through its sign-off runs. From here an RTL change needs a reason from a report, a review or a failing
test, and coverage (90% of lines and branches) is part of the landing checks.

## Building

The project needs the team's synthesis, layout, simulation and equivalence tools (see
[tools/README.rst](tools/README.rst), which lists versions and the tool behind each step), OpenROAD,
Verilator, KLayout, the ASAP7 kit of the open flow (`$FLOW_HOME/platforms/asap7`), and the `signoff`
command, which is the project's sign-off. Everything under `build/` is made from committed files.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan and placement of every level (the default) |
| `make final views` | the partitions' clock trees, routing, GDS and views for the top |
| `make early` | the early sign-off of every level on its placed DEF |
| `make check-floorplan` | the floorplan and scan targets of every placed level |
| `make verify` | scan shift through every chain and the four-state runs |
| `make b0`, `make b0-check` | the B0 ECO on every level's routed A0 layout, and its change budget |
| `make signoff` | every level to GDS, each level's whole sign-off, the B0 ECO and its sign-off, flat timing of both revisions and the project's own checks |
| `make handoff` | the hand-off files of each level (GDS, LEF, Liberty, netlist, SPEF, SDC), `REVISION=B0` for B0's; see [doc/integration.rst](doc/integration.rst) |
| `make ci` | the landing checks; this is the test command that CI runs |

## Open

- `scan_en` is timed at the run clock in the flow constraints, which the partition views carry to the top.
  Every sign-off mode holds it constant.
- The top's B0 layout is A0's, which the sign-off `frozen` check refuses as a start; the top's B0
  configuration therefore holds A0's routed netlist, and the budget check shows the two DEFs to be one file.
- Two mutants survive in each partition, and both are equivalent for resets of the specified length
  (runs/signoff_af1a920.rst).
- One branch of rtl/schedule_loader.sv (line 105) cannot be reached, so the top's branch coverage is 99.2%.
