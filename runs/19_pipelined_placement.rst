Release 2.0: the RTL at 870 ps, placed
======================================

Run 22 is ``make synth``, the partitions through routing, the routed repair
and their abstracts, ``make place-pcc_top`` and ``make trial-LEVEL`` for
every level on commit fcfba15, the RTL of release 2.0 after the two changes
that the trial (record "Speed grade trial", run 21) asked for. Slacks are at
SS with 5% OCV and 30 ps of setup uncertainty, on placement parasitics,
with ideal clocks before the clock tree and propagated ones after it. The
top was placed on this run's own partition abstracts.

The changes
-----------

The front end's ready rule was the one class that failed before the
placement's repair in the trial (-3.6 ps), with the reorder buffer's live
bits and the retire pointer behind it in synthesis. All three waited for the
retire, which decoded each lane's merged label index against the read slot
in its own cycle, ANDed the four lanes and then drove about 50 loads, so it
settled near 590 ps. Commit fbc6ca1 registers, a cycle ahead, whether the
head entry and the one after it are live and labeled in every lane, and the
registered retire picks one of the two; the occupancy is summed both ways
ahead of the retire. The ports, the latency and the ready rule are
unchanged (19 more flops). A bench outside the repository ran the new and
the old front end side by side at every port on 16 seeds, with resets, load
reads and ready held low, and saw no difference.

The lane's stage 6 row sums had the worst slack before the repair in the
trial (-17.7 ps), and the products, squares and limit compare stood beside
them at the repair's margin, closed by SLVT swaps. Commit fcfba15 keeps row
0 in carry-save form in stage 6 (one full adder per bit, no carry chain)
and does every row's carry-propagate add in stage 7, which had about
+300 ps. No stage is added, and the unit was checked bit for bit against the
old one on 200,008 items and proved equal to it. It costs 176 flops.

Two further cuts of the lane were built and measured, and not taken:

==============================================  =======  ===========  ==================  ==============
Variant                                         Flops    Cell area    Utilization placed  Products, placed
==============================================  =======  ===========  ==================  ==============
Release 1.4's RTL (trial)                       3,499    2,728 um2    56.8%               +29.7 ps
Row sums in carry-save form (taken)             3,675    2,805 um2    58.2%               +21.7 ps
and each product split in two halves            4,019    2,909 um2    60.6%               +22.6 ps
Products as carry-save trees written in RTL     3,699    3,081 um2    61.8% at the start  not placed
Difference copies, limit flags a stage ahead    3,755    2,828 um2    57.2% at the start  +23.7 ps
==============================================  =======  ===========  ==================  ==============

The floorplan check allows the lane 54 +- 5%, measured on the placed
netlist. Splitting the products passes 59% and gained nothing, because
synthesis built the two narrow products with ripple adders (stage 5 still
+5.2 ps before the repair). Carry-save trees written in the RTL keep
synthesis from its own multiplier and cost about 1,450 more full adders.
The per-product difference copies and the limit flags a stage ahead cost
256 flops and left the products and the limit compare as they were. The
products therefore stay one stage, closed by the repair, as the trial
allows.

Before and after
----------------

=========================  ==============  ==============  ==============
Figure                     Lane            Front end       Top
=========================  ==============  ==============  ==============
Synthesis cells            18,418 / 18,919  10,393 / 10,604  9,200 / 9,200
Synthesis flops            3,499 / 3,675   3,676 / 3,695   3,282 / 3,282
Cell area (um2)            2,728 / 2,805   1,875 / 1,899   1,542 / 1,542
Floorplan utilization      55.0 / 56.7%    22.0 / 22.3%    4.0 / 4.0%
Worst before repair (ps)   -17.7 / +3.2    -3.6 / -15.3    +46.3 / +47.3
Worst placed (ps)          +25.9 / +21.7   +40.6 / +47.0   +74.6 / +70.9
After the clock tree (ps)  +12.8 / +12.1   +9.4 / -35.7    not run
Hold after the tree (ps)   -1.3 / +11.4    +5.1 / +4.6     not run
SLVT after the tree        14.67 / 13.51%  9.47 / 10.03%   not run
Routed repair (ps)         +8.9 / +12.7    +7.4 / -2.7     not run
Routed hold (ps)           +6.3 / +12.6    +4.5 / +6.0     not run
=========================  ==============  ==============  ==============

Each cell gives the trial's figure, then this run's. The top's RTL is
unchanged; its figures move with the partitions' abstracts. At its first
synthesis the new lane has 18,919 cells with ``CLASSES`` = 4, the largest
value that the specification accepts and still the nearest to the planned
24,000 cells (run 1 counted fewer for 2 and 3), so ``CLASSES`` stays 4. Every level is
placed within 5% of the period, as release 2.0's second part requires to
start: the worst placed slack is +21.7 ps in the lane, +47.0 ps in the
front end and +70.9 ps at the top.

