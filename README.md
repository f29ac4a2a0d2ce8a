# Daet-XBAR

Daet-XBAR is the scheduled net-exchange crossbar of an emulator compute chip, built on ASAP7 in two speed
grades and a lower-power derivative: release 1.0 at 1.0 GHz, the 1.2 GHz grade of release 1.1, the same block
with its step clock at 833 ps, and the wide-macro derivative of release 1.2, release 1.0's exchange with each
partition's schedule in three 256-bit macros instead of six 128-bit ones. Every step, each of its destination bits takes one source bit, as a compiled schedule in 30 on-chip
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

Release 1.3 repairs the control reset at the AXI4-Lite ports in every build: release 1.0 (A0 and B0), the
1.2 GHz grade and the wide-macro derivative. The slave now holds its readies and response valids low and
takes no transfer from the moment `rst_ctrl_n` falls, through a second, asynchronously asserted copy of the
control reset (`rtl/reset_sync.sv`). The top's run
mode now also times `load_mode` at `clk_step` with its budget in release 1.0 and the derivative. Only the
top changes: its RTL, its run mode and its layout, which every build lays out again. The partitions'
layouts and views are those of the earlier releases. The repair is covered by the directed tests of
`tb/control_reset_tb.sv` (`make control-reset`), which fail on the earlier slave. Release 1.3 is signed off
in every build: `make signoff`, `make signoff GRADE=1200` and `make signoff VARIANT=wide`, each from a clean
checkout of the release commit 2605333 with an empty build folder, passed 22 of 22, 16 of 16 and 17 of 17
steps, with SIGNOFF PASS for all twelve configurations (runs/release_1_3.rst). Every figure of the table
below comes from those runs unless its source says otherwise, and figures that involve the schedule macro rest
on its typical-only timing view and are estimates.

Release 1.2 adds the wide-macro derivative: the same function, ports, register map, programming sequence,
latencies, outlines, pin sides and positions, layers and clocks as release 1.0, with each partition's schedule
in three `fakeram7_256x256` macros. It is built with `VARIANT=wide` into `build/wide/` from its own RTL files
(`rtl/wide/`, listed in `designs/LEVEL_wide.json`), `constraints/LEVEL/wide/`, `flow/LEVEL/wide.tcl` and the
sign-off configurations `signoff/LEVEL_wide.toml`, which include the derivative's locked limits. Like the grade
it is built to the revised fast-corner guidance (10 ps of hold uncertainty, 75 ps of data transition) from its
first layout and has one revision. Its floorplans were chosen from trials through placement and global route
(runs/wide/floorplan.rst), and its closure is in runs/wide/closure.rst. Release 1.2 is signed off: one
`make signoff VARIANT=wide` from a clean checkout of the release commit 2d6299c, with an empty build folder,
ended in SIGNOFF PASS for `xbar_quadrant_wide`, `xbar_global_wide` and `xbar_top_wide`, with the derivative's
flat timing, `scan_en` report, project checks and hand-off (runs/wide/release_1_2.rst). Its power figures
rest on the macro's typical-only model, which charges the same energy per access at either width, and are estimates.

Release 1.1 adds the 1.2 GHz grade: the same RTL, function, ports, latencies in step-cycles, outlines, pin
sides and layers, with `clk_step` at 833 ps and `clk_ctrl` at 1666 ps, built with `GRADE=1200` into its own
build folder from `constraints/LEVEL/g1200/`, `flow/LEVEL/g1200.tcl` and the sign-off configurations
`signoff/LEVEL_1200.toml`, which include the grade's locked limits. It is built to the revised fast-corner
guidance (10 ps of hold uncertainty, 75 ps of data transition) from its first layout and has one revision.
Its partition budgets are derived from the top's measured arrivals (doc/plan.rst, The 1.2 GHz grade), and the
runs that closed it are in runs/g1200_closure.rst. The grade is signed off: one `make signoff GRADE=1200`
from a clean checkout of the release commit e32c7e4, with an empty build folder, ended in SIGNOFF PASS for
`xbar_quadrant_1200`, `xbar_global_1200` and `xbar_top_1200`, with the grade's flat timing, `scan_en` report,
project checks and hand-off (runs/release_1_1.rst).

