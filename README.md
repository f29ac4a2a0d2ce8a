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

Every level of revision A0 passes its whole sign-off: the runs of `xbar_quadrant`, `xbar_global` and
`xbar_top` each end in SIGNOFF PASS (runs/signoff_partitions.rst, runs/xbar_top_route.rst), and
`signoff/pending` is empty. A0 is **not yet signed off as a whole**, because that takes one `make signoff` run
from a clean checkout, with the project's own scripts, and that run has not been made; the passing runs
come from the stage-by-stage build. The B0 ECO is not started. Figures that involve the schedule macro rest
on its typical-only timing view and are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Step clock, setup at SS with 5% OCV and 30 ps uncertainty | slack >= 0 | quadrant +196.5 ps, global +156.5 ps, top +79.1 ps (sign-off); flat +83.4 ps | runs/signoff_partitions.rst, runs/xbar_top_route.rst, commit 3307f67 |
| Hold at FF, 6 ps uncertainty | slack >= 0 | quadrant +6.3 ps, global +7.0 ps, top +8.6 ps (sign-off); flat +6.7 ps | same |
| Control clock 500 MHz, synchronous | slack >= 0 | in the top's figures above; clk_ctrl within 22 ps of the step registers' mean latency | runs/xbar_top_route.rst, commit c68dd13 |
| Steps per cycle, sustained | >= 1.0 | 1.0 (`+test=workload`) | bench, commit 33bf5aa |
| Latency local, quadrant to quadrant, trace | <= 3, <= 9, exactly 2 | 2, 8, 2, checked bit by bit in every run | bench, commit 33bf5aa |
| Port budgets (clusters 400, tile 500, trace 550, AXI 900 ps) | in every mode | in the constraints; met in the top's flow and in flat timing | constraints/, runs/xbar_top_route.rst |
| SLVT share | <= 32% per level | quadrant 0.4%, global 3.0%, top 3.6% (placement) | `make count-vt`, commit 8847cc3 |
| Starting utilization | quadrant 46%, global 44% | 46.0%, 44.0% (48.8% and 47.3% routed) | runs/placement.rst, runs/signoff_partitions.rst |
| Channels between partitions | <= 12 um | 7.72 to 9.72 um | doc/plan.rst (Floorplan), commit c68dd13 |
| Die aspect | 1.2:1, wider east-west | 403.056 x 335.880 um, 1.200:1 | commit c68dd13 |
| Routing layers | partitions M1-M6, top M1-M7 | partitions held to M6 by their sign-off routing check; the top routes on M2-M7 in its flow | runs/signoff_partitions.rst, flow/xbar_top/setup.tcl |
| Static IR drop | 2% per rail, 1% a level | quadrant 0.67%, global 0.78%, top 0.57% (sign-off) | runs/signoff_partitions.rst, runs/xbar_top_route.rst |
| Max transition | 100 ps data, 60 ps clock | met at every level's sign-off (electrical, clocks) | runs/signoff_partitions.rst, runs/xbar_top_route.rst |
| DRC, router violations | none | 0 and 0 on both partitions and the top | runs/signoff_partitions.rst, runs/xbar_top_route.rst |
| Cells | 19,000 / 23,000 / 9,000 planned | 19,576 / 23,109 routed, 12,776 at the top | runs/signoff_partitions.rst, runs/xbar_top_route.rst |
| Mutants, coverage | sign-off bars, 90% | top 30/30 and 20/20; quadrant and global 93.3%; lines 100%, branches 99.2% at the top | runs/signoff_partitions.rst, commit 33bf5aa |
| B0 ECO (hold 10 ps, transition 75 ps) | sign-off | not started | - |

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
| `make signoff` | every level to GDS, each level's whole sign-off, flat timing and the project's own checks |
| `make handoff` | the hand-off files of each level (GDS, LEF, Liberty, netlist, SPEF, SDC), see [doc/integration.rst](doc/integration.rst) |
| `make ci` | the landing checks; this is the test command that CI runs |

## Open

- `make signoff` rebuilds every level to GDS and runs each level's sign-off and the project's own checks;
  it has not yet been run whole from a clean checkout.
- Three mutant survivors in the partitions, within the bars, still want tests (runs/signoff_partitions.rst).
- The B0 ECO (10 ps hold uncertainty, 75 ps data transition) is not started.
- `scan_en` is timed at the run clock in the flow constraints, which the partition views carry to the top.
