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

![The routed top after ECO 1: front end bottom left under the monitor keep-out, four lanes on the right (run 14)](runs/pictures/pcc_top_eco1_final.png)

Release 1.0 is signed off by the sign-off command at every level. Release
1.1 adds one functional change as an ECO on the routed top, a confidence
floor below which results leave as a replacement class. In run 14, `make
signoff` from a clean checkout of commit 47246f3, the lane, the front end,
the released top and the ECO's top give SIGNOFF PASS (27, 27, 29 and 30
checks), and every own check passes on both tops; `signoff run --release`
passes on all four. The ECO adds 210 cells against its goal of 250. One
target of the project's own floorplan check is missed in both releases:
the front end's starting utilization is 22.0% against 50%, pending after
three attempts.

## Status

Figures come from run 14, the build that `make -j3 signoff` made in a clean
checkout of commit 47246f3, with the figures recorded (see
[Runs](runs/runs.rst) and the records "Release 1.0" and "ECO 1"). The
released levels came out as in run 11 to the digit. Figures marked ECO 1
are those of release 1.1's top, after the released ones. Flat timing, tap spread, the shares and the hand-off views
are the project's own checks on those layouts. Bench figures come from the
sign-off command's bench runs.

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| Throughput on the product-image workload | at least 3.8 pixels per cycle | 3.809 (3.726 at twice the object density); ECO 1: 3.809 at floor 0 and at floor 9 | bench, workload runs |
| Latency, pixel to result, no conflicts | at most 26 cycles | 21; ECO 1: 21 at floor 0 and at floor 9 | bench, latency runs |
| Setup and hold at SS and FF, routed, extracted, 5% OCV | no negative slack | lane +8.7 / +5.5 ps, front end +8.0 / +7.3 ps, top +87.6 / +6.5 ps, ECO 1 top +21.0 / +7.4 ps | sign-off, each level |
| ECO 1's new paths | no negative slack | head entry through the select to `res_data` +21.0 ps (SS), `u_command` to `FLOOR` +618.3 ps, response select +119.2 ps; `FLOOR` through the select to `res_data` +229.1 ps (router's timing) | sign-off timing of the ECO |
| ECO 1: cells added, cells moved, nets rerouted | at most 250, 0, 500 (goals from the plan) | 210, 0, 351 | sign-off, frozen check |
| Flat timing of all levels, register to register | no negative slack | setup +12.2 ps (SS), hold +7.9 ps (FF); ECO 1 +6.9 / +7.9 ps | flat timing |
| Partition budgets (review finding R9) | add up to the 943 ps period | 180 + 370 + 180 + 30 + 40 + 143 = 943 ps | flat timing |
| Clock insertion | 595 ps | 520.8 ps at SS, 323.5 ps at FF, from the `clk` pin; ECO 1 520.9 / 323.5 ps | flat timing |
| Skew across both levels | 100 ps | 58.3 ps at SS, 49.2 ps at FF; ECO 1 58.2 / 49.2 ps | flat timing |
| H-tree tap spread at SS | 15 ps | 11.1 ps (10.1 ps at FF), routed and extracted, on both tops | tap-spread check |
| Lane size (sets `CLASSES`) | nearest 24,000 cells | 17,770 cells with `CLASSES` = 4 | synthesis |
| SLVT share of cells | at most 25% | lane 10.93%, front end 9.88%, top 7.60%, ECO 1 top 7.60% | share check |
| Hold buffers, share of cell area | 8% lanes and top, 10% front end | lane 2.57%, front end 4.62%, top 4.31%, ECO 1 top 4.27% | share check |
| Starting utilization | lanes 54%, front end 50% | lane 54.0%, front end 22.0% (pending: the banks' pin fields set its area; best attempt 28.1%) | floorplan check |
| Top outline | 3:2, frozen at RTL freeze, at most 101,400 um2 | 390 x 260 um, 101,400 um2 | floorplan check, sign-off goal |
| Monitor keep-out | 6% of the outline at 30% and 60%, no cells or signal routing on M1 to M7 | 78 x 78 um at (78, 117), free of cells, blocked on M1 to M7 | floorplan check, routing |
| Channels between partitions | at most 12 um | 12 um and 11.96 um | floorplan check |
| Static IR drop | 0.5% in each partition, 2.5% at the top, 3 mW per SRAM | lane 0.19%, front end 0.36%; top 1.82% on VDD and 1.73% on VSS; ECO 1 top 1.82% | sign-off, each level |
| DRC, LVS | no marker beyond a stock block's | every level passes, the top with the partitions' GDS merged | sign-off, each level |
| RTL coverage by the bench | 90% of lines and branches | 99.3% of lines, 98.4% of branches (top); 99.7% and 99.0% (ECO 1's patched RTL); 100% and 100% (lane) | sign-off coverage, CI |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | lane 27 checks, front end 27, top 29, ECO 1 top 30: SIGNOFF PASS (run 14); with `--release` lane 28, front end 28, top 30, ECO 1 top 31: SIGNOFF PASS | sign-off, each level |

The project's own checks run in `make signoff`, and each is also run on a
planted bad input that it must fail: floorplan and scan (utilization,
keep-out, pin sides, macro orientation, chains, routing layers, channels),
scan shift through all 22 chains, the four-state check that no control
output is unknown after reset, the counter carry, the SLVT and hold-buffer
shares of every level, the H-tree tap spread, the layout stop-checks, flat
timing at SS and FF, and the agreement of every level's hand-off views,
their units included. Scan shift, the four-state check, the shares, the
floorplan check, the tap spread and flat timing also run on the ECO's top,
and the ECO's except list is checked against its stage's log, and the
condition behind its multicycle path is proved (`eco1-reset-proof`). The
static drop and the SRAMs' power are measured by the sign-off command at
each level, so no own script repeats them. No constraint limits the slew of
a clock path, so there is no clock-slew check of our own.

Power on the workload is 107.68 mW for the whole top (107.69 mW after
ECO 1): 14.04 mW per lane, 50.07 mW for the front end and the rest for the
top's own logic. These are estimates that rest on the SRAMs' typical-only
views.

Open items are listed in the pending list under `signoff/`, each with its
figure and cause.

Known weaknesses:

- The throughput margin is thin: 3.809 pixels per cycle against 3.8, and
  3.726 at twice the object density. A bank conflict costs a lane a cycle
  that it never makes up.
- The partitions sign off with 8.0 ps of setup and 7.3 ps of hold (front
  end) and 8.7 and 5.5 ps (lane), all on port paths. The routed repair aims
  at 3 ps of setup and 5 ps of hold there, and the sign-off reads port
  paths about 1.8 ps below the repair's own figure.
- Placement moves with small changes of a level's inputs. In run 10 a
  wider supply strap, and later a via option, each moved the front end's
  worst setup after routing by tens of ps before repair, so a change to a
  partition's floorplan or grid wants a whole run through its sign-off.
- The hand-off constraints name as the reference of every port delay the
  register that stood nearest the mean clock arrival at SS, which the FF
  views use too.
- The static drop is judged with each partition's power drawn at the middle
  of its M5 straps, as the sign-off models a hardened block, and with one
  feed point per bump on a 50 um grid for each supply, as the design plan
  assumes. The top's grid is placed for that model (an M8 pair straddles
  the front end's middle row), and no bump map from the SoC has been
  checked.
- The sign-off's DRC draws about a fifth of each level's windows. In run
  10 the front end's own run missed 1,401 markers on its power vias that
  the top's run then found; the release run's windows may still miss some.
- The timing views of a partition are written with the constraints read
  before extraction. Every table of the views is the same either way, but
  the reference register of the port delays sits up to 8.2 ps off the mean
  arrival (record 12); it stays open, since changing the abstract stage
  would rebuild the released top.
- ECO 1's select sits behind the released head multiplexer and leaves that
  path 21.0 ps of setup, where the released top had 150.9 ps. The path from
  the core reset synchronizer through the select takes two cycles, which
  rests on the output register not loading in the cycle after the reset is
  released: an assertion checks it in every simulation, and a k-induction
  proof on the patched output buffer's RTL (not on the netlist) shows it.
  The same exception also relaxes the reset's assertion, when every bit of
  the register's input is forced to zero by an input that arrives within
  the cycle (at least 27.0 ps, read with the router's timing at SS in a
  scratch script, record "ECO 1"); no sign-off check covers that case.
- ECO 1 places `FLOOR` beside `u_command`, whose registers write it, and
  not beside `u_output` as the design plan first had it, so that only its
  eight outputs cross the die; with it beside `u_output` the ECO missed its
  goal on cells added (277 in run 12, 271 in a trial).
- ECO 1's patch finds changed logic by simulation, exhaustive evaluation of
  small cones and SAT in the open synthesis tool; the sign-off's
  equivalence check of the final netlist is what proves it.
- ECO 1's bench tests an APB reset during a FLOOR write with the stream
  idle only, and one mutant of the released counters (a stuck bit of a high
  counter word, seen only after 2^32 results of one class) survives.
- The clock-tree stage's skew bound is an option that only the router's
  tree builder takes, so it comes from a hook in `tools/`.
- Flat timing judges the paths between registers only. The top's port
  delays count from the mean clock arrival at the top's own registers, and
  in a flat run that mean takes in the partitions' registers too, so port
  paths there are shown but left to the top's own sign-off run. On the
  ECO's top the flat run reads one such path, `res_ready` to
  `u_output.read_pointer[4]`, at -0.7 ps of hold at FF (+0.2 ps on the
  released top); the ECO's own sign-off passes hold with +7.4 ps.

## Releases

Release 1.0 is commit d8e22c3, whose clean `make signoff` is run 11 and
whose figures are recorded in commit 5cd122a. `signoff run --release` on
that build gives SIGNOFF PASS for the lane, the front end and the top. The
one open item is the front end's starting utilization.

Release 1.1 is release 1.0 with ECO 1, the confidence floor: a `FLOOR`
register at APB offset 0x018 (bits 3:0 floor, bits 11:8 replacement class),
written and read as core commands, below whose floor each result leaves as
the replacement class with confidence 0 (interface specification,
"Confidence floor"). With the floor at 0 the engine behaves as release 1.0.
Its RTL, model and bench changes are patches in `eco/` that make applies to
a copy; the released RTL and bench and the scripts that build its
databases are unchanged, so `make` rebuilds release 1.0's databases
exactly. The ECO is a scripted stage on the released top's routed
database (record "ECO 1"); the partitions are release 1.0's. Run 14, from a
clean checkout of 47246f3, built both releases and ran every check; the
ECO adds 210 cells (goal 250), moves none and reroutes 351 nets (goal
500). `signoff run --release` on that build gives SIGNOFF PASS for the
lane, the front end, the released top and the ECO's top (28, 28, 30 and
31 checks). Release 1.1 is commit 47246f3, whose clean `make signoff` is run
14 and whose figures are recorded in commit ce61002. Run 12, the ECO's
first version, missed the goal on cells added (277). The hand-off views of
the top come from the ECO's database, with the partitions of release 1.0,
and their constraints state their units.

## RTL freeze

The RTL is frozen at commit e634000. No report of the runs since then has
called for an RTL change; ECO 1's functional change stands apart, as a
patch in `eco/` that leaves the frozen files as they are. A later change needs a reason from a report, a
review finding or a failing test, given in its commit message. The outline
is frozen with it: the die is 390 x 260 um (101,400 um2, 3:2), the front end
192 x 111 um and each lane 160 x 55 um, as the design plan derives them.

## Building

Required tools: the `signoff` command (the project's sign-off), the team's
synthesis, layout, simulation and equivalence tools, OpenROAD (pictures),
Verilator, Yosys (the proofs of ECO 1's patch), SymbiYosys with Yices (the
proof of its reset release), ImageMagick (the committed picture of the
ECO's top), Python 3, GNU make and patch. The [tool notes](tools/README.rst)
name the tools, their versions and which one runs each step; everything
that is specific to them lives in `tools/`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the bench with mutants and coverage through sign-off, on the released RTL and on ECO 1's patched copy, the four-state check after reset, the counter unit test, synthesis of every level, floorplan and placement of the front end with its checks, equivalence of the placed front end with its RTL, early sign-off of every level, the floorplan checks, and the proof behind ECO 1's multicycle path with its bad case. It prints `N passed, N failed`. |
| `make sim` | Every bench run in the simulator |
| `make synth` | Synthesis of every level |
| `make signoff` | Every level rebuilt to GDS, the sign-off command on each, and every own check below; `make -k signoff SIGNOFF_KEEP_GOING=1` runs all of them before it fails |
| `make place-LEVEL` | Floorplan and placement of `pcc_lane`, `pcc_frontend` or `pcc_top` (the top waits for both partitions' routed abstracts) |
| `make finish-LEVEL` | A level through clock tree, routing, the routed repair (`eco-LEVEL`) and fill to GDS; the top's GDS takes in the partitions' |
| `make abstract-LEVEL` | Abstract of a routed level for the level above: LEF, Liberty at SS, TT and FF |
| `make handoff`, `handoff-bad` | Hand-off views of every level under `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode, and the check that they agree |
| `make pin-tables` | The pin order of every level, written under `doc/pins` from its final layout |
| `make htree-pcc_top`, `check-tap-spread` | The top's H-tree, and its tap spread on the routed and extracted top |
| `make flat-timing`, `flat-timing-bad` | Flat timing of all levels at SS and FF: slack, insertion, skew across both levels and the partition budgets |
| `make scan-sim`, `xcheck`, `unit`, `check-shares-LEVEL` | Scan shift through every chain, control outputs known after reset, counter carry, SLVT and hold-buffer shares |
| `make check-floorplan` | The floorplan and scan check on every placed level, and on its bad case |
| `make eco1-source`, `eco1-synth` | ECO 1's patched copy of the RTL and bench under `build/eco1/src`, and its synthesis |
| `make finish-pcc_top_eco1`, `abstract-pcc_top_eco1` | ECO 1 on the released top's routed database (patch, placement of the new cells, repair of the new logic, routing), then the routed repair, fill, GDS and abstract |
| `make own-eco1`, `eco1-except` | The own checks on the ECO's top, and the except list of its frozen table from the ECO stage |
| `make eco1-reset-proof`, `eco1-reset-proof-bad` | The proof that the output register does not load in the cycle after the core reset is released (the ground of ECO 1's multicycle path), and its planted fault |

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