Release 1.0. Both revisions are signed off. One `make signoff` run from a clean checkout of the release
commit b7a8618, with an empty build folder, built every level to GDS, ran the B0 ECO, and ended in SIGNOFF
PASS for all six sign-off configurations (`xbar_quadrant`, `xbar_global` and `xbar_top`, and their `_b0`
twins), with flat timing and the `scan_en` report of both revisions, the macro power check, every check of
the project's own, and the hand-off files of both revisions (runs/release_1_0.rst). Release 1.1's commit
e32c7e4 repeats that run: its own `make signoff` from a clean checkout, with an empty build folder, passed all
22 steps with the same six verdicts, every A0 and B0 DEF equal to b7a8618's byte for byte, and every figure of
the six reports the same (runs/release_1_1.rst). `tb/pending` is empty.

Closed for release 1.0: the outline goals on `die_area_um2` in the locked limits, met at every level of both
revisions; `scan_en` timed at the 10 ns shift clock in sign-off's shift mode and in every layout stage, with
its worst paths and transition recorded before and after (runs/scan_enable.rst); each macro's power read
from the runs and confirmed against 2.0 mW (runs/macro_power.csv); the clock tree buffers that drove
nothing, removed in the flow; and review rows R11 and R14 covered by the runs, with R21 and R22 added.