Worst paths by unit, after the placement's repair and, for the
partitions, after the clock tree (ps):

==================================  ======  ======  ======  ======
Lane unit (stage)                   Before  Placed  Tree    Trial
==================================  ======  ======  ======  ======
Products (5)                        +3.2    +21.7   +23.9   +26.8
Squares (8)                         +16.3   +24.8   +26.7   +31.9
Row adds, scale and clamp (7)       +20.1   +25.9   +52.4   +320.4
Limit compare (10)                  +12.5   +28.0   +27.3   +28.1
Distance sum (9)                    +40.4   +41.4   +32.7   +72.8
Nearest candidate                   +18.9   +47.1   +30.6   +31.8
Row sums (6)                        +577.1  +578.2  +508.4  +35.0
Result, load and pixel ports        +27.7   +29.8   +14.2   +15.0
==================================  ======  ======  ======  ======

==================================  ======  ======  ======  ======
Front-end unit                      Before  Placed  Tree    Trial
==================================  ======  ======  ======  ======
Lane ports                          -15.3   +47.0   -38.4   +10.3
Lane request queues                 -8.5    +93.7   +32.8   +41.0
Grant loop, head to head            -8.5    +93.7   +73.7   +48.8
Ready rule                          +142.5  +244.6  +114.1  +37.8
Reorder buffer live bits            +140.9  +147.1  +174.1  +91.2
Retire pointer and slot             +187.5  +184.3  +207.3  +161.5
Clock gate enables                  +144.8  +155.9  +5.6    +22.5
Pixel and load ports                +31.7   +66.2   +5.6    +6.6
==================================  ======  ======  ======  ======

The front end's ready rule, live bits and retire now stand far from the
clock at every stage. Its grant loop gained 25 ps after the clock tree
(+73.7 ps), though synthesis drew it anew: before the repair the loop's
head registers read -8.5 ps, against +39.6 ps in the trial, with the RTL of
the grant unchanged. Synthesis shows the same, -65.2 ps on the loop with
ideal clocks against -11.0 ps (its 26th endpoint) for release 1.4's RTL.
Equivalent texts of the same RTL gave -5 to -77 ps there, so the figure
follows synthesis's choices more than the logic.

What is still open
------------------

The front end's lane output ports fall to -38.4 ps after its clock tree
and -2.7 ps after its routed repair (``lane0_data[7]``), where the trial
had +10.3 and +7.4 ps. Their RTL did not change. The port registers sit
behind the lane output gate, whose branch clocks them about 44 ps after the
mean arrival that the port budget counts from, and in this placement the
output buffer and inverter of ``lane0_data[7]`` stand far from the pin
(69 ps on 7.7 fF). The pixel gate's enable, which comes straight from the
``pix_valid`` port, keeps only +5.6 ps after the tree (+22.5 ps in the
trial). Both are items for the closure of release 2.0, with the sign-off of
every level, flat timing, the top's routing and hold at FF.

Checks on this run's layouts: ``make scan-sim`` (22 chains of the three
levels shift with the traced length and polarity) and ``scan-sim-bad``,
and ``make check-floorplan`` (every level passes; the lane at 58.2% of its
core after placement, the front end's 24.0% listed as pending) passed.

Tests of the RTL
----------------

``.ci/run`` in a clean clone of commit cbafe8c, with an empty home folder,
ended with 18 passed, 0 failed in about 18 minutes: the locked bench's
twelve runs (21 cycles, 3.809 pixels per cycle, also with the remap set),
coverage (99.7% of lines and 98.7% of branches by the design's own bench),
the top's mutant draw, the gating tests with strict macro models and their
15 mutants, the remap's 27 mutants, equivalence of the placed front end and
of the synthesized lane and top, the four-state check and early sign-off
of every level. The partitions' own draws, run with ``--only
lock,design,bench,mutants,coverage``, passed too: the front end's with
every mutant caught, the lane's with the six survivors of release 1.4's
draw (reuse and reset terms that change no result, a stage gate held open,
and bit 2 of a limit multiple).

The top's draw left one survivor in the new logic: bit 1 of row 0's first
product stuck at 1 in the carry-save sum vector, which shifts d2 only when
the row sum crosses a multiple of 16 and no bench pixel showed. The locked
bench cannot change, so a unit test of the distance unit against the
model's ``slot_d2`` and ``ellipsoid_confidence`` now runs in ``make unit``
(431,444 items, directed ones built from the row sums, the clamp and the
limit multiples they need). It fails on that mutant (5,602 items differ),
on the limit-multiple survivor of the lane's draw, and on five other
planted faults. The sign-off's draw counts only its own benches, so both
stay survivors there.

.. image:: pictures/pcc_lane_place.png

.. image:: pictures/pcc_frontend_place.png

.. image:: pictures/pcc_top_place.png
