# Daet-XBAR

Daet-XBAR is the scheduled net-exchange crossbar of an emulator compute chip, built on ASAP7 for 1.0 GHz.
Every step, each of its destination bits takes one source bit, as a compiled schedule in 30 on-chip
schedule memories says, so that the 32 emulation clusters and the tile network exchange their bits at a
fixed latency with one step completed every cycle. The design has three levels: a quadrant partition
(`xbar_quadrant`, eight clusters, six 256x128 schedule macros), hardened once and placed four times, a
global partition (`xbar_global`, six macros), and the top (`xbar_top`) with the step sequencer, the
AXI4-Lite registers and schedule loader, the retiming of the global buses and the trace pipeline.

![The placed top: four mirrored quadrants at the corners, the global in the middle column](runs/xbar_top_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the design review is [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The design is **not signed off**. It is placed at full size on every level; clock trees, routing, GDS and
the whole sign-off are open. Figures from placement assume ideal clocks and estimated wires, and those that
involve the schedule macro or a partition's view rest on a typical-only macro model or on views of placed
(not routed) partitions, so they are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Step clock at SS, OCV 5%, 30 ps uncertainty | setup slack >= 0 | quadrant +64.0 ps, global +22.0 ps, top +22.1 ps (estimates, placement) | runs/placement.rst, commit 8847cc3 |
| Total negative slack at SS | 0 | 0 on every level (placement) | runs/placement.rst, commit 8847cc3 |
| Hold at FF, 6 ps uncertainty | slack >= 0 | open: no clock tree yet | - |
| Control clock 500 MHz, synchronous | setup slack >= 0 | included in the top's +22.1 ps over all paths (estimate, placement) | runs/placement.rst, commit 8847cc3 |
| Steps per cycle, sustained | >= 1.0 | 1.0 (`+test=workload`) | bench, commit 2ba6996 |
| Latency local, quadrant to quadrant, trace | <= 3, <= 9, exactly 2 | 2, 8, 2, checked bit by bit in every run | bench, commit 2ba6996 |
| Port budgets (clusters 400, tile 500, trace 550, AXI 900 ps) | in the constraints | met at placement; early sign-off passes on every level | `make early`, commit 8847cc3 |
| SLVT share | <= 32% per level | quadrant 0.4%, global 3.0%, top 3.6% (placed) | `make count-vt`, commit 8847cc3 |
| Starting utilization | quadrant 46%, global 44% | 46.0%, 44.0% (48.5%, 46.8% placed) | runs/placement.rst, commit 1d76d49 |
| Channels between partitions | <= 12 um | 5.13 to 9.72 um | runs/placement.rst, commit 8847cc3 |
| Die aspect | 1.2:1, wider east-west | 397.872 x 331.560 um, 1.200:1 | runs/placement.rst, commit 8847cc3 |
| Cells | 19,000 / 23,000 / 9,000 planned | 18,607 / 21,684 / 10,459 placed, 106,571 in all | runs/synthesis.rst, commit 8847cc3 |
| Routing layers | partitions M1-M6, top M1-M7 | set in the flow; nothing routed yet | - |
| Static IR drop | <= 2% per rail (1% top, 1% partition) | open | - |
| Max transition | 100 ps data, 60 ps clock | open: repaired at placement, not yet extracted | - |
| Mutants | the sign-off bars | pass at the top (4 survivors within the bars) | `signoff run --only mutants`, commit db9be86 |
| B0 ECO (hold 10 ps, transition 75 ps) | sign-off | not started | - |

## Building

The project needs the team's synthesis, layout, simulation and equivalence tools (see
[tools/README.rst](tools/README.rst), which lists versions and the tool behind each step), OpenROAD, Verilator,
the ASAP7 kit of the open flow (`$FLOW_HOME/platforms/asap7`), and the `signoff` command, which is the
project's sign-off. Everything under `build/` is made from committed files.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan and placement of every level (the default) |
| `make views` | the partitions' abstracts and timing views for the top |
| `make early` | the early sign-off of every level on its placed DEF |
| `make check-floorplan` | the floorplan and scan targets of every placed level |
| `make ci` | the landing checks; this is the test command that CI runs |

## Open

- Clock trees, hold, routing, antennas, GDS, partition views from routed layouts, and the whole sign-off of
  every level.
- The project's own scan shift simulation, four-state simulation and flat timing script.
- Coverage is not yet measured against the 90% bar.
- `scan_en` is timed at the run clock in the flow constraints and sets the worst placed paths.