| Target | Limit | A0 | B0 | 1.2 GHz grade | Wide-macro derivative | Source (1.0 GHz) |
|---|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty (55 ps between the clocks) | slack >= 0 | quadrant +156.0 ps, global +124.9 ps, top +55.8 ps; flat +57.8 ps | +146.4, +124.9, +55.8 ps; flat +57.8 ps | quadrant +46.0 ps, global +29.2 ps, top +46.8 ps; flat +44.4 ps (833 ps) | quadrant +131.5 ps, global +63.8 ps, top +97.1 ps; flat +98.3 ps | runs/release_1_3.rst |
| Hold at FF | slack >= 0 at 6 ps (A0), 10 ps (B0), 25 ps more between the clocks | +9.5, +8.2, +10.3 ps; flat +8.2 ps | +7.3, +6.3, +6.3 ps; flat +5.9 ps | +7.3, +6.3, +3.8 ps at 10 ps; flat +2.5 ps | +7.1, +8.4, +9.3 ps at 10 ps; flat +7.9 ps | same |
| Shift mode, `scan_en` free at 10 ns | slack >= 0 | setup +8321.3 / +8647.9 / +845.1 ps; worst `scan_en` setup +8320.8 / +8648.0 / +7472.9 ps (top flat), hold +21.1 / +40.2 / +31.7 ps; its tree's transition 49.3 / 49.5 / 49.5 ps | setup +8321.3 / +8647.9 / +845.1 ps; worst `scan_en` setup the same as A0's, hold +17.1 / +36.2 / +27.7 ps; transition 49.3 / 49.5 / 49.5 ps | setup +8894.9 / +8823.9 / +674.9 ps; worst `scan_en` setup +8894.3 / +8824.0 / +8410.0 (top flat) ps, hold +15.5 / +47.6 / +33.3 ps; transition 47.5 / 49.5 / 49.5 ps | setup +8534.3 / +8590.7 / +850.4 ps; worst `scan_en` setup +8535.2 / +8591.1 / +7777.1 (top flat) ps, hold +42.7 / +51.6 / +40.5 ps; transition 39.1 / 42.3 / 43.8 ps | runs/scan_enable.rst |
| Data transition | 100 ps (A0), 75 ps (B0) | worst 58.8, 59.5, 58.8 ps | worst 58.8, 59.5, 58.8 ps | limit 75 ps; worst 53.4, 56.8, 52.7 ps | limit 75 ps; worst 51.8, 66.9, 54.9 ps | runs/release_1_3.rst |
| Clock transition, skew | 60 ps; port registers within 50 ps | slew 33.1 / 31.1 / 31.8 ps; port skew 31.9 / 11.8 / 13.9 ps | the same | slew 32.4 / 33.3 / 35.1 ps; port skew 12.1 / 16.3 / 23.1 ps | slew 31.9 / 33.0 / 33.1 ps; port skew 13.2 / 15.6 / 16.5 ps | same |
| Control clock 500 MHz, synchronous, pins within 25 ps of the step clock | slack >= 0 | in the top's figures above | the same | 600 MHz (1666 ps): in the top's figures above | in the top's figures above | doc/interface.rst, runs/release_1_0.rst |
| Steps per cycle, sustained | >= 1.0 | 1.0 (`+test=workload`) | the same RTL | 1.0, the same RTL | 1.0, the same bench | bench in every sign-off run |
| Latency local, quadrant to quadrant, trace | <= 3, <= 9, exactly 2 | 2, 8, 2, checked bit by bit in every run | the same RTL | the same RTL and locked bench | the same locked bench, on the derivative's RTL | bench |
| Port budgets (clusters 400, tile 500, trace 550, AXI 900 ps) | in every mode | met in every mode at each level and flat | the same | 40 / 50 / 55% of 833 ps, 45% of 1666 ps: met in every mode at each level and flat; partition budgets within the top's shares (`make boundary-budgets`) | met in every mode at each level and flat; partition budgets from the derivative's top, within its shares (`make boundary-budgets`) | constraints/, runs/release_1_0.rst |
| Static IR drop | 1% a level | 0.50%, 0.93%, 0.61% | the same | 0.60%, 0.37%, 0.82% at 833 ps | 0.63%, 0.28%, 0.56% | same |
| DRC, router violations | none | 0 and 0 at every level | the same | 0 and 0 at every level | 0 and 0 at every level | same |
| Die area (goal at RTL freeze) | 23,800 / 25,800 / 135,400 um2 | 23,792.5 / 25,790.9 / 135,378.4 um2 | the same outlines | the same outlines | the same outlines | same |
| SLVT share | <= 32% per level | 2.2%, 2.7%, 0.1% (placed) | the same | 4.7%, 0.3%, 0.3% (placed) | 0.4%, 0.8%, 0.1% (placed) | `make count-vt` in the same run |
| Starting utilization | quadrant 46%, global 44% | 46.0%, 44.0% (50.1% and 48.7% routed) | the same | 46.0%, 44.0% (49.8% and 49.2% routed) | 46.2%, 44.1% (50.5% and 48.7% routed) | runs/placement.rst, runs/release_1_0.rst |
| Channels between partitions | <= 12 um | 7.72 to 9.72 um | the same | the same floorplan | the same top floorplan; pair channels 20.05 um (quadrant) and 12 um (global) | doc/plan.rst (Floorplan) |
| Die aspect | 1.2:1, wider east-west | 403.056 x 335.880 um, 1.200:1 | the same | the same | the same | doc/plan.rst (Floorplan) |
| Routing layers | partitions M1-M6, top M1-M7 | held by every level's sign-off routing check | the same | held by every level's sign-off routing check | held by every level's sign-off routing check | runs/release_1_0.rst |
| Cells | 19,000 / 23,000 / 9,000 planned | 21,698 / 26,493 / 15,093 placed (taps included) | 21,698 / 26,494 / 15,093 | 21,948 / 27,660 / 15,463 placed | 23,646 / 27,032 / 15,423 placed | same |
| B0 change budget | < 4% of cells per level | - | 1 / 1 / 0 cells changed | - (one revision) | - (one revision) | `make b0-check`, runs/release_1_0.rst |
| Hold cells | < 10% of the logic cell area | 2.9%, 2.5%, 9.4% | the same | 3.0%, 2.9%, 9.55% (`make hold-cells`) | 1.5%, 2.3%, 9.99% (`make hold-cells`) | `make b0-check` |
| Power (workload, TT) | recorded | 33.7 / 34.0 mW, top 181.1 mW with the partitions | 33.7 / 34.0 mW, top 181.1 mW | 39.9 / 41.4 mW, top 215.4 mW with the partitions, workload at 833 ps | 25.8 / 26.5 mW (goals 27.0), top 141.9 mW with the partitions (goal 148), against release 1.0's 33.7 / 34.0 / 181.1 mW; estimates on the macro's model | runs/release_1_3.rst |
| Macro power | 2.0 mW per macro assumed | quadrant 2.899 to 2.929 mW, global 2.863 to 3.096 mW a macro (17.5 and 17.7 mW for six); none below 2.0 mW, none added | the same | quadrant 3.388 to 3.580 mW, global 3.398 to 3.645 mW a macro; none below 2.0 mW | quadrant 2.923 to 3.002 mW, global 2.983 to 3.165 mW a macro (8.92 and 9.13 mW for three); none below 2.0 mW | runs/macro_power.csv |
| Mutants, coverage | sign-off bars, 90% | partitions 96.7% (95% control), top 100% (100% control, with the control reset testbench); lines 100%, branches 100% / 100% / 99.2% | the same RTL and benches | the same RTL and benches, partitions 96.7% (95% control) | partitions 96.7% (95% control), top 93.3% (95% control); lines 100%, branches 100% / 100% / 99.2% | same |

