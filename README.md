# Samarskite-PCC: pixel color classification engine

The engine classifies the pixels of an optical food and recycling sorter.
Every cycle of its clock (1.15 GHz from release 2.0, 1.06 GHz up to
release 1.4) it takes four calibrated pixels (8-bit R, G and B and a 6-bit
belt zone) from the camera aggregator, looks each one up in a trained
32x32x32 color table, scores it against four class ellipsoids of its zone
by Mahalanobis distance, and returns a class and a confidence to the
ejector controller. It is built in ASAP7 as a top level with one front-end
partition (eight table banks, bank arbiter, reorder buffer) and four
identical lane partitions (two coefficient macros and the distance
pipelines each), with an APB slave for loading tables and coefficients and
for reading per-class pixel counters.

![The routed top at the head, at 870 ps: front end bottom left under the monitor keep-out, four lanes on the right (run 25)](runs/pictures/pcc_top_final.png)

Releases 1.0, 1.1, 1.2, 1.3.1 and 1.4 are signed off by the sign-off
command at every level; 1.1 added a confidence floor, 1.2 put every SRAM
macro behind a clock gate, 1.3 gave every level a written pin table and
spare cells, 1.3.1 put the hard macros into every level's start and the
top's spares beside the logic of the next change, and 1.4 added a class
remap to `FLOOR` (interface specification, "Confidence floor"), made in
metal alone on release 1.3.1's routed top (section "Releases").

The head of the repository is release 2.0 in progress: release 1.4's
function with `clk` at 870 ps (1.15 GHz), the stream and APB ports closed
from the third edge after their reset falls (interface specification,
"Resets"), and the interface specification's points made explicit. In run
25, `make signoff` from a clean checkout of commit 6690c0c, the lane, the
front end and the top give SIGNOFF PASS (29, 29 and 30 checks) and every
own check passes. Release 2.0 is not released: its release run, hand-off
record and run record "Release 2.0" are open (section "Release 2.0"). One
target of the project's own floorplan check is missed in every release:
the front end's starting utilization is 22.3% against 50%, pending after
three attempts.

## Status

