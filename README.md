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

![Top level after its clock tree: front end bottom left, four lanes on the right, the monitor keep-out above the front end](runs/pictures/pcc_top_route.png)

The design is **not signed off**. Both partitions pass their whole sign-off
runs (SIGNOFF PASS); the top is placed with its H-tree and its own clock tree, but its routing
stops under the monitor keep-out, so the top has no GDS and no whole
sign-off run yet.

## Status

Figures from the runs named in the last column (see [Runs](runs/runs.rst)):
runs 1 and 2 at commit 5bffb01, run 3 at 7e6e00b, run 4 (lane) at 09d2740 with its sign-off at e634000,
run 5 (front end) at 09d2740, run 6 (top) at f2b0dc6. Bench figures come from
the sign-off command's bench run at commit 4fcba87.

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| Throughput on the product-image workload | at least 3.8 pixels per cycle | 3.809 (3.726 at twice the object density) | bench, workload run |
| Latency, pixel to result, no conflicts | at most 26 cycles | 21 | bench, latency run |
| Setup and hold at SS and FF, routed, extracted, 5% OCV | no negative slack | lane +12.8 / +8.0 ps, front end +8.6 / +7.5 ps; top not routed | runs 4, 5 (sign-off) |
| Lane size (sets `CLASSES`) | nearest 24,000 cells | 17,804 cells with `CLASSES` = 4 | run 1 |
| SLVT share of cells | at most 25% | lane 10.5%, front end 11.7%, top 4.1% (after its clock tree) | runs 4 to 6 |
| Hold buffers, share of cell area | 8% lanes and top, 10% front end | lane 2.09%, front end 3.40%, top 8.66% after global route (over) | runs 4 to 6 |
| Starting utilization | lanes 54%, front end 50% | lane 54.0%, front end 22.0% (pending: the banks' pin fields set its area) | runs 2, 3 |
| Top outline | 3:2 | 390 x 260 um | run 2 |
| Monitor keep-out | 6% of the outline at 30% and 60%, no cells or signal routing on M1 to M7 | 78 x 78 um at (78, 117), free of cells; blocked on M1 to M7 | floorplan check |
| Channels between partitions | at most 12 um | 12 um and 11.96 um | floorplan settings |
| H-tree tap spread at SS | 15 ps | 4.2 ps on the tree's global routes, 13.2 ps extracted in a diagnostic route | run 6 |
| Clock insertion | 595 ps | partitions 246 ps (lane), 258 ps (front end) from their pins; 382 to 530 ps from the `clk` pin | runs 4 to 6 |
| Skew across both levels | 100 ps | 148 ps (over) | run 6 |
| Static IR drop | 1% in each partition, 2% at the top | lane 0.23%, front end 0.28%; top not run | runs 4, 5 |
| DRC, LVS | no marker beyond a stock block's | lane and front end pass; top not run | runs 4, 5 |
| RTL coverage by the bench | 90% of lines and branches | 99.3% of lines, 98.4% of branches | commit 4fcba87 |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | lane and front end SIGNOFF PASS; top: lock, design, bench, coverage and mutants pass in CI, no whole run | runs 4, 5, CI |

Power on the workload is 14.1 mW per lane and 50.2 mW for the front end,
estimates that rest on the SRAMs' typical-only views.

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
| `make finish-pcc_lane`, `finish-pcc_frontend` | A partition through clock tree, routing and fill to GDS |
| `make htree-pcc_top`, `check-tap-spread` | The top's H-tree and its tap-spread check |
| `make scan-sim`, `xcheck`, `unit`, `check-shares-pcc_lane` | The project's own checks: scan shift through every chain, control outputs known after reset, counter carry, SLVT and hold-buffer shares |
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