## RTL freeze

The RTL was frozen at commit 5a67d82, on which every level was taken to GDS and through its sign-off runs.
Its one change since is release 1.3's control reset repair of the top (c798061), made for a failing test.
An RTL change needs a reason from a report, a review or a failing test, and coverage (90% of lines and
branches) is part of the landing checks.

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
| `make verify` | scan shift through every chain, the four-state runs and the control reset tests |
| `make b0`, `make b0-check` | the B0 ECO on every level's routed A0 layout, and its change budget |
| `make signoff` | every level to GDS, each level's whole sign-off, the B0 ECO and its sign-off, the macro power check, flat timing and the `scan_en` report of both revisions, the project's own checks and both hand-offs |
| `make scan-enable`, `make macro-power` | `scan_en`'s worst paths and tree transition in each level's shift mode (`REVISION=B0` for B0), and each macro's power from the partitions' runs against 2.0 mW |
| `make handoff` | the hand-off files of each level (GDS, LEF, Liberty, netlist, SPEF, SDC), `REVISION=B0` for B0's; see [doc/integration.rst](doc/integration.rst) |
| `make TARGET GRADE=1200` | any target above for the 1.2 GHz grade, in `build/g1200/` (`make signoff GRADE=1200` has no B0 steps and adds `make hold-cells` and `make boundary-budgets`) |
| `make TARGET VARIANT=wide` | any target above for the wide-macro derivative, in `build/wide/` (`make signoff VARIANT=wide` has no B0 steps and adds the grade's checks and `make wide-hazards`) |
| `make wide-hazards`, `make wide-hazards-cases` | the derivative's directed tests of its schedule writes (resets at every beat, both halves of a word, the forbidden `load_mode` sequence), and the broken stores that they must fail |
| `make control-reset`, `make control-reset-cases` | the AXI slave's directed tests at a control reset on the top's RTL (a write and a read as the pin falls, schedule writes cut at each beat, valids withdrawn), and the open slave that they must fail |
| `make congestion-maps`, `make ir-placed` | each partition's congestion map after global route, and its IR drop at placement, to compare floorplans |
| `make hold-cells`, `make boundary-budgets` | each level's hold buffers against 10% of its logic area, and the top's share of the period at every partition pin group against the partition's budget |
| `make ci` | the landing checks of both grades and the derivative; this is the test command that CI runs |

## Closed for release 1.3

- The AXI4-Lite slave holds `s_axi_awready`, `s_axi_wready`, `s_axi_arready`, `s_axi_bvalid` and
  `s_axi_rvalid` low and takes no transfer from the moment `rst_ctrl_n` falls, in release 1.0 (A0 and B0), the
  1.2 GHz grade and the derivative. Its directed tests pass on every build's RTL and fail on the earlier slave
  (50 errors) and on the open case; as an extra bench of the tops' sign-off they bring release 1.0's and the
  grade's top to 100% of the control mutants, where the first run of the repaired top left two.
- `load_mode` is timed at `clk_step` with its 400 ps budget in the top's run mode, in sign-off and flat timing
  of release 1.0 and the derivative: its worst path is +55.8 ps in A0 and B0 and +169.1 ps in the derivative.
- All twelve sign-off configurations end in SIGNOFF PASS from clean checkouts of 2605333, with flat timing of
  every mode, the `scan_en` reports, scan shift, the four-state and control reset runs, the floorplan and scan
  checks, the SLVT share, the B0 change budget (the top's B0 ECO again changes no cell), the grade's and the
  derivative's hold cells and partition budgets, and the hand-off files of A0, B0, the grade and the
  derivative (runs/release_1_3.rst).
- Every partition DEF equals, byte for byte, the one that the earlier releases build.
- The specification closes three gaps in its reset and `STEP_LAST` rules (the value in use during a control
  reset, when a pending schedule write is answered after a step reset, and the value after a step reset that
  overlaps a control reset), and the integration notes give the IR drop inside the block as the top's and a
  partition's together and the trace latency outside the shift mode only.

## Closed for release 1.2

- The wide-macro derivative's three configurations, `xbar_quadrant_wide`, `xbar_global_wide` and
  `xbar_top_wide`, end in SIGNOFF PASS with their power goals (25.8 and 26.5 mW against 27.0 a partition,
  141.9 mW against 148 at the top, where release 1.0 draws 181.0 mW), with flat timing of every mode, the
  `scan_en` report, scan shift, the four-state runs, the floorplan and scan checks, the SLVT share, hold cells
  under 10%, the partition budgets against the top and the macro power (runs/wide/release_1_2.rst).
- The derivative's own directed tests of its schedule writes pass, and each of their four broken stores
  fails (`make wide-hazards`, `make wide-hazards-cases`); the locked testbench passes on the derivative's RTL
  and netlists.
- The floorplans were chosen from trials through placement and global route, with congestion maps, placed
  timing against release 1.0's and the drop at placement (runs/wide/floorplan.rst).
- Release 1.0 and the 1.2 GHz grade stand at release 1.2's commit: every A0 and B0 DEF of release 1.0 and
  every final DEF of the grade built from a clean checkout of it equals, byte for byte, the one that release
  1.1's commit e32c7e4 builds (runs/wide/release_1_2.rst).
- CI adds the derivative's locks, its directed tests and the early sign-off of its three levels.

## Closed for release 1.1

- The 1.2 GHz grade's three configurations, `xbar_quadrant_1200`, `xbar_global_1200` and `xbar_top_1200`, end
  in SIGNOFF PASS in one `make signoff GRADE=1200` from a clean checkout of the release commit, with flat
  timing of every mode, the `scan_en` report, scan shift, the four-state runs, the floorplan and scan checks,
  the SLVT share, hold cells under 10%, the partition budgets against the top's shares and the macro power,
  and the grade's hand-off (runs/release_1_1.rst).
- The partition budgets come from the top's measured arrivals, and `make boundary-budgets` holds them.
- The global's grid was strengthened for the grade's power (1.18% on release 1.0's grid, 0.37% now).
- Release 1.0 still passes at the release commit: its whole `make signoff` from a clean checkout of e32c7e4
  ended in SIGNOFF PASS for all six configurations, with A0 and B0 DEFs of every level equal, byte for byte,
  to those of b7a8618 (runs/release_1_1.rst).
- CI (`make ci`) runs the grade's lock and the early sign-off of the grade's three levels beside release
  1.0's checks, each early sign-off started once its level is placed: 13 min 54 s at cb60d74.

## Open

Nothing of the specification is unmet, and `tb/pending` is empty. What remains open or rests on an
estimate:

- The rebuilt tops carry about one point more hold buffers than before, most of the added ones ahead of the
  `trace_out` and `cluster_dst` output buffers (runs/release_1_3.rst): the derivative's top 9.99% of its logic
  area against the limit of 10%, the grade's 9.55% and release 1.0's 9.4%.
  The grade's top has +3.8 ps of hold at FF in sign-off and +2.5 ps in flat timing, at 10 ps of uncertainty.
  Both pass, with little margin, and no layout setting was changed for them.

- In the derivative's top three mutants survive the locked testbench (93.3% caught, 95% of the control
  mutants, above the 90% bar): the shadow gates of a macro held open (`keep_open` stuck at 1, and
  `shadow_open` stuck at 1) and `shadow_open` set during reset. Held-open shadow gates change the kept half
  only when a step read lands between a load read and its write, the sequence of review row W4, which the
  locked testbench never drives at the top; the derivative's own testbench drives it at the schedule store,
  not at the top, so these mutants are not yet answered by a test of the top.
- The derivative's partition budgets at the cluster, load, scan and tile pins are the largest shares that
  three routes of its top took, with 50 to 75 ps in hand, since nothing in the top's flow holds those
  segments short (runs/wide/closure.rst).
- Every power figure of the derivative is an estimate: the wide macro's model charges the same energy per
  access as the 128-bit macro's.

- In the 1.2 GHz grade the top's hold buffers take 9.55% of its logic cell area against the limit of 10%,
  most of them on the trace and cluster inputs, whose earliest times count from a reference register of a
  tree about 300 ps deep at FF. The grade's run mode still holds `load_mode` by case analysis, so no sign-off
  mode times it at 833 ps; the top's flow reads +51.8 ps on it into the AXI slave (-8.4 to +2.5 ps into the
  loader in release 1.1's runs, runs/g1200_closure.rst).
- The grade's top clocks the partitions' registers 25 to 30 ps after its own at SS, since its tree builder
  balances each partition by its view's insertion delay. Moving the partition pins one level up the tree
  closed that offset but left the quadrants 20 ps apart, and was taken back.

- Every figure that involves the schedule macro (its timing, its 2.86 to 3.10 mW a macro, the partitions' power and IR
  drop) rests on the macro's typical-only view and is an estimate.
- The top's B0 layout is A0's, which the sign-off `frozen` check refuses as a start; the top's B0
  configuration therefore holds A0's routed netlist, and the budget check shows the two DEFs to be one file.
- Two mutants survive in each partition (96.7% caught, 95% of the control mutants), and both are equivalent
  for resets of the specified length (runs/release_1_0.rst).
- One branch of rtl/schedule_loader.sv (line 105) cannot be reached, so the top's branch coverage is 99.2%.
- The top's DRC runs on the windows that sign-off draws, not on the whole die, and flat timing judges no
  transition or capacitance across partition boundaries.
- `scan_en`'s trees are built for slew and load only: in the quadrant its worst path runs through about 25
  cells, 0.93 ns from the pin to a macro's write gate at SS, which the 10 ns shift clock takes with 8.3 ns
  to spare. A test that switched `scan_en` at the run clock would need the trees built for delay.
- The locked `cells` limits (38,000, 46,000 and 18,000) are twice the planned cells, and the locked files
  cannot carry B0's tighter transition limit (an included `max_slew_ns` cannot be set again), so the B0
  limits are in `constraints/LEVEL/b0/limits.sdc`, which every B0 mode reads last.
