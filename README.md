# Samarskite-PCC: pixel color classification engine

The engine classifies the pixels of an optical food and recycling sorter.
Every cycle of its 1.06 GHz clock it takes four calibrated pixels (8-bit R,
G and B and a 6-bit belt zone) from the camera aggregator, looks each one up
in a trained 32x32x32 color table, scores it against four class ellipsoids of
its zone by Mahalanobis distance, and returns a class and a confidence to the
ejector controller. It is built in ASAP7 as a top level with one front-end
partition (eight table banks, bank arbiter, reorder buffer) and four
identical lane partitions (two coefficient macros and the distance pipelines
each), with an APB slave for loading tables and coefficients and for reading
per-class pixel counters.

![Placed top level: front end bottom left, four lanes on the right, the monitor keep-out above the front end](runs/pictures/pcc_top_place.png)

The design is **not signed off**. The trial netlist is placed at every level
and meets placed timing; the clock trees, routing, GDS and a whole sign-off
run are still to come, and the front end does not yet route.

## Status

Figures from runs 1 and 2 at commit 5bffb01 and run 3 at commit 7e6e00b (see
[Runs](runs/runs.rst)), bench figures from the sign-off command's bench run at
commit 5bffb01.

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| Throughput on the product-image workload | at least 3.8 pixels per cycle | 3.809 | bench, workload run |
| Latency, pixel to result, no conflicts | at most 26 cycles | 21 | bench, latency run |
| Setup at SS, 943 ps, 5% OCV, placed, before clock tree | WNS of -47 ps or better (placement target) | lane +28.5 ps, top +73.5 ps (run 2), front end +32.5 ps (run 3) | runs 2, 3 |
| Setup and hold at SS and FF, routed, extracted | no negative slack | not run | |
| Lane size (sets `CLASSES`) | nearest 24,000 cells | 17,804 cells with `CLASSES` = 4 | run 1 |
| SLVT share of cells | at most 25% | lane 10.6%, front end 0.3%, top 1.4% (synthesis) | run 1 |
| Starting utilization | lanes 54%, front end 50% | lane 54.0% (run 2), front end 22.0% (run 3, pending: the banks' pin fields set its area) | runs 2, 3 |
| Front-end global route | no overflow | overflow 309 at 192 x 111 um (49,322 at 160 x 99 um) | runs 2, 3 |
| Top outline | 3:2 | 390 x 260 um | run 2 |
| Monitor keep-out | 6% of the outline at 30% and 60%, no cells or signal routing on M1 to M7 | 78 x 78 um at (78, 117), free of cells | run 2, floorplan check |
| Channels between partitions | at most 12 um | 12 um and 11.96 um | floorplan settings |
| Clock insertion, skew, H-tree tap spread | 595 ps, 100 ps, 15 ps | not built | |
| Hold buffers | 8% of cell area (lanes, top), 10% (front end) | not built | |
| Static IR drop | 3% (2% top, 1% each partition) | not run | |
| DRC, LVS, antennas | clean | not run | |
| RTL coverage by the bench | 90% of lines and branches | 99.3% of lines, 98.4% of branches | sign-off coverage check, commit 4fcba87 |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | lock, design, bench, coverage and mutants pass (one survivor, the counters' upper half, which only 2^32 results reach) | sign-off run, commit 4fcba87 |

Open items are listed in the pending list under `signoff/`, each with its figure and cause.

## Building

Required tools: the `signoff` command (the project's sign-off), the team's
synthesis, layout, simulation and equivalence tools, OpenROAD (pictures),
Verilator, Python 3 and GNU make. The [tool notes](tools/README.rst)
name the tools, their versions and which one runs each step; everything
that is specific to them lives in `tools/`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the bench with mutants and coverage through sign-off, the four-state check after reset, the counter unit test, synthesis of every level, floorplan and placement of the front end with its checks, equivalence of the placed front end with its RTL, early sign-off of every level, and the floorplan checks. It prints `N passed, N failed`. |
| `make sim` | Every bench run in the simulator |
| `make synth` | Synthesis of every level |
| `make place-pcc_lane`, `place-pcc_frontend`, `place-pcc_top` | Floorplan and placement of a level (the top needs the partitions' abstracts: `make abstract-pcc_lane abstract-pcc_frontend`) |
| `make check-floorplan` | The floorplan and scan check on every placed level, and on its bad case |

A stage is redone when the content of its inputs changes. `build/` holds
every result and is never committed.

## Documents

- [Design plan](doc/plan.rst): structure, pipeline, clocks, floorplan, power
  and budgets
- [Interface](doc/interface.rst): ports, formats, registers, classification
  rule and resets
- [Integration notes](doc/integration.rst): what the SoC must provide around
  the block
- [Design review](doc/design_review.rst): faults found in the plan and the
  test of each
- [Runs](runs/runs.rst): the run table, records and layout pictures
