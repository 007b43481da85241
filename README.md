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

![The routed top: front end bottom left under the monitor keep-out, four lanes on the right](runs/pictures/pcc_top_final.png)

The design is **not signed off**. In run 9, `make signoff` from a clean
checkout, the lane and the front end pass the sign-off command (SIGNOFF
PASS), and the top passes 28 of its checks, timing, DRC and LVS of the
merged GDS among them, but misses its static drop limit (8.16% against 2%),
which stands open in the pending list. Flat timing across the levels and
every own check pass.

## Status

Figures come from run 9, the build that `make signoff` made in a clean
checkout of commit e664214 (see [Runs](runs/runs.rst) and its record "Top
to GDS"). Flat timing, tap spread and the shares are the project's own
checks on that layout. Bench figures come from the sign-off command's bench
run.

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| Throughput on the product-image workload | at least 3.8 pixels per cycle | 3.809 (3.726 at twice the object density) | bench, workload run |
| Latency, pixel to result, no conflicts | at most 26 cycles | 21 | bench, latency run |
| Setup and hold at SS and FF, routed, extracted, 5% OCV | no negative slack | lane +15.9 / +1.2 ps, front end +5.5 / +0.2 ps, top +99.2 / +5.8 ps | sign-off, each level |
| Flat timing of all levels, register to register | no negative slack | setup +12.2 ps (SS), hold +7.4 ps (FF) | flat timing |
| Partition budgets (review finding R9) | add up to the 943 ps period | 180 + 370 + 180 + 30 + 40 + 143 = 943 ps | flat timing |
| Clock insertion | 595 ps | 530.9 ps at SS, 322.3 ps at FF, from the `clk` pin | flat timing |
| Skew across both levels | 100 ps | 59.8 ps at SS, 39.9 ps at FF | flat timing |
| H-tree tap spread at SS | 15 ps | 8.1 ps (7.8 ps at FF), routed and extracted | tap-spread check |
| Lane size (sets `CLASSES`) | nearest 24,000 cells | 17,770 cells with `CLASSES` = 4 | synthesis |
| SLVT share of cells | at most 25% | lane 9.45%, front end 8.68%, top 4.66% | share check |
| Hold buffers, share of cell area | 8% lanes and top, 10% front end | lane 4.16%, front end 4.53%, top 5.28% | share check |
| Starting utilization | lanes 54%, front end 50% | lane 54.0%, front end 22.0% (pending: the banks' pin fields set its area) | floorplan check |
| Top outline | 3:2, frozen at RTL freeze | 390 x 260 um, 101,400 um2 | floorplan check |
| Monitor keep-out | 6% of the outline at 30% and 60%, no cells or signal routing on M1 to M7 | 78 x 78 um at (78, 117), free of cells, blocked on M1 to M7 | floorplan check, routing |
| Channels between partitions | at most 12 um | 12 um and 11.96 um | floorplan check |
| Static IR drop | 1% in each partition, 2% at the top, 3 mW per SRAM | lane 0.34%, front end 0.31%; top 7.42% on VDD and 8.16% on VSS (over, pending) | sign-off, each level |
| DRC, LVS | no marker beyond a stock block's | every level passes, the top with the partitions' GDS merged | sign-off, each level |
| RTL coverage by the bench | 90% of lines and branches | 99.3% of lines, 98.4% of branches (top); 100% and 100% (lane) | sign-off coverage, CI |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | lane and front end SIGNOFF PASS (28 checks each); top SIGNOFF FAIL on the static drop, 28 passed | sign-off, each level |

The project's own checks run in `make signoff`, and each is also run on a
planted bad input that it must fail: floorplan and scan (utilization,
keep-out, pin sides, macro orientation, chains, routing layers, channels),
scan shift through all 22 chains, the four-state check that no control
output is unknown after reset, the counter carry, the SLVT and hold-buffer
shares of every level, the H-tree tap spread, the layout stop-checks, and
flat timing at SS and FF. The static drop and the SRAMs' power are measured
by the sign-off command at each level, so no own script repeats them. No
constraint limits the slew of a clock path, so there is no clock-slew check
of our own.

Power on the workload is 109.08 mW for the whole top: 14.16 mW per lane,
50.55 mW for the front end and 1.89 mW for the top's own logic. These are
estimates that rest on the SRAMs' typical-only views.

Open items are listed in the pending list under `signoff/`, each with its
figure and cause.

Known weaknesses:

- The throughput margin is thin: 3.809 pixels per cycle against 3.8, and
  3.726 at twice the object density. A bank conflict costs a lane a cycle
  that it never makes up.
- The front end signs off with 5.5 ps of setup and 0.2 ps of hold. Its
  port paths were repaired with a hold margin of only 1.5 ps, and the
  sign-off's extraction took most of that.
- The lane signs off with 1.2 ps of hold.
- The clock-tree stage's skew bound is an option that only the router's
  tree builder takes, so it comes from a hook in `tools/`.
- The top's power grid misses its static-drop limit by a factor of four
  (pending). The sign-off draws each partition's current at one point in
  its middle, which is harsher than the partitions' spread straps, but a
  mesh four times as dense still read 2.9%. The drop also assumes the
  SoC's bumps on a 50 um grid for each supply, as the design plan does; no
  bump map from the SoC has been checked.
- Flat timing judges the paths between registers only. The top's port
  delays count from the mean clock arrival at the top's own registers, and
  in a flat run that mean takes in the partitions' registers too, so port
  paths there are shown but left to the top's own sign-off run.

## RTL freeze

The RTL is frozen at commit e634000. No report of the runs since then has
called for an RTL change. A later change needs a reason from a report, a
review finding or a failing test, given in its commit message. The outline
is frozen with it: the die is 390 x 260 um (101,400 um2, 3:2), the front end
192 x 111 um and each lane 160 x 55 um, as the design plan derives them.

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
| `make signoff` | Every level rebuilt to GDS, the sign-off command on each, and every own check below; `make -k signoff SIGNOFF_KEEP_GOING=1` runs all of them before it fails |
| `make place-LEVEL` | Floorplan and placement of `pcc_lane`, `pcc_frontend` or `pcc_top` (the top waits for both partitions' routed abstracts) |
| `make finish-LEVEL` | A level through clock tree, routing, the routed repair (`eco-LEVEL`) and fill to GDS; the top's GDS takes in the partitions' |
| `make abstract-LEVEL` | Hand-off views of a routed level: LEF, Liberty at SS, TT and FF, SPEF and the SDC without driving cells |
| `make htree-pcc_top`, `check-tap-spread` | The top's H-tree, and its tap spread on the routed and extracted top |
| `make flat-timing`, `flat-timing-bad` | Flat timing of all levels at SS and FF: slack, insertion, skew across both levels and the partition budgets |
| `make scan-sim`, `xcheck`, `unit`, `check-shares-LEVEL` | Scan shift through every chain, control outputs known after reset, counter carry, SLVT and hold-buffer shares |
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