Figures come from run 25, the build that `make -j2 -k signoff
SIGNOFF_KEEP_GOING=1 SIGNOFF_FLAGS=--record` made in a
clean checkout of commit 6690c0c at `clk` 870 ps, with the figures recorded
(see [Runs](runs/runs.rst) and the record "Ports in a reset, and the head
signed off at 870 ps"). Release 1.4's figures, at 943 ps, are given in
parentheses where they differ (run 20). Flat timing, tap spread, the shares
and the hand-off views are the project's own checks on the same layouts.
Bench figures come from the sign-off command's bench runs.

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| Throughput on the product-image workload | at least 3.8 pixels per cycle | 3.809 at floor 0, at floor 9 and at floor 9 with class 2 remapped to 5 (3.726 at twice the object density, release 1.0) | bench, workload runs |
| Latency, pixel to result, no conflicts | at most 26 cycles | 21 at floor 0, at floor 9 and with a remap set | bench, latency runs |
| Power on the workload at TT (release 2.0's goals) | lane 10.3 mW, front end 43.4 mW, top 86.7 mW with the partitions | lane 8.69 mW, front end 28.74 mW, top 65.11 mW (release 1.4: 8.59, 28.68 and 64.64 mW) | sign-off power, goals |
| Setup and hold at SS and FF, routed, extracted, 5% OCV | no negative slack; goals of this release at least 3 ps | lane +14.8 / +11.3 ps, front end +5.6 / +5.4 ps, top +25.0 / +10.0 ps (release 1.4: +9.5 / +10.7, +8.2 / +7.5 and +82.5 / +4.5 ps) | sign-off, each level |
| Setup of every `scan_in` path in `func` | no negative slack | lane +26.4 ps, front end +16.4 ps, top +36.4 ps at the worst, from the routed repair | routed repair |
| Hold between each gated macro and its neighbours at FF | no negative slack | lane +23.9 ps into a macro, +170.3 ps out; front end +17.6 and +188.2 ps (release 1.4: +22.6 / +157.6 and +18.8 / +202.7 ps) | macro timing report |
| Flat timing of all levels, register to register | no negative slack | setup +13.5 ps (SS), hold +8.9 ps (FF) (release 1.4: +11.6 / +7.6 ps) | flat timing |
| Partition budgets (review finding R9) | add up to the 870 ps period | 180 + 295 + 180 + 30 + 40 + 145 = 870 ps; the longest wire share is 274.7 of 295 ps | flat timing |
| Clock insertion | 595 ps | 495.4 ps at SS, 310.8 ps at FF, from the `clk` pin (release 1.4: 503.6 / 313.3 ps) | flat timing |
| Skew across both levels | 100 ps | 42.8 ps at SS, 44.7 ps at FF (release 1.4: 55.7 / 38.5 ps) | flat timing |
| H-tree tap spread at SS | 15 ps | 6.6 ps (6.3 ps at FF), routed and extracted (release 1.4: 6.7 / 6.3 ps) | tap-spread check |
| Lane size (sets `CLASSES`) | nearest 24,000 cells | 18,919 cells with `CLASSES` = 4 | synthesis |
| SLVT share of cells, without the spares | at most 25% | lane 12.65%, front end 12.61%, top 10.38% (release 1.4: 9.85%, 9.61%, 6.59%) | share check |
| Hold buffers, share of cell area, without the spares | 8% lanes and top, 10% front end | lane 2.84%, front end 3.25%, top 3.93% (release 1.4: 2.37%, 4.21%, 3.83%) | share check |
| Starting utilization, before the spares | lanes 54%, front end 50% | lane 56.7%, front end 22.3% (pending: the banks' pin fields set its area; best attempt 28.1%); after placement 58.2% and 24.0% | floorplan check |
| Pins, pin order, outline and macros against the start | every signal pin and hard macro at its table's place; die and core as the start's | 0 changes in each of the four items at every level (138, 380 and 282 pins; 2, 8 and 5 macros) | sign-off, frozen check |
| Spare cells | about 350 per lane, 200 in the front end, about 250 at the top or what the trial of the next change needs | 350, 200 and 383 (the top's in 11 clusters), on every scan chain of their clock | placement logs, scan shift |
| Top outline | 3:2, frozen at RTL freeze, at most 101,400 um2 | 390 x 260 um, 101,400 um2 | floorplan check, sign-off goal |
| Monitor keep-out | 6% of the outline at 30% and 60%, no cells or signal routing on M1 to M7 | 78 x 78 um at (78, 117), free of cells, blocked on M1 to M7 | floorplan check, routing |
| Channels between partitions | at most 12 um | 12 um and 11.96 um | floorplan check |
| Static IR drop | 0.5% in each partition, 2.5% at the top, 3 mW per SRAM | lane 0.11% on VDD, 0.12% on VSS, front end 0.18% and 0.17%, top 1.07% and 1.03% (release 1.4: 0.16% / 0.17%, 0.22% / 0.21%, 1.07% / 1.02%) | sign-off, each level |
| DRC, LVS | no marker beyond a stock block's | every level passes, the top with the partitions' GDS merged | sign-off, each level |
| RTL coverage by the bench | 90% of lines and branches | 99.7% of lines, 98.7% of branches at the top; 100% and 100% in the lane and the front end | sign-off coverage, CI |
| Mutants of the macro gates and reuse and of the remap, planted faults of the ports' reset gates | every mutant and fault caught | 15 of 15 by both benches, 11 of 15 by the released bench alone; 27 of 27 of the remap; 3 of 3 planted faults of the ports' reset gates by the reset test | gating mutants, `remap-mutants`, `reset-ports-bad` |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | SIGNOFF PASS at every level: 29, 29 and 30 checks (run 25) | sign-off, each level |

The project's own checks run in `make signoff`, and each is also run on a
planted bad input that it must fail: floorplan and scan (utilization,
keep-out, pin sides, macro orientation, chains, routing layers, channels),
scan shift through all 22 chains, the four-state check that no control
output is unknown after reset, the counter carry, the lane's distance unit
against the reference model, the stream and APB ports through resets, the
SLVT and hold-buffer shares of every level, the H-tree tap spread, the
layout stop-checks, flat timing at SS and FF, the agreement of every
level's hand-off views, their units included, the directed tests of the
macro gates and coefficient reuse with strict macro models, with their
mutants, and the committed pin tables, macro tables and start DEFs against
their generator (on a copy with one macro moved), and the 27 mutants of
the remap. Release 1.4's run also checked the scan shift through every
chain of the ECO's top and the timing of the ECO's new paths at SS and FF
in both modes, with scripts that live in its commit. The sign-off's frozen
check compares every level's final pins, pin order, outline and macros
with its start. The static drop and the SRAMs' power are measured by the
sign-off command at each level, so no own script repeats them. No
constraint limits the slew of a clock path, so there is no clock-slew
check of our own.

Power on the workload at 870 ps is 65.11 mW for the whole top, 8.69 mW per
lane and 28.74 mW for the front end (run 25), against 64.64, 8.59 and
28.68 mW in release 1.4 at 943 ps and 107.68, 14.04 and 50.07 mW in
release 1.1 before the SRAMs' clock gates. Of what is left, 3 mW per macro
is the specification's allowance, which the estimate keeps. These figures
rest on the SRAMs' typical-only views and are estimates.

Open items are listed in the pending list `tb/pending`, each with its
figure and cause; the bench's own items never stand there. It holds one
row, the front end's utilization. Release 1.3's row whose reason started
with `tool:` is gone: the sign-off's frozen check could not read a start of
die, rows and pins alone, and reads the start with the level's macros in
it, which is the floorplan that integration gets anyway. `make check-pins`,
which stood in for it, is retired.

Known weaknesses:

- The remap is applied where each lane's result enters the output buffer,
  as release 1.4's trial chose (the buffer's head was 160 ps short there),
  so up to 32 beats presented after a FLOOR write may carry the old remap
  while the floor keeps its narrower window (interface specification).
- The power-up value of `from` and `to` before any reset is not
  simulated, six of the remap's 27 mutants are caught by a single run with
  one seed, and four are caught through unknown values at power-up rather
  than by the reset test.
- The throughput margin is thin: 3.809 pixels per cycle against 3.8 on the
  testbench's sequence (seed 1), while the same workload drawn from seeds 1
  to 60 gives 3.748 to 3.879, 26 of the 60 below 3.8 (record "Workload over
  seeds 1 to 60"). At twice the object density it gives 3.726, where
  release 2.0's clock carries a 65 kHz line with 0.5% to spare. A bank
  conflict costs a lane a cycle that it never makes up.
- Release 1.3's pin tables moved 771 of the 800 signal pins along their
  edges (edges and layers unchanged, the front end's `clk` by 0.288 um off
  a power strap), so the SoC's routing to the block changes once more; the
  tables are frozen from this release on.
- A scan input's path must hold at FF with a minimum delay of 0, so its
  hold cells eat the setup margin. In release 1.4 each partition keeps 30%
  of the period between a scan pin and its flop, and the top's wire to a
  partition's scan pin 30%; release 1.2 gave the partition a quarter.
  Release 2.0 keeps a fixed 283 ps in the partition and gives the top's
  wire 27.5% of 870 ps.
- The top's own scan chains end 15 to 80 um from their pins, since its
  registers stand in the strips and none near the south edge.
- The top's 383 spares were sized for release 1.4's remap, which is now
  part of the RTL, and stand where that change needed them. No spare has
  been used at the head, and the spare flops and gates are left free for
  the tree builder and repair, which may resize them or change their
  flavour.
- The spares moved each level's placement, and their tie nets and flops
  took room: the lane needed 1 um more room beside its macros' pin fields
  before its router closed, and its scan enable tree needed one more slew
  repair on extracted wires.
- The front end's M5 straps now start 3.468 um into the core, so each net
  has 35 straps instead of 36; its drop fell from 0.44% to 0.22%, and the
  top's via stacks onto the front end are one pair fewer.
- The mean arrival of `pclk` at the top's registers was last measured
  in release 1.3.1 (90.2 ps at SS, 10.5 ps over release 1.2's); it has not
  been measured on the head's top.
- The front end closes setup with +5.6 ps at sign-off, and the routing
  stage's own repair ends at -2.7 ps on the lane output port
  `lane0_data[7]`, whose gated clock branch arrives about 44 ps after the
  mean. The two readings differ in their parasitics and reference arrival.
- The partitions' own checks (assertions) are armed by a flag that only
  simulation sets to 0 at its start, so before the first reset they judge
  nothing. Until commit 8e7637a they judged power-up values from a random
  start, which only the sign-off's gate-level runs showed (run 24).
- The released bench and the sign-off run the SRAMs' models, which keep
  their read data while their clock is stopped. Only the directed bench's
  strict models show a word taken from a stopped macro, and the directed
  bench does not count at `--release`: there the released bench alone
  catches 11 of the 15 mutants of the new logic.
- The reuse bit's clearing on reset and on the MODE command's transfer is
  redundant at the ports (the stream restarts only after a MODE command,
  and every commit and readback clears it), so no test fails without it.
  The sign-off's own mutant draw leaves power-only survivors in the new
  logic (reuse switched off), which change no output.
- The directed bench repeats the released bench's APB, clock and stream
  tasks, since the released bench is locked and exports none of them.
- Placement moves with small changes of a level's inputs. A change to a
  partition's floorplan, grid or clock tree wants a whole run through its
  sign-off and the top's.
- The hand-off constraints name as the reference of every port delay the
  register that stood nearest the mean clock arrival at SS, which the FF
  views use too.
- The static drop is judged with each partition's power drawn at the middle
  of its M5 straps, as the sign-off models a hardened block, and with one
  feed point per bump on a 50 um grid for each supply, as the design plan
  assumes. No bump map from the SoC has been checked.
- The sign-off's DRC draws about a fifth of each level's windows. In run
  10 the front end's own run missed 1,401 markers on its power vias that
  the top's run then found; the release run's windows may still miss some.
- The sign-off's mutant draws leave survivors in the lane and the top.
  The lane's six are four that save power only (the reuse compare, the
  reuse bit never set, its reset, a distance register gate stuck on), the
  valid bits' reset, which the specified reset length flushes anyway, and
  bit 2 of a limit multiple, which the distance unit's own test catches.
  The top's three are the reuse compare, bit 1 of a carry-save row sum
  (caught by the same unit test) and a stuck bit of a high counter word,
  seen only after 2^32 results of one class.
- The reset test compares the class counters with the results handed over
  only across APB resets, since a core reset clears them, so a count taken
  at the edge at which the core reset acts is not observed. With the gate
  of `pix_ready` taken out, half of its core resets (those with
  `res_ready` drawn at random) still pass; the others fail.
- The clock-tree stage's skew bound is an option that only the router's
  tree builder takes, so it comes from a hook in `tools/`.
- Flat timing judges the paths between registers only. The top's port
  delays count from the mean clock arrival at the top's own registers, and
  in a flat run that mean takes in the partitions' registers too, so port
  paths there are shown but left to the top's own sign-off run.

## Release 2.0

Release 2.0 runs `clk` at 870 ps in func, so that a belt with eight
8,192-pixel cameras at a 65 kHz line rate (4.26 G pixels per second) is
carried even at 3.726 pixels per cycle (design plan, "Release 2.0: 1.15
GHz speed grade"). The function and every other target are release 1.4's,
and its stream and APB ports close one edge sooner in a reset. Its work so
far is the fold of release 1.4's class remap into the RTL, the new clock
with its budgets and power goals in every constraint and configuration, a
trial of every level at 870 ps (run 21, record "Speed grade trial"), the
RTL cut where the trial asked and its placed timing (run 22, record
"Release 2.0: the RTL at 870 ps, placed"), the ports' reset gates and the
head's first whole sign-off (runs 24 and 25, record "Ports in a reset, and
the head signed off at 870 ps"). In run 25 every level gives SIGNOFF PASS
at 870 ps, with the figures of the status table above.

Open before the release: `signoff run --release` on a clean build, the
hand-off notes of the new top (its clock arrivals and views), and the run
record "Release 2.0" with the figures against release 1.4. Known so far:

- The lane's products stay one stage and close only with the placement's
  repair. The two cuts that were measured took the lane past the floorplan
  check's 59%, and the lane stands at 58.2% of its core after placement.
- Synthesis draws the front end's grant loop anew with every change of
  text: -65.2 ps with ideal clocks for release 2.0's RTL, though it closes
  with +73.7 ps after the clock tree. The top's counters read -35.4 ps
  with ideal clocks after the ports' change (-5.0 ps in run 21) and close
  after the placement's repair.
- The SLVT share rose with the clock: 12.65%, 12.61% and 10.38% of the
  cells against 9.85%, 9.61% and 6.59% at 943 ps (limit 25%).

## Releases

Releases 1.0 to 1.4 close `pix_ready`, `res_valid` and `apb_pready` one
edge later than the interface specification now gives, at the fourth edge
after their reset falls.

Release 1.0 is commit d8e22c3, whose clean `make signoff` is run 11 and
whose figures are recorded in commit 5cd122a. `signoff run --release` on
that build gives SIGNOFF PASS for the lane, the front end and the top.

Release 1.1 is commit 47246f3: release 1.0 with ECO 1, the confidence floor
(a `FLOOR` register at APB offset 0x018, interface specification,
"Confidence floor"), applied as a patch to a copy of the RTL and as a
scripted stage on the released top's routed database. Its clean `make
signoff` is run 14, recorded in commit ce61002: the lane, the front end,
the released top and the ECO's top give SIGNOFF PASS (27, 27, 29 and 30
checks), and `--release` passes on all four (28, 28, 30 and 31). The ECO
added 210 cells (goal 250), moved none and rerouted 351 nets (goal 500).
Its power is 107.69 mW, its setup +21.0 ps and hold +7.4 ps. To rebuild
it, check out its commit into an empty folder and run its own flow:

    git clone REPOSITORY pcc-1.1 && cd pcc-1.1 && git checkout 47246f3
    make -j3 signoff

Its flow, patches and scripts run in that commit, and a copy of them is
kept under `eco/eco1` and `tools/eco`, outside the build. The sign-off's
lock check compares a checkout with the present lock, whose bench is
release 1.2's, so on release 1.1's checkout the lock check fails while the
rest of its sign-off stands as recorded.

Release 1.2 is release 1.1's function with less power (design plan,
"Release 1.2: power"). ECO 1 is folded into the RTL of `u_apb`,
`u_command` and `u_output`, where the flow places the floor like any other
logic, and the two-cycle path on the core reset that the ECO needed is gone.
Every SRAM macro has a clock gate in its wrapper, and each lane reuses the
coefficient word of an unchanged zone (interface specification, "Macro
clocks and coefficient reuse"). Its clean `make signoff` is run 16, from
commit acff1fc, whose figures are recorded in commit cf6230d: SIGNOFF PASS
for the lane, the front end and the top (28, 28 and 29 checks), and 29, 29
and 30 with `--release`. The directed tests of the new logic are an extra
bench, which `--release` leaves out; there the released bench alone
catches 11 of the 15 mutants of that logic. To rebuild it, check out its
commit into an empty folder and run its own flow:

    git clone REPOSITORY pcc-1.2 && cd pcc-1.2 && git checkout acff1fc
    make -j3 signoff

As with release 1.1, the lock check of that checkout compares it with the
present lock, whose pending list is release 1.3's.

Release 1.3 is release 1.2's function, RTL and bench with a new base for
the layout (design plan, "Release 1.3: pin tables and spare cells"). Every
signal pin stands where its level's pin table puts it (integration notes,
"Pin order"), the scan stitch moves no pin, and every level has spare
cells: 350 per lane, 200 in the front end and 250 at the top, in clusters
of inverters, buffers, NAND, NOR, AND, OR, XOR, AOI and OAI gates, four
scan flops and a clock gate with their tie cells. The front end's power
straps moved to take its static drop from 0.44% to 0.22%, and the routed
repair aims at 6 ps of setup. Its clean `make signoff` is run 18, from
commit 8207a8c: SIGNOFF OPEN at every level with only the frozen
comparison of the pins open, which the sign-off cannot run on the pin
table's start (`tool:` row; `make check-pins` stands in), and `--release`
fails on that item (at the top also on the levels check, which reads the
partitions' verdicts). The figures are recorded in commit 6451dd8, and the
commits after 8207a8c change only documents, pictures, the pin pages and
the check that holds them to their tables. To rebuild it:

    git clone REPOSITORY pcc-1.3 && cd pcc-1.3 && git checkout 8207a8c
    make -j3 signoff

Release 1.3.1 is release 1.3 with the hard macros in every level's start
and the top's spare cells beside the logic of the next change (design
plan, "Release 1.3.1"). Its layouts of the partitions are release 1.3's.
Its clean `make signoff` is run 19, from commit 9ef403e: SIGNOFF PASS for
the lane, the front end and the top (29, 29 and 30 checks), and
`--release` passes on all three (30, 30 and 31). Its figures are recorded in
the record "Release 1.3.1" and the commit that adds it. To rebuild it:

    git clone REPOSITORY pcc-1.3.1 && cd pcc-1.3.1 && git checkout 9ef403e
    make -j3 signoff

The lock check of a release 1.3 or 1.3.1 checkout compares it with the
present lock, as for the earlier releases.

Release 1.4 is release 1.3.1 with ECO 2, the class remap of `FLOOR`
(design plan, "Release 1.4"). Its RTL, model and bench changes are the
patches `eco/rtl.patch` and `eco/tb.patch`, applied to a copy; the stage
`flow/eco2.tcl` maps the patch onto the top's spares in release 1.3.1's
routed database and `flow/eco2_repair.tcl` repairs hold with spare
buffers. The patches, the stage and the configuration `pcc_top_eco2` run
in its commit, and a copy of them is kept under `eco/eco2` and `tools/eco`,
outside the build. Its clean `make signoff` is run 20,
from commit c14dfb3: SIGNOFF PASS for the lane, the front end, release
1.3.1's top and the ECO's top (29, 29, 30 and 30 checks), and `--release`
passes on all four (30, 30, 31 and 31 checks). Its top's hand-off views
come from the ECO's database. To rebuild it:

    git clone REPOSITORY pcc-1.4 && cd pcc-1.4 && git checkout c14dfb3
    make -j3 signoff

## RTL changes

The RTL was frozen at commit e634000 for release 1.0. Release 1.2 changes
it for the reasons in run 14's power report (record "Release 1.2") and
folds in ECO 1; each change gives its reason in its commit message.
Releases 1.3 and 1.3.1 keep release 1.2's RTL, and release 1.4's change is
the patch `eco/rtl.patch` to a copy in its commit (kept under `eco/eco2`),
since the lock then held `rtl/` at release 1.2. Release 2.0 lifts the RTL
lock. Commit dd647bf folds release 1.4's remap into `rtl/` and moves `clk`
to 870 ps, commit fbc6ca1 decides the front end's retire from registered
flags, and commit fcfba15 keeps the lane's row sums in carry-save form;
each names the trial's path that it cuts. Commit 017be51 gates the stream
and APB ports with their domain's synchronized reset, and commit 8e7637a
arms the partitions' own checks at the first reset; each gives its failing
test in its message. The outline is frozen as before: the die is 390 x 260
um (101,400 um2, 3:2), the front end 192 x 111 um and each lane 160 x 55
um, as the design plan derives them.

## Building

Required tools: the `signoff` command (the project's sign-off), the team's
synthesis, layout, simulation and equivalence tools, OpenROAD (pictures),
Verilator, Python 3 and GNU make. The [tool notes](tools/README.rst) name
the tools, their versions and which one runs each step; everything that is
specific to them lives in `tools/`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the bench and the directed bench with mutants and coverage through sign-off, the four-state check after reset, the unit tests of the counter carry and of the lane's distance unit, the test of the ports through resets and its bad cases, synthesis of every level, floorplan and placement of the front end with its checks, the pin tables and start DEFs against their generator and its bad case, equivalence of the placed front end and of the synthesized lane and top with their RTL, early sign-off of every level, the floorplan checks, the directed bench with strict macro models and its bad case, the mutants of the macro gates and coefficient reuse, and the mutants of the class remap. It prints `N passed, N failed`. |
| `make sim` | Every bench run in the simulator |
| `make synth` | Synthesis of every level |
| `make signoff` | Every level rebuilt to GDS, the sign-off command on each, and every own check below; `make -k signoff SIGNOFF_KEEP_GOING=1` runs all of them before it fails |
| `make place-LEVEL` | Floorplan and placement of `pcc_lane`, `pcc_frontend` or `pcc_top` (the top waits for both partitions' routed abstracts) |
| `make finish-LEVEL` | A level through clock tree, routing, the routed repair (`eco-LEVEL`) and fill to GDS; the top's GDS takes in the partitions' |
| `make abstract-LEVEL` | Abstract of a routed level for the level above: LEF, Liberty at SS, TT and FF |
| `make handoff`, `handoff-bad` | Hand-off views of every level under `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode, and the check that they agree |
| `make pin-tables` | The pin order of every level, written under `doc/pins` from its pin table |
| `make pin-assign-check`, `pin-assign-check-bad` | The committed pin tables, start DEFs (die, rows, macros and pins from the pin and macro tables) and pin pages against their generators; the same on a copy with one macro moved by a site |
| `make htree-pcc_top`, `check-tap-spread` | The top's H-tree, and its tap spread on the routed and extracted top |
| `make flat-timing`, `flat-timing-bad` | Flat timing of all levels at SS and FF: slack, insertion, skew across both levels and the partition budgets |
| `make scan-sim`, `xcheck`, `unit`, `check-shares-LEVEL` | Scan shift through every chain, control outputs known after reset, counter carry, the distance unit against the model and the ports through resets, SLVT and hold-buffer shares |
| `make check-floorplan` | The floorplan and scan check on every placed level, and on its bad case |
| `make trial-LEVEL` | The worst setup path of each unit and kind of a placed level, before and after the placement's repair and after the clock tree |
| `make remap-mutants` | The mutants of the class remap, each planted in a copy of the RTL and run against the bench lines that set the remap or read `FLOOR` back |
| `make gating-strict`, `gating-strict-bad`, `gating-mutants` | The directed bench of the macro gates and coefficient reuse with strict macro models, its planted stale-word fault, and the mutants of that logic against both benches |
| `make macro-neighbours-LEVEL`, `clock-arrivals-LEVEL` | Each macro's clock arrival and its worst hold and setup against the registers around it; the mean clock arrival at a level's own registers |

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
