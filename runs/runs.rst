Runs
====

Each row is one run of the flow from a clean build folder, named by the
commit whose files it used. Slack is at SS in functional mode, with 5% OCV
and 30 ps of setup uncertainty, on estimated parasitics before the clock
tree (ideal clocks). Hold at placement has no clock tree and no hold repair
yet, so it is shown but not judged. Overflow is the global router's total
congestion after its first pass. Area is the standard-cell area without the
macros. From run 4 on, slack and hold are those of the sign-off run, on
extracted parasitics at SS and FF. Figures that rest on the SRAMs'
typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1
     - 5bffb01
     - front end
     - synthesis
     - +4.6
     - 0
     - n/a
     - n/a
     - n/a
     - 1,875
   * - 1
     - 5bffb01
     - lane
     - synthesis
     - +1.7
     - 0
     - n/a
     - n/a
     - n/a
     - 2,675
   * - 1
     - 5bffb01
     - top
     - synthesis
     - +1.1
     - 0
     - n/a
     - n/a
     - n/a
     - 1,500
   * - 2
     - 5bffb01
     - front end, 160 x 99 um
     - global placement, first global route
     - +50.7
     - 0
     - -11.4
     - 49,322
     - not run
     - 2,395
   * - 2
     - 5bffb01
     - lane, 160 x 55 um
     - global placement, first global route
     - +28.5
     - 0
     - -10.7
     - 5,019
     - not run
     - 3,023
   * - 2
     - 5bffb01
     - top, 390 x 260 um
     - global placement, first global route
     - +73.5
     - 0
     - -10.0
     - 0
     - not run
     - 2,223
   * - 3
     - 7e6e00b
     - front end, 192 x 111 um
     - global placement, first global route
     - +32.5
     - 0
     - -9.0
     - 309
     - not run
     - 2,404
   * - 4
     - 09d2740
     - lane, 160 x 55 um
     - GDS, whole sign-off: SIGNOFF PASS (27 checks)
     - +12.8
     - 0
     - +8.0
     - 0
     - 0 beyond stock
     - 3,126
   * - 5
     - 7dd84c4
     - front end, 192 x 111 um
     - GDS, whole sign-off: SIGNOFF PASS
     - +8.6
     - 0
     - +7.5
     - 0
     - 0 beyond stock
     - 2,508
   * - 6
     - f2b0dc6
     - top, 390 x 260 um
     - own clock tree, detailed route failed (186 markers)
     - +62.7
     - 0
     - +10.9
     - 0
     - not run
     - n/a
   * - 7
     - 523a3ba, front end 1.97 um lower
     - top, 390 x 260 um
     - GDS, whole sign-off: FAIL (netlist names, via stacks)
     - +72.8
     - 0
     - +10.5
     - 0
     - 2 rules (M6 width, V6 spacing)
     - 2,404
   * - 8
     - e62f8b3
     - lane, 160 x 55 um
     - GDS, whole sign-off: SIGNOFF PASS (27 checks)
     - +15.9
     - 0
     - +1.2
     - 0
     - 0 beyond stock
     - 3,191
   * - 8
     - e62f8b3
     - top, 390 x 260 um
     - GDS, whole sign-off: FAIL (structure, crossings, levels)
     - +86.1
     - 0
     - +5.2
     - 0
     - 0 beyond stock
     - 2,359
   * - 9
     - e664214, clean checkout
     - lane, 160 x 55 um
     - GDS, whole sign-off: SIGNOFF PASS (28 checks)
     - +15.9
     - 0
     - +1.2
     - 0
     - 0 beyond stock
     - 3,191
   * - 9
     - e664214, clean checkout
     - front end, 192 x 111 um
     - GDS, whole sign-off: SIGNOFF PASS (28 checks)
     - +5.5
     - 0
     - +0.2
     - 0
     - 0 beyond stock
     - 2,562
   * - 9
     - e664214, clean checkout
     - top, 390 x 260 um
     - GDS, whole sign-off: FAIL (static drop 8.16%)
     - +99.2
     - 0
     - +5.8
     - 0
     - 0 beyond stock
     - 2,373
   * - 10
     - 2bbae0c, before it was committed
     - lane, 160 x 55 um
     - GDS, whole sign-off: SIGNOFF PASS (28 checks)
     - +8.7
     - 0
     - +5.5
     - 0
     - 0 beyond stock
     - 3,131
   * - 10
     - 2bbae0c, before it was committed
     - front end, 192 x 111 um, 0.216 um straps
     - GDS, whole sign-off: FAIL (record only: cell area moved)
     - +2.1
     - 0
     - +4.7
     - 0
     - 0 beyond stock
     - 2,487
   * - 10
     - 2bbae0c, before it was committed
     - top, 390 x 260 um, new power grid
     - GDS, whole sign-off: FAIL (DRC: M4.W.3, M7.W.3 on power vias; static drop 1.64% passes)
     - +45.1
     - 0
     - +8.0
     - 0
     - 2 rules (M4 and M7 widths)
     - 2,270
   * - 11
     - d8e22c3, clean checkout (release 1.0)
     - lane, 160 x 55 um
     - GDS, whole sign-off: SIGNOFF PASS (27 checks, record written)
     - +8.7
     - 0
     - +5.5
     - 0
     - 0 beyond stock
     - 3,131
   * - 11
     - d8e22c3, clean checkout (release 1.0)
     - front end, 192 x 111 um
     - GDS, whole sign-off: SIGNOFF PASS (27 checks, record written)
     - +8.0
     - 0
     - +7.3
     - 0
     - 0 beyond stock
     - 2,518
   * - 11
     - d8e22c3, clean checkout (release 1.0)
     - top, 390 x 260 um
     - GDS, whole sign-off: SIGNOFF PASS (29 checks, record written)
     - +87.6
     - 0
     - +6.5
     - 0
     - 0 beyond stock
     - 2,269
   * - 12
     - 412b628, clean checkout (release 1.1)
     - lane, 160 x 55 um
     - GDS, whole sign-off: SIGNOFF PASS (27 checks, record written), as run 11
     - +8.7
     - 0
     - +5.5
     - 0
     - 0 beyond stock
     - 3,131
   * - 12
     - 412b628, clean checkout (release 1.1)
     - front end, 192 x 111 um
     - GDS, whole sign-off: SIGNOFF PASS (27 checks, record written), as run 11
     - +8.0
     - 0
     - +7.3
     - 0
     - 0 beyond stock
     - 2,518
   * - 12
     - 412b628, clean checkout (release 1.1)
     - top, 390 x 260 um
     - GDS, whole sign-off: SIGNOFF PASS (29 checks, record written), as run 11
     - +87.6
     - 0
     - +6.5
     - 0
     - 0 beyond stock
     - 2,269
   * - 12
     - 412b628, clean checkout (release 1.1)
     - top after ECO 1, 390 x 260 um
     - GDS, whole sign-off: 29 checks pass, the goal on cells added missed (277 against 250, pending)
     - +21.4
     - 0
     - +7.0
     - 0
     - 0 beyond stock
     - 2,299
   * - 13
     - ef5d5f8, clean checkout
     - top after ECO 1, 390 x 260 um
     - GDS, whole sign-off: 29 checks pass; goals fail only on the pending row of the goal now met (210 cells added against 250)
     - +21.0
     - 0
     - +7.4
     - 0
     - 0 beyond stock
     - 2,291
   * - 14
     - 47246f3, clean checkout (release 1.1)
     - lane, 160 x 55 um
     - GDS, whole sign-off: SIGNOFF PASS (27 checks, record written), as run 11
     - +8.7
     - 0
     - +5.5
     - 0
     - 0 beyond stock
     - 3,131
   * - 14
     - 47246f3, clean checkout (release 1.1)
     - front end, 192 x 111 um
     - GDS, whole sign-off: SIGNOFF PASS (27 checks, record written), as run 11
     - +8.0
     - 0
     - +7.3
     - 0
     - 0 beyond stock
     - 2,518
   * - 14
     - 47246f3, clean checkout (release 1.1)
     - top, 390 x 260 um
     - GDS, whole sign-off: SIGNOFF PASS (29 checks, record written), as run 11
     - +87.6
     - 0
     - +6.5
     - 0
     - 0 beyond stock
     - 2,269
   * - 14
     - 47246f3, clean checkout (release 1.1)
     - top after ECO 1, 390 x 260 um
     - GDS, whole sign-off: SIGNOFF PASS (30 checks, record written)
     - +21.0
     - 0
     - +7.4
     - 0
     - 0 beyond stock
     - 2,291
   * - 15
     - ed78718, clean checkout
     - lane, 160 x 55 um
     - GDS, whole sign-off: SIGNOFF FAIL on coverage and mutants, whose extra bench lacked the top's RTL
     - +6.4
     - 0
     - +5.5
     - 0
     - 0 beyond stock
     - 3,150
   * - 15
     - ed78718, clean checkout
     - front end, 192 x 111 um
     - GDS, whole sign-off: SIGNOFF FAIL as the lane's
     - +0.6
     - 0
     - +3.5
     - 0
     - 0 beyond stock
     - 2,452
   * - 15
     - ed78718, clean checkout
     - top, 390 x 260 um
     - GDS; sign-off not run, since it waits for the partitions'
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 2,335
   * - 16
     - acff1fc, clean checkout (release 1.2)
     - lane, 160 x 55 um
     - GDS, whole sign-off: SIGNOFF PASS (28 checks, record written), layout as run 15
     - +6.4
     - 0
     - +5.5
     - 0
     - 0 beyond stock
     - 3,150
   * - 16
     - acff1fc, clean checkout (release 1.2)
     - front end, 192 x 111 um
     - GDS, whole sign-off: SIGNOFF PASS (28 checks, record written)
     - +0.6
     - 0
     - +3.5
     - 0
     - 0 beyond stock
     - 2,452
   * - 16
     - acff1fc, clean checkout (release 1.2)
     - top, 390 x 260 um
     - GDS, whole sign-off: SIGNOFF PASS (29 checks, record written), run again after the disk filled
     - +77.5
     - 0
     - +10.7
     - 0
     - 0 beyond stock
     - 2,335
   * - 17
     - 1b6b02f, clean checkout (release 1.3)
     - lane, 160 x 55 um
     - GDS, whole sign-off: SIGNOFF OPEN (28 checks, the frozen item open); stopped during the front end's sign-off, the top's spare cluster beside ``u_apb`` on ``clk``
     - +9.5
     - 0
     - +10.7
     - 0
     - 0 beyond stock
     - 3,207
   * - 18
     - 8207a8c, clean checkout (release 1.3)
     - lane, 160 x 55 um
     - GDS, whole sign-off: SIGNOFF OPEN (28 checks, record written, the frozen item open), layout as run 17
     - +9.5
     - 0
     - +10.7
     - 0
     - 0 beyond stock
     - 3,207
   * - 18
     - 8207a8c, clean checkout (release 1.3)
     - front end, 192 x 111 um
     - GDS, whole sign-off: SIGNOFF OPEN (28 checks, record written, the frozen item open)
     - +8.2
     - 0
     - +7.5
     - 0
     - 0 beyond stock
     - 2,532
   * - 18
     - 8207a8c, clean checkout (release 1.3)
     - top, 390 x 260 um
     - GDS, whole sign-off: SIGNOFF OPEN (28 checks, record written, the frozen item and the levels check open)
     - +105.6
     - 0
     - +11.6
     - 0
     - 0 beyond stock
     - 2,296
   * - 19
     - 9ef403e, clean checkout (release 1.3.1)
     - lane, 160 x 55 um
     - GDS, whole sign-off: SIGNOFF PASS (29 checks, record written), layout as run 18
     - +9.5
     - 0
     - +10.7
     - 0
     - 0 beyond stock
     - 3,207
   * - 19
     - 9ef403e, clean checkout (release 1.3.1)
     - front end, 192 x 111 um
     - GDS, whole sign-off: SIGNOFF PASS (29 checks, record written), layout as run 18
     - +8.2
     - 0
     - +7.5
     - 0
     - 0 beyond stock
     - 2,532
   * - 19
     - 9ef403e, clean checkout (release 1.3.1)
     - top, 390 x 260 um
     - GDS, whole sign-off: SIGNOFF PASS (30 checks, record written), spares in 11 clusters from the trial
     - +84.1
     - 0
     - +5.2
     - 0
     - 0 beyond stock
     - 2,321
   * - 20
     - c14dfb3, clean checkout (release 1.4)
     - lane, front end and top
     - GDS, whole sign-off of each: SIGNOFF PASS (29, 29 and 30 checks), layouts as run 19
     - as run 19
     - 0
     - as run 19
     - 0
     - 0 beyond stock
     - as run 19
   * - 20
     - c14dfb3, clean checkout (release 1.4)
     - top with ECO 2, 390 x 260 um
     - ECO 2 in the spares, GDS, whole sign-off: SIGNOFF PASS (30 checks, record written)
     - +82.5
     - 0
     - +4.5
     - 0
     - 0 beyond stock
     - 2,321
   * - 21
     - 01a21e5 (trial at 870 ps)
     - lane
     - placement, then clock tree, routing and routed repair
     - +25.9 placed, +8.9 routed
     - 0
     - +6.3 routed
     - n/a
     - 0 router markers
     - 2,728 synthesized
   * - 21
     - 01a21e5 (trial at 870 ps)
     - front end
     - placement, then clock tree, routing and routed repair
     - +40.6 placed, +7.4 routed
     - 0
     - +4.5 routed
     - n/a
     - 0 router markers
     - 1,875 synthesized
   * - 21
     - 01a21e5 (trial at 870 ps)
     - top
     - placement on the trial's partitions
     - +74.6
     - 0
     - +0.5 (no hold repair yet)
     - n/a
     - n/a
     - 1,542 synthesized
   * - 22
     - fcfba15 (release 2.0's RTL)
     - lane
     - placement, then clock tree, routing and routed repair
     - +21.7 placed, +12.7 routed
     - 0
     - +12.6 routed
     - n/a
     - 0 router markers
     - 2,805 synthesized
   * - 22
     - fcfba15 (release 2.0's RTL)
     - front end
     - placement, then clock tree, routing and routed repair
     - +47.0 placed, -2.7 routed
     - -2.7 routed
     - +6.0 routed
     - n/a
     - 0 router markers
     - 1,899 synthesized
   * - 22
     - fcfba15 (release 2.0's RTL)
     - top
     - placement on run 22's partitions
     - +70.9
     - 0
     - -0.4 (no hold repair yet)
     - n/a
     - n/a
     - 1,542 synthesized
   * - 23
     - 53566bf, in the build folder of run 22 (before the ports' reset gates)
     - lane
     - GDS, whole sign-off: every check passed but record (runs/signoff.csv then held 943 ps figures); no record, reports not kept
     - +14.8
     - 0
     - +11.3
     - 0
     - 0 beyond stock
     - n/a
   * - 23
     - 53566bf, in the build folder of run 22 (before the ports' reset gates)
     - front end
     - GDS, whole sign-off: every check passed but record; no record, reports not kept
     - +5.6
     - 0
     - +5.4
     - 0
     - 0 beyond stock
     - n/a
   * - 23
     - 53566bf, in the build folder of run 22 (before the ports' reset gates)
     - top
     - GDS, whole sign-off: every check passed but levels and record; no record, reports not kept
     - +46.9
     - 0
     - +11.7
     - 0
     - 0 beyond stock
     - n/a
   * - 24
     - 3570220, clean checkout
     - lane and front end
     - GDS, whole sign-off of each: SIGNOFF PASS (29 and 29 checks, record written), layouts as run 23
     - +14.8 and +5.6
     - 0
     - +11.3 and +5.4
     - 0
     - 0 beyond stock
     - 3,346 and 2,531
   * - 24
     - 3570220, clean checkout
     - top, 390 x 260 um
     - GDS, whole sign-off: SIGNOFF FAIL (29 passed, gatesim failed from a random start before the reset; record written)
     - +25.0
     - 0
     - +10.0
     - 0
     - 0 beyond stock
     - 2,250
   * - 25
     - 6690c0c, clean checkout
     - lane, front end and top
     - GDS, whole sign-off of each: SIGNOFF PASS (29, 29 and 30 checks, record written), layouts as run 24
     - as run 24
     - 0
     - as run 24
     - 0
     - 0 beyond stock
     - as run 24

Each picture in ``runs/pictures`` is that of the latest run that drew it:
the placed levels from run 22 and the others from run 25. The records of
earlier runs show them as they stood at those records' commits.

Records of the runs that decided something:

- First synthesis: cell counts, ``CLASSES`` and the partition sizes.
- First placement: placed timing of every level and the front end's
  congestion (review finding R2).
- Front-end floorplan: the trials that took the front end's first global
  route from 49,322 to 309.
- Mutants of the first bench: the four survivors and the tests that now
  catch three of them.
- Lane to GDS: clock tree, routing, GDS and the lane's whole sign-off run.
- Front end to GDS: the same for the front end.
- Top assembly: placement, H-tree, tap spread and the top's own tree.
- Top to GDS: routing under the keep-out, the shared insertion target,
  the routed repair, flat timing and the whole sign-off of every level.
- Top's static drop: where the drop accrued, the grid sized from it, the
  partitions' rebuild and the margins of the routed repair.
- Front-end floorplan, second look: two further arrangements of the front
  end and why run 3's stays.
- Release 1.0: the clean sign-off of every level, the own checks and the
  release runs.
- Timing models in both read orders: what the partitions' views lose by
  reading their constraints before the parasitics (nothing in the tables,
  up to 8.2 ps of reference arrival).
- ECO 1: the confidence floor on the routed top, its patch, the placement
  of the new cells and the trials behind it, the reset path and its proof,
  the new paths and the frozen check (runs 12 to 14).
- Release 1.2: the power report behind the macro clock gates and the
  coefficient reuse, the power of every level before and after, the
  gates' placement and tree, the H-tree's obstructions, and the tests and
  mutants of the new logic (runs 15 and 16).
- Release 1.3: the pin tables and what changed from release 1.2, the scan
  chains at fixed pins and the scan budget, the spare cells and their
  congestion, the cause of the front end's drop, and the figures before
  and after (runs 17 and 18).
- Release 1.3.1: the start with the macros and the frozen check, the
  trial of release 1.4's remap at the buffer's head and at its write side,
  the top's spares from it, the cause of ``pclk``'s late arrival, and the
  figures against run 18 (run 19).
- Release 1.4: ECO 2 in the top's spares, the spares taken, the hold
  repair, every new net's length and slack, the frozen check and the
  figures against release 1.3.1 (run 20).
- ECO 2's spares and nets: the tables that ``make record-eco2-tables``
  wrote from run 20's ECO at commit c14dfb3, where that target and its
  script live.
- Speed grade trial: release 1.4's function synthesized and placed at
  870 ps, every unit's worst path before and after the placement's repair
  and after the clock tree, and what it decided for the RTL (run 21).
- Release 2.0, the RTL at 870 ps, placed: the front end's retire from
  registered flags, the lane's row sums in carry-save form, the lane cuts
  measured and not taken, every level's worst paths before and after, and
  the placed pictures (run 22).
- Ports in a reset, and the head signed off at 870 ps: the stream and APB
  ports that stayed open in the first cycle of a reset, their fix and
  test, the partitions' checks that judged power-up values, and the head's
  first whole sign-off at 870 ps (runs 24 and 25).
- Workload over seeds 1 to 60: the product-image workload's rate for each
  of sixty seeds, against seed 1's 3.809.
