Pixel color classification engine: design plan
===============================================

The engine sits between the camera aggregator and the ejector controller of
the sorter's vision SoC. Every cycle of the core clock, 1.15 GHz from release
2.0 (1.06 GHz up to release 1.4), it takes four calibrated pixels, looks each
one up in a trained color table, scores it against the ellipsoid classes of
its belt zone and returns a class and a confidence for it. It is built in
ASAP7 as three levels: a top, one front-end partition and four identical lane
partitions. What is seen at the ports and registers is specified in the
interface document; this plan covers how the engine is built, sized, clocked
and laid out.

Levels
------

============  ================  ===============================================================
Level         Instances         Contents
============  ================  ===============================================================
pcc_top       one               Stream ports, input skid, credit counter, output FIFO, APB
                                slave and synchronizers, load engine, class counters, reset
                                synchronizers
pcc_frontend  ``u_frontend``    Quantizer, reorder buffer, lane request queues, bank arbiter,
                                eight table banks, byte select and bank merge
pcc_lane      ``u_lane0`` to    Coefficient read, Mahalanobis distance for ``CLASSES``
              ``u_lane3``       ellipsoids, candidate minimum, merge with the table label
============  ================  ===============================================================

Lane ``n`` always takes pixel slot ``n`` of a beat. The lanes run in lockstep
and never stall. The only place where the data rate changes is the front end,
where a bank conflict holds a lane's request for a cycle. ``CLASSES`` is the
sizing parameter of the lane (2 to 4); it is set from the first synthesis to
the value whose lane comes nearest 24,000 cells.

Data flow
---------

A beat is taken into the input skid on the west edge of the top. When the
front end is ready, a credit is free and the core is not in load mode, the
beat moves into the front end. The front end quantizes each pixel to five bits
per channel, writes the beat into its reorder buffer and queues one table
request per lane. Per bank, the arbiter grants one word per cycle, and every
lane that asks for the granted word is served in the same cycle. Beside each
bank the 128-bit word is cut to the byte that each granted lane needs, so only
32 bits per bank cross the bank row. The bytes are merged per lane and written
back into the reorder buffer, which retires a beat once all four of its labels
are present. The four pixels then go east to the lanes, which read the
coefficients of the pixel's zone, compute the squared distance to each class
ellipsoid and merge the nearest containing class with the table label. The
four results are written together into the 32-beat output FIFO on the east
edge of the top.

Pipeline and latency
--------------------

With no bank conflict and ``res_ready`` high, a beat takes 21 cycles from its
``pix_valid`` handshake (cycle 0) to the first cycle in which ``res_valid``
shows its results. The limit is 26 cycles, and the cycles to spare are for
repeater stages that layout may ask for. A stage added on a lane path goes
into all four lane paths alike, because the top writes the four results into
one FIFO entry.

======  ==========  =======================================================================
Cycle   Level       Stage
======  ==========  =======================================================================
1       top         Input skid register (west strip)
2       front end   Input register, quantize, reorder buffer entry and lane queue entries
3       front end   Bank grant from the queue heads, macro address and enable
4       front end   Macro read, byte select beside each bank, registered
5       front end   Bank merge per lane (8-bit AND-OR of the eight banks), registered
6       front end   Label written into the reorder buffer, retire flags of the next head
7       front end   Retire, output register on the lane ports
8       lane        Input register (color, zone, table cell)
9       lane        Coefficient macro read, or the held word reused for the same zone
10      lane        Coefficient register (mean, factor U, limit, code, valid)
11      lane        Difference from the class mean
12      lane        Six products of the differences and U
13      lane        Row sums: row 0 in carry-save form (a sum and a carry vector)
14      lane        Carry-propagate row adds, scale by 1/16 and clamp
15      lane        Squares
16      lane        Sum of the squares, saturated d2
17      lane        Limit compare, candidate flag and confidence
18      lane        Nearest candidate, lowest slot on a tie
19      lane        Result: merge with the table cell, output register on the lane port
20      top         Output FIFO write, with the class remap
21      top         ``res_data`` register (east strip)
======  ==========  =======================================================================

The bank grant is the path that the plan's risk list names: it compares the
four queue heads pairwise (3-bit bank and 8-bit word), picks a winner per bank
under a rotating priority and drives the macro address within the same cycle.
The grant is also a loop of one cycle, from a lane's head and the priority
through the compares, the winner and the grant to the head's load and back
to the head. A register inside that loop would let a lane see its grant a
cycle late, so each lane would look up at most every other cycle (review
finding D1). The loop therefore stays in one cycle. If the macro pins cannot
be reached at SS, only the macro's address and enable are registered beside
the bank, outside the loop, for one cycle more. At 870 ps the loop closes
after the front end's clock tree, with +48.8 ps in the trial and +73.7 ps
with release 2.0's RTL (section "Release 2.0").

Flow control and buffer depths
------------------------------

Every beat that the top moves into the front end holds a credit until it
leaves on ``res_*``, so nothing after the front end ever needs backpressure.
A credit is taken in cycle 1 and comes back when the beat leaves, in the last
cycle of the table, plus up to two cycles for the pop to reach the credit
counter across the die. At one beat per cycle the credits in use are the
latency and about two more (23 at 21 cycles), so the 32-beat FIFO keeps the
stream at full rate for any pipeline within the 26-cycle limit.

The front end's ready is a register. When it falls, three beats can still be
on their way: the one in its input register, the one taken on the last ready
cycle and the one taken on this one. Ready is therefore asserted only while at
least three reorder buffer entries are free, counting the beat in the input
register as taken (review finding R1). The reorder buffer holds 16 beats: six
are in use at full rate without conflicts, and the rest absorb bursts of
conflicts. Four pixels that need four words of one bank take four cycles, so a
sustained stream of such beats runs at a quarter of the rate with the buffer
full, which the R1 test holds.

On the testbench's product-image workload the engine must reach at least 3.8
pixels per cycle. The workload is a sequence of 36 lines of 2,048 pixels in 64
zones, with one elliptical object of five classes (semi-axes of 6 to 40 pixels
along the line and 3 to 14 lines across it) for every 1,800 pixels on a shaded
belt, sensor noise, and four neighbouring pixels a beat. The rate depends on
the colours, since they decide how often the four pixels of a beat need
different words of one table bank, and on the objects that are drawn. The
table gives the colours that set it. The testbench draws the sequence from
seed 1, sends it without gaps with ``res_ready`` held high, and measures the
rate over the beats that the engine accepts, leaving out the first and the
last 512. The engine reaches 3.809 pixels per cycle on that sequence.
Sequences drawn the same way from seeds 1 to 60 give 3.748 to 3.879, and 26
of the 60 fall below 3.8 (record "Workload over seeds 1 to 60"), so 3.8 is
met on seed 1's sequence and not on every sequence of these colours. Other
colours can give less.

============  ===================  ======================  ======================
Surface       Colour (R, G, B)     Deviation between       Deviation between
                                   objects (R, G, B)       pixels (R, G, B)
============  ===================  ======================  ======================
Belt          44, 50, 48           none                    none
Tomato        186, 56, 42          4.4, 3.1, 2.8           3.7, 2.6, 2.4
Leaf          74, 140, 56          4.0, 4.6, 3.2           3.3, 3.8, 2.7
PET           70, 116, 196         3.6, 3.9, 4.8           3.0, 3.3, 4.0
Straw         204, 182, 96         4.0, 3.6, 4.3           3.3, 3.0, 3.6
Stone         132, 124, 114        0.9, 0.9, 0.9           0.75, 0.75, 0.75
Sensor noise                                               1.5, 1.5, 1.5
============  ===================  ======================  ======================

Colours are in levels of 0 to 255 and deviations are standard deviations in
levels. Every colour, belt and objects alike, is the table's colour times the
gain of its zone. The 64 zones form eight bands of eight, and band ``n`` (0 at
one edge of the belt, 7 at the other) has the gain ``1 - 0.006 (n - 3.5)^2``:
0.9985 in the two middle bands, then 0.9865, 0.9625 and 0.9265 in the two edge
bands, so the edges are lit 7.2% less than the middle. An object takes one of
the five classes with equal chance, its centre uniformly over the pixels of a
line and over lines -8 to 43, and each semi-axis uniformly in whole pixels in
its range. A pixel inside an object has its class's colour, lit half by the
zone of the object's centre and half by its own, plus an offset drawn once for
the object and an offset drawn for the pixel, the two deviations of the table.
For tomato, leaf, PET and straw the offsets lie along the class's ellipsoid in
the lanes' coefficients, so their channels are correlated; the table gives each
channel's deviation. An object blends into the belt over about one pixel at
its edge, and where objects overlap, the one drawn last shows. Every pixel then
takes the sensor noise, roughly normal and independent in each channel, and is
rounded to a whole level within 0 to 255.

At 943 ps that carries eight 8,192-pixel cameras at a
60 kHz line rate (3.93 G pixels per second against 4.24 G at four pixels per
cycle), and the slowest of the 60 sequences still gives 3.97 G. Release 2.0
raises the clock for a 65 kHz line rate (section "Release 2.0").

Clocks, modes and resets
------------------------

======  ========  ==============  ============  ==========================================
Clock   Port      Functional      Scan shift    Notes
======  ========  ==============  ============  ==========================================
core    ``clk``   870 ps          10 ns         Front end, lanes, most of the top
APB     ``pclk``  10 ns           10 ns         APB slave and registers, asynchronous
======  ========  ==============  ============  ==========================================

Every register is a scan register, and every register bank with an enable
sits behind a clock gate whose test enable is ``scan_en``. ASAP7's scan flops
have no asynchronous reset, so every reset is synchronous, and the gate of
every bank that holds reset state opens on its enable or on reset (review
finding R5). ``rst_n`` and ``presetn`` each pass through their own two-stage
synchronizer. The synchronized core reset reaches the partitions from a
register in the top and is registered again at each partition's pin.

All traffic between the clocks goes through two-stage synchronizers: the
command request and acknowledge toggles, the load-mode and drained status
levels, and each reset into the other domain. Command payloads are held
stable while a request is pending and are taken under the synchronized
toggle, so they cross without a synchronizer of their own.

The reset lengths follow from what each reset must clear. A core reset must
be seen by the APB side (up to three ``pclk`` cycles through its synchronizer)
before the APB side clears its request and the core sees the cleared request
(one more ``pclk`` cycle and three ``clk`` cycles), and the deepest pipeline
clears in under ten ``clk`` cycles once the gates open. An APB reset must
likewise reach the core's command receiver. Holding each reset for 8 ``pclk``
cycles (80 ns) and 64 ``clk`` cycles (56 ns at 870 ps), whichever is longer,
covers both with margin.

Memories
--------

==========  ============================  =================  ============  ============
Level       Instances                     Macro              Count         Size (um)
==========  ============================  =================  ============  ============
front end   ``u_bank0`` to ``u_bank7``    fakeram_256x128    8             16.72 x 84.0
lane        ``u_coef0``, ``u_coef1``      fakeram7_64x256    2 per lane    33.25 x 46.8
==========  ============================  =================  ============  ============

Both macros have their pins on the left edge on M4 and only a typical timing
view, so timing derates them by 10%. Each sits behind a wrapper module. The
kit ships no model of the 64x256 macro, so the project has its own simulation
model with the kit's pin names. Figures that rest on these views are
estimates.

Floorplan
---------

Utilization is standard-cell area over the core area left after the macros.
The die is a 3:2 rectangle whose height is set by the front end, which must
lie under the monitor keep-out, and the lanes stack in one column east of it.

===============  =============  =============  =====================================
Block            x (um)         y (um)         Notes
===============  =============  =============  =====================================
Die              0 to 390       0 to 260       3:2, 101,400 um2
Keep-out         78 to 156      117 to 195     6% of the die, centered 30% and 60%
Front end        12 to 204      4.032 to       192 x 111, 1.97 um below the keep-out so
                                115.032        that the top reaches its north pins
Lanes 0 to 3     216 to 376     from 2.016     160 x 55 each, stacked at a 66.96 um
                                               pitch, 11.96 um channels
West strip       0 to 12        beside front   Input skid and ``pix_ready``
East strip       376 to 390     full height    Output FIFO, ``res_data``, counters
North-west       0 to 204       117 to 260     APB slave, synchronizers, load engine
===============  =============  =============  =====================================

Every block origin is a multiple of 48 nm, the pitch of M4 and M5, so that
the blocks' pins fall on the top's tracks.

The keep-out is 6% of 101,400 um2, 6,084 um2, a square of 78 um centered at
(117, 156). It holds no cells and no signal routing on M1 to M7.

Inside the front end the eight banks stand in one row, in back-to-back pairs
with their pins facing the gaps that hold each bank's registers. Over the
banks only M5 (vertical) is free, so every east-west wire passes a band
beside the row. The byte select beside each bank keeps that cut near 270
wires instead of about 750 (review finding R2). The pin fields themselves
need room too: each bank has 128 read-data pins at the bottom of its edge
and 128 write-data pins above them, so the row is raised 13 um to open a
second band along the south edge for the byte selects, the bank merge and
two lanes' reorder buffers, and each pin field gets about 7 um of gap. The
front end is therefore 192 x 111 um, as tall as the keep-out allows, and
its utilization is 22%, below the starting 50% that the targets give.

Pins enter the front end on its west edge and leave its east edge towards the
lanes (lanes 2 and 3 by the channel at its north-east corner). Each lane sends
its result straight east into the east strip. At the top, pixels enter on the
west edge, results leave on the east, and APB, clock and scan sit on the
south.

Clock tree
----------

Partitions route on M1 to M5. The top routes up to M7, and M8 and M9 carry
only power. The core clock is distributed by an H-tree on M6 and M7 from the
``clk`` pin on the south edge to six taps: each partition's clock pin, placed
in the middle of a long edge, and the root of the top's own tree. Its branches
are matched in buffer stages and wire length and go round the keep-out. The
arrivals at the six taps must lie within 15 ps of each other at SS. Each
partition builds its own tree to one shared insertion target, so that the
total insertion stays under 595 ps and the skew across both levels under
100 ps.

The shared target is 310 ps behind each tap at SS. The top's own tree spans
the die, from the input skid in the west strip to the output FIFO and the
counters in the east strip, and its registers stand about 310 ps behind
their tap (run 7). A partition's own tree needs only 220 to 260 ps, so each
partition pads its root up to the target, and an SRAM whose clock pin comes
out early gets buffers ahead of it until it stands within half a padding
step of the registers' mean. With about 195 ps through the H-tree, the
insertion comes to about 510 ps at SS.

Power
-----

Each partition has M1 and M2 rails and M5 straps at a pitch of 5.4 um, and
its power pins are the M5 straps: 0.12 um wide in the lane and 0.216 um in
the front end. The top has an M8 and M9 mesh with via stacks down to the
partitions' straps and its own rails. The SoC's bump array is modelled as one
feed point per bump on M9, VDD and VSS bumps each on a 50 um grid, with VSS
25 um east and 25 um north of VDD. The 3% static drop is shared out as 2.5%
for the top and 0.5% inside each partition, with 3 mW assumed for each SRAM
macro. The first split gave the partitions 1%, but their routed drops came
out near 0.3% while the top carries every partition's current across the
die, so the budget moved to the top at RTL freeze.

The sign-off's drop analysis draws a partition's current at the middle of
each of its M5 straps. The front end takes 50 mW, about 71 mA, spread over
36 straps of each net, so about 2 mA enters each strap at the front end's
middle row and must reach a via stack. The grid is sized from that path:

- M9 straps are 2 um wide, seven pairs in every 50 um, so that a strap of
  each net lies under every bump of that net.
- M8 straps are 1.2 um wide with 1 um between them, a pair every 4.4 um. One
  pair straddles the front end's middle row, so a strap of each net is 1.1 um
  from it.
- The stacks from M5 to M8 take seven rows of cuts, as many as the M6 width
  limit allows. On the front end's 0.216 um straps they take two columns,
  since pads of three columns break the deck's rule on M7 widths.

Run 10 gives the drop along the worst path before and after this design.

Timing budgets
--------------

Every path across a partition boundary runs from a register beside one pin to
a register beside the other. Of the 870 ps period we first set aside 215 ps:
30 ps of setup uncertainty, 40 ps for the capturing flop's setup and 145 ps
for skew and OCV between the two partitions' trees. Of the remaining 655 ps,
the launching partition takes 180 ps, the top's wire 295 ps and the capturing
partition 180 ps. These become the partitions' port budgets, counted from the
mean clock arrival at the port registers (review finding R9). An input gets
180 + 295 + 145 = 620 ps outside the partition, and an output
295 + 180 + 40 + 145 = 660 ps. Hold between partitions is closed flat at FF
with the same OCV and uncertainty. The integration notes give the split as a
table beside release 1.4's.

Up to release 1.4, at 943 ps, the split was 213 ps set aside (with 143 ps of
skew, so that the parts added up to the period), 180, 370 and 180 ps. The
period loses 73 ps and the skew share takes back 2 ps, and the top's wire
gives up all 75 ps:

- The skew and OCV share does not shrink with the period. The trees keep
  their insertion of about 500 ps at SS, and the 5% OCV on their unshared
  parts stays what it was.
- The partitions' port paths are the tight ones. At 943 ps the front end's
  signed off with +8.0 ps (``ld_data[18]``), +9.3 ps (``lane2_data[36]``)
  and +15.7 ps (``pix_ready``) within its 180 ps, and the repair cannot
  move a port register. A first cut of 160 ps per partition would have
  left them near -12, -11 and -4 ps (review finding D3).
- The top's wire has room. Its worst flat path from the front end to a
  lane had +368.2 ps at SS in run 18, which leaves about 295 ps at 870 ps.

Scan paths are budgeted apart, because a scan input has a minimum delay of
0 and takes hold cells at FF, and those cells set its delay at SS whatever
the period. A partition therefore keeps a fixed 283 ps between a scan pin
and its chain's flop, which was 30% of 943 ps and is 32.5% of 870 ps. At 30%
of 870 ps (261 ps) lane 0's chain would fall from +20.9 to about -1.0 ps and
the front end's chain 3 from +21.9 to 0.0 ps, and four of the six partition
chains would miss the 3 ps goal (review finding D4). The top's scan ports
keep 40% of the period outside the block, so the top's wire to a
partition's scan pin gets the remaining 27.5% (239 ps). Its worst such path
had +84.1 ps at 943 ps and should come to about +40 ps.

The top's own port delays (380 ps on pixels, 470 ps on results, 4 ns on APB)
count from the mean clock arrival at the top's port registers too. The SoC
must clock the aggregator and the ejector controller to match that arrival,
which the integration notes give for each corner.

Sizes
-----

The plan sized the levels at 0.14 um2 per cell: 24,000 cells per lane,
20,000 for the front end and 10,000 for the top's own logic. The first
synthesis, with registers kept and four classes per lane, gives:

=========  =======  ======  ===================  =================
Level      Cells    Flops   Cell area (um2)      Outline (um)
=========  =======  ======  ===================  =================
lane       17,804   3,491   2,675 (2,929 scan)   160 x 55
front end  10,240   3,676   1,875 (2,143 scan)   192 x 111
top        8,830    3,257   1,500                390 x 260
=========  =======  ======  ===================  =================

``CLASSES`` is 4, because the lane comes to 9,670, 13,804 and 17,804 cells
with two, three and four classes, and four lands nearest 24,000. The front
end is half its planned size, because its request queues hold no copy of
the requests and read them from the reorder buffer. The partition outlines
follow from the scan netlist's cell area at the starting utilizations (54%
for a lane, 50% for the front end) beside the macros. The front end's
outline is set by its banks instead: at 50% (160 x 99 um) its first global
route overflowed by 49,322, and at 192 x 111 um it overflows by 309.

RTL freeze
----------

The RTL is frozen at commit e634000. From there on, a change to the RTL
needs a reason from a report, a review finding or a failing test, and the
commit message gives it. The outline that the floorplan and the utilization
targets give is frozen with it:

===========  ==================  ===========
Level        Width x height      Area (um2)
===========  ==================  ===========
top (die)    390 x 260 um        101,400
front end    192 x 111 um        21,312
lane         160 x 55 um         8,800
===========  ==================  ===========

The die is 3:2. Its height is what the front end under the monitor keep-out
needs, and its width holds the front end, the 12 um channel and the lane
column between the west and east strips.

Release 2.0 lifts the lock on the RTL, so that it can be pipelined for
870 ps. Each change still gives its reason in its commit message. The
outline stays frozen.

Release 1.1: confidence floor
-----------------------------

Release 1.1 added the ``FLOOR`` register (see the interface specification,
"Confidence floor") as a functional ECO on release 1.0's routed top, with
the partitions of release 1.0. Its patch, ECO stage and own checks live in
that release's commit. In release 1.2 the floor is part of the RTL of three
top-level units and the flow places it like any other logic:

=============  ==============================================================
Unit           Floor logic
=============  ==============================================================
``u_apb``      Word 6 decodes as a command, op 6 on a write and 7 on a read
``u_command``  Op 6 raises ``floor_write`` a cycle later, and op 7 answers
               with ``FLOOR`` through the response data
``u_output``   ``FLOOR`` (8 scan flops behind their own clock gate, cleared
               by the core reset), and per result a compare with the
               confidence and a select, between the head multiplexer and
               the output register
=============  ==============================================================

The ECO had to keep the released head multiplexer, whose decode took the
synchronized core reset, so its reset ran through the floor's select and
needed a two-cycle path with a proof. The folded RTL resets the output
register in the usual way, after the select, and every path is timed in one
cycle.

Release 1.2: power
------------------

Release 1.1's sign-off power report (run 14, workload at TT) shows where the
power goes. A lane draws 14.04 mW, of which its two macros draw 11.97 mW, and
the front end draws 50.07 mW, of which its eight banks draw 47.88 mW. Each
macro draws 5.985 mW whether it is read in every cycle or in 44% of them,
because its timing view charges 1.345 pJ for every clock edge, with or
without ``ce_in`` (2.851 mW at 1.06 GHz), on top of the 3 mW that the
specification adds per macro and 0.13 mW of leakage. The standard cells leak
under 0.05 mW per level at TT, so a Vt swap would gain nothing.

Release 1.2 therefore stops the macros' clocks in cycles that do not use
them, and lets a lane skip the coefficient read of an unchanged zone. The
function at the ports stays that of release 1.1 (interface specification,
"Macro clocks and coefficient reuse").

Each macro wrapper (``pcc_table_bank``, ``pcc_coef_ram``) holds a clock gate
in front of the macro's clock pin, enabled by the macro's chip enable and
opened by ``scan_en`` in shift. A bank's enable is the OR of the four queue
heads' 3-bit bank compares and the load port's access to it. It needs no
arbitration and is ready early in the grant stage, and the macro samples
its grant on the same edge, so the gate needs no registered copy of the
grant.

A lane keeps the zone of its last pixel and a reuse bit. Only a pixel of
another zone, or one after the bit was cleared, reads the two coefficient
macros. We hold the word in the distance stages' coefficient registers
rather than at the macros' read ports, for two reasons. The kit's view of a
macro promises nothing about its read data once its clock stops, so holding
it there would be a requirement on the memory. And the 500 coefficient flops
of a lane then load only in the cycle after a read (the read flag delayed by
one stage, since the word appears a cycle after its edge), which saves
their clock power too. Loading them with the read itself would take the
previous zone's word and score seven pixels of every eight wrongly.

The reuse bit clears on the lane's reset and on every transfer on the load
port. A commit or readback of the lane's macros is such a transfer, and the
top sends a transfer with op 3 (none) on every MODE command, so a change of
load mode clears the bit too. On the workload (lines of 2,048 pixels in 64
zones of 32) a lane reads its macros once in eight beats.

=============  ===============  ===============================  =============
Level          Release 1.1      Estimate                         Goal
=============  ===============  ===============================  =============
lane           14.04 mW         9.05 mW (2 x 2.851 x 7/8 off)    9.5 mW
front end      50.07 mW         37.3 mW (8 x 2.851 x 0.56 off)   40.0 mW
top            107.68 mW        75.0 mW                          80.0 mW
=============  ===============  ===============================  =============

The top's figure includes the partitions, so four lanes at 9.5 mW, the
front end at 40.0 mW and the top's own 1.45 mW add up to 79.45 mW. These
goals stand in each level's sign-off configuration. The figures rest on
the macros' typical-only views and are estimates.

Each gate is placed beside its macro's clock pin, and the clock tree treats
it as the macro's leaf: the gate hangs on the nearest register leaf, and
buffers go ahead of it until the macro's clock arrives within half a
padding step of the registers' mean. The gate adds its delay to the macro's
clock, so hold between a macro and the registers next to it at FF is
where a fault would show first.

Release 1.3: pin tables and spare cells
---------------------------------------

Release 1.3 has release 1.2's function, RTL and bench. It changes the base
of the layout: every pin now stands where a written table puts it, and
every level carries spare cells, so that the next functional change can be
made in metal alone.

Up to release 1.2 the floorplan gave each pin an edge or a range of an
edge, and the pin placer chose the order inside it, so every rebuild moved
the pins. A lane's pixel bits stood among its load-bus pins, and the top's
wires from the front end to the lanes crossed in the channel. Each level
now has a pin table (``flow/pins/LEVEL.pins``), written by
``scripts/pin_assign.py`` from an ordered list of ports and a pitch per
group (``flow/pins/LEVEL.order``). The generator puts every pin center on
its layer's track grid, keeps M5 pins 72 nm clear of the level's M5
straps and two tracks from each other, and writes beside the table a DEF
of the die, the core rows and every pin's rectangle (24 nm along the edge,
84 nm deep). The floorplan places every pin from the table with its size.

================  ==================================================================
Edge              Order
================  ==================================================================
Lane, west        ``pix_valid``, ``pix_data[0..37]`` from y 2.796 at 0.144 um, facing
                  the front end's lane groups (their own y is 2.016 um lower);
                  ``rst_n``; the load port (``ld_valid``, ``ld_op``, ``ld_sel``,
                  ``ld_addr``, ``ld_slice``, ``ld_data``, ``ld_rvalid``,
                  ``ld_rdata``, each in bit order) up to y 53.3 at 0.528 um
Lane, east        ``res_valid``, ``res_data[0..7]`` under the macros
Front end, west   ``rst_n``, ``pix_ready``, ``pix_data[0..63]``, ``pix_valid`` at
                  y 54.06 beside its clock gate, ``pix_data[64..127]``, at 0.816 um
Front end, east   ``laneN_valid``, ``laneN_data[0..37]`` at 0.144 um, lanes 0 and 1
                  from y 0.78 and 7.02, lanes 2 and 3 from y 97.644 and 104.076
Front end, north  the load port in the lane's order, x 4.5 to 98.5
Top, west         each pixel pin 4.032 um above the front end's pin of that name
Top, east         ``res_valid``, ``res_data[0..31]``, ``res_ready`` from y 65.1
Top, south        ``clk`` at the H-tree's root (x 194.988), APB with ``pclk`` and
                  ``presetn`` in the channel (x 204.3 to 212.6), each partition's
                  scan pins under the partition's own
================  ==================================================================

Since the four lanes are one master, they share one west order, and the
front end's four groups follow it. Lane 0's wires run straight across the
channel, and lanes 1 to 3 keep the same south-to-north order as their
front-end groups, so their wires turn north in the channel without
crossing. The scan pins are in the tables too. The scan stitch moves no
pin any more, and each chain starts and ends at the flops nearest its two
pins. A scan input has a minimum delay of 0 and takes hold cells at FF, so
a partition now keeps 30% of the period between a scan pin and its flop
(a quarter up to release 1.2, when the front end's ``scan_in[2]`` signed
off with 0.6 ps of setup, and a fixed 283 ps from release 2.0, section
"Timing budgets").

The tables are frozen from release 1.3 on. Each level's sign-off
configuration keeps pins, pin order and outline against its table's DEF,
and ``make check-pins`` compares every final layout with it (see the
integration notes, "Pin order").

Spare cells are placed after global placement and before the scan stitch,
in clusters of one mix, only where the level's own placer may put cells:
never in a blockage, a macro's halo or pin-field room, a channel between
macros, the keep-out, or within a few microns of the pins. Clusters beside
named units go to the free spot nearest the unit's cells and take the
clock of most of the unit's flops, and the rest are spread evenly over
what is left.

================  ======  =====================================================
Cell              Count   Connection
================  ======  =====================================================
``INVx2``         4       input tied low
``BUFx2``         3       input tied low
``NAND2x1``,      2 each  inputs tied low
``NOR2x1``,
``AND2x2``,
``OR2x2``
``XOR2x1``,       1 each  inputs tied low
``AOI22x1``,
``OAI22x1``
``SDFHx1``        4       on the clock tree, data tied low, scan enable on
                          ``scan_en``, on the nearest chain of its clock
``ICGx1``         1       on the clock tree, enable tied low, test enable on
                          ``scan_en``, output open
``TIEHIx1``,      1 each  hold every spare input
``TIELOx1``
================  ======  =====================================================

The gates and tie cells are ``dont_touch``. The flops and the clock gate
are left free, so that the tree builder may buffer their clocks, and each
cluster takes the threshold voltage that most cells around it have.

==========  ========  =====  ==========  =========================================
Level       Clusters  Cells  Area (um2)  Where
==========  ========  =====  ==========  =========================================
lane        14        350    48.0        the logic between the macros and the band
                                         under the second macro
front end   8         200    27.4        the north and south bands
top         10        250    34.3        beside ``u_apb``, ``u_command`` and
                                         ``u_output``, and over the strips; the
                                         one beside ``u_apb`` and those in the
                                         north-west on ``pclk``
==========  ========  =====  ==========  =========================================

The top is sized for a change the size of ECO 1 (210 cells, ten registers,
a clock gate and logic on both clocks): its 40 spare flops, ten clock gates
and 180 gates cover that, with 20 flops on ``pclk``. Starting utilization is
measured before the spares, and the SLVT and hold-buffer shares are given
without them, so that the spares dilute neither.

Release 1.3.1: the start signed off, and the top's spares beside its logic
---------------------------------------------------------------------------

Release 1.3.1 keeps release 1.3's function, RTL, bench, pins and
partitions. It changes two things: the start that the sign-off compares
each level with, and the top's spare cells.

In release 1.3 the sign-off's frozen check could not read a start of die,
rows and pins alone, since it writes the start out as a netlist and a
netlist without cells stops it. A start that holds the level's hard macros
is the floorplan that integration gets anyway. Each level now has a macro
table (``flow/pins/LEVEL.macros``) with every hard macro's place and
orientation: the lane's two coefficient macros, the front end's eight banks
and the top's five partitions. The floorplan places the macros from it and
stops on any difference, and the pin table's generator writes them into
the start DEF, fixed, beside the die, the rows and the pins. The values are
release 1.3's, so the floorplans come out unchanged. Each configuration's
``[frozen]`` section keeps ``pins``, ``pin_order``, ``outline`` and
``placement`` against that start, and ``make check-pins``, which stood in
for the comparison, is retired. ``make pin-assign-check`` still holds the
committed tables and start DEFs to their generator and fails on a copy with
one macro moved by a site.

The top's spares were spread evenly in release 1.3. Four of its ten
clusters stood in the north-west on ``pclk``, far from every cell that a
change would touch, and ``pclk``'s tree, which reached their flops and
gates, balanced the APB registers beside the ``pclk`` pin to them: the mean
arrival rose from 79.7 to 200.2 ps at SS. The clusters beside ``u_apb`` and
``u_command`` stood at the channel junction, 60 to 100 um from those units,
whose registers sit in the channel beside the APB pins, because the
channels were closed to spares.

The top's spares now follow a trial. Release 1.4's class remap (section
"Release 1.4" of the design plan) is mapped onto the spare cell types on
the top after its clock tree, each new cell beside the cells of its cone,
and timed (``make trial-remap``, ``flow/eco2_trial.tcl``, which live in the
commits of releases 1.3.1 and 1.4). At the buffer's
head the remap's compare and select come after the floor's select and add
about 240 ps, so the head path misses setup by about 180 ps; where each
lane's result enters the buffer it holds with about 60 ps, with a copy of
``from`` and ``to`` in the east strip a cycle behind u_command's register
(record "Release 1.3.1"). The clusters are sized and placed for that:

=========  ===========================================  =====  =======================================
Cluster    Beside                                       Cells  Mix
=========  ===========================================  =====  =======================================
command    ``u_command``'s command and response         61     9 scan flops, a clock gate, 20 NOR2,
           registers (channel beside the front end)            9 OR2, 12 buffers, NAND2, AND2, INV
output     the output register and the head mux         99     16 XOR2, 16 AOI22, 16 INV, 26 buffers,
                                                               8 scan flops, a clock gate, others
lane0-3    each lane's result pins (east strip)         30     4 XOR2, 4 OAI22, 9 INV, 5 buffers,
                                                               NAND2, NOR2, OR2
route0, 1  the route from u_command to the east strip,  14     8 BUFx2, 2 BUFx4, 2 INV
           in the channel between lanes 0 and 1
apb        ``u_apb`` (``pclk``)                         25     release 1.3's mix
input      the input buffer (west strip)                25     release 1.3's mix
counters   the counters (channel junction)              25     release 1.3's mix
=========  ===========================================  =====  =======================================

Each count includes the two tie cells. 383 cells in all, about 130 more
than release 1.3's 250, because the trial takes 188 of them and the output
cluster keeps the XOR2 and AOI22 gates that a change at the head would
need. The top's own cells stand in the channels between the partitions, so
at the top the spares may stand there too; the partitions keep release
1.3's rules and spares. A cluster beside a unit takes the clock of most of
that unit's flops and every other the clock of its region, as in release
1.3, so only the cluster beside ``u_apb`` is on ``pclk`` and chain 15.

Release 1.4: the class remap (ECO 2)
-------------------------------------

Release 1.4 adds two fields to ``FLOOR``, ``from`` (bits 19:16) and ``to``
(bits 23:20): a result of class ``from`` whose confidence is not below the
floor leaves as class ``to`` (interface specification, "Confidence
floor"). The change is made in metal alone on release 1.3.1's routed,
filled top: its cells are the top's spares, and no cell is added, moved,
resized or removed. The partitions are release 1.3.1's.

The RTL, model and bench changes were patches in ``eco/`` that ``make
eco2-source`` applied to a copy, since ``rtl/`` and ``tb/`` stayed release
1.2's in the lock. The patches, the metal-only stage and its configuration
described below live in release 1.4's commit, c14dfb3, and release 2.0
folds the same RTL into ``rtl/`` (section "Release 2.0"). The trial of
release 1.3.1 put the remap at the buffer's write side, so the RTL is:

================  ==========================================================
Unit              Change
================  ==========================================================
``u_command``     ``remap_value``, eight bits behind a clock gate with
                  FLOOR's own enable (the FLOOR write or the core reset),
                  loaded from ``command_data[23:16]`` and cleared by the core
                  reset through its data; a FLOOR read returns it in bits
                  23:16
``u_output``      ``remap_copy``, a copy that loads on every clock edge, and
                  for each result of the beat written into the buffer a
                  4-bit compare of its class with ``from`` and one select
                  between ``to`` and the class
``pcc_top``       the wiring
================  ==========================================================

The copy lets a change of the fields cross the die in a cycle of its own,
so that the compare and select see their fields from a few microns away.
It clears a cycle after its source and needs no reset of its own.

The metal-only stage (``flow/eco2.tcl``) reads the patch as a list of
cells in the spare types (``flow/eco2_patch.tcl``), each in a group that
names the cells of its cone: ``u_command``'s command and response
registers, the route's two points in the channel above lane 0, the output
register, and each lane's result pins. Each cell takes the free spare of
its type nearest its group's place. The stage cuts the spare's inputs from
their tie cells, joins them to the patch's nets, moves the lanes' class
pins and the response bits onto nets of their own, takes the spare flops'
clocks off the tree where the patch gates them, and routes only the nets
that changed, incrementally. A spare flop keeps its scan chain on its
output. The hold repair (``flow/eco2_repair.tcl``) then puts the nearest
free spare buffer in front of every pin of the patch that misses 5 ps of
hold at FF in either mode, in up to three rounds, and the release's own
finish writes the GDS without adding fill. No cell is freed: every cut
net keeps its driver and gains the patch as its load.

The configuration ``pcc_top_eco2`` takes the top's locked limits and its
common settings, the patched copy as its design and bench, the patched
copy's synthesis as the netlist to prove the layout equal to, and a
``[frozen]`` section against release 1.3.1's routed top as the same
checkout builds it, keeping ``base_layers``, ``pins``, ``pin_order`` and
``outline``. Its goals are the top's power of 80.0 mW, 3 ps of setup and
hold, no cell added, moved, resized or removed, and at most 320 nets
rerouted: the patch's 193 spares and up to three hold buffers each bring
one or two new nets and cut one or two tie nets, the lanes' class pins and
the response bits move to nets of their own and the new flops' clocks
leave their leaf nets, about 260 nets, with a fifth in hand. The top's
hand-off views come from the ECO's layout.

Release 2.0: 1.15 GHz speed grade
---------------------------------

A sorter whose belt runs at a 65 kHz line rate with eight 8,192-pixel
cameras delivers 8 x 8,192 x 65,000 = 4.26 G pixels per second. At the
workload's 3.8 pixels per cycle that needs 1.12 GHz, and at twice the object
density, where release 1.0's run gave 3.726 pixels per cycle, 1.14 GHz.
Release 1.4 at 943 ps (1.06 GHz) carries 3.95 G pixels per second at 3.726
pixels per cycle, and 4.04 G even at the workload's 3.809, so it falls
short. Release 2.0 is the same engine with ``clk`` at 870 ps (1.149 GHz),
which carries 4.28 G pixels per second at 3.726 pixels per cycle, 0.5% over
the line's rate.

Everything else stays: the corner (SS, 0.63 V, 100 C, 5% OCV, hold also at
FF), the uncertainty (setup 30 ps, hold 8 ps), the port delays (380 ps on
pixels, 470 ps on results, 4 ns on APB), the latency limit of 26 cycles, the
3.8 pixels per cycle on the workload, the clock insertion, skew and tap
spread, the SLVT and hold-buffer shares, the static drop, the layers, the
keep-out, the channels and the frozen outline. The function is release
1.4's. The class remap is folded into the RTL of ``u_command`` and
``u_output``, as release 1.2 folded ECO 1: ``from`` and ``to`` are held
beside ``u_command`` and cleared by ``rst_n``, and the remap is applied
where each lane's result enters the output buffer, with release 1.4's
window. Release 1.4's bench is the locked bench and passes unchanged with
its twelve runs, and the remap's 27 mutants run on the RTL itself. The
metal-only stage, its patches and its configuration have left the head of
the repository, and release 1.4 is rebuilt from its own commit.

Before any RTL change, the folded RTL was synthesized and placed at 870 ps
with release 1.4's floorplans, scan flops, clock gates, OCV and uncertainty
(record "Speed grade trial"). Synthesis, with ideal clocks, misses at every
level, and the placement repair closes every level:

=========  ==========  ===================================================  =========
Level      Synthesis   Worst paths at synthesis                             Placed
=========  ==========  ===================================================  =========
lane       -47.1 ps    stage 5 products, 9 x 12-bit multiplies (-47.1),     +25.9 ps
                       stage 10 limit compare (-46.6), stage 8 squares
                       (-32.3)
front end  -27.3 ps    ready rule (-27.3), reorder buffer live bits         +40.6 ps
                       (-23.5), retire pointer (-14.7)
top        -5.0 ps     class counters                                       +74.6 ps
=========  ==========  ===================================================  =========

Three later figures set the rest of the plan:

- The front end's grant loop, timed on its own after the clock tree, has
  +48.8 ps. It stays one cycle without the look-ahead that review finding
  D1 proposed, and no register is put inside it.
- The lane, routed and repaired at 870 ps before any RTL change, ends at
  +8.9 ps of setup and +6.3 ps of hold, but only because the repair swapped
  14.5% of its cells to SLVT, against 9.85% at 943 ps. The RTL work
  therefore goes to the paths that failed before the placement's repair:
  the lane's row sums (-17.7 ps) and the front end's ready rule (-3.6 ps).
- The front end's port paths, with their 180 ps kept, stand at +6.6 to
  +10.3 ps after its clock tree, as review finding D3 foresaw.

Long paths are cut in the RTL at their cause, for example a product kept
in carry-save form across two stages or a compare moved a stage ahead of
its select. A stage on a lane path goes into all four lanes alike. Control
that is timed against a stage moves with it: the ``fetched`` flag that
loads the coefficient register in the cycle after a read, each bank gate's
enable in the cycle of the grant, the stage clock gates' enables, and the
front end's ready rule, which must count four beats on their way if a
register is added on the boundary with the top. The 32-beat output FIFO
covers any pipeline within the 26-cycle limit and the credit return, so
its depth and the remap's window do not change. The gating bench and its
mutants run on the new RTL.

The trial named two classes, and each is cut at its cause without a new
stage, so the latency stays 21 cycles:

- The front end's retire decoded each lane's merged label index against the
  read slot in its own cycle, ANDed the four lanes and then drove about 50
  loads, and the ready rule, the live bits and the retire pointer all
  waited for it. Whether the head entry and the one after it are live and
  labeled in every lane is now registered a cycle ahead, and the registered
  retire picks one of the two. The occupancy is summed both ways ahead of
  the retire. The ready rule itself is unchanged.
- The lane's stage 6 added each row of products with a carry chain. Row 0
  is now kept in carry-save form there (one full adder per bit), and every
  row's carry-propagate add moves to stage 7, which had about 300 ps to
  spare.

The lane's products stay one stage. Splitting each product in two halves
took the placed lane to 60.6% and gained nothing, and carry-save trees
written in the RTL took it to 61.8%, both past the floorplan check's bound
of 59%. The products close with the placement's repair, as in the trial.
The record "Release 2.0: the RTL at 870 ps, placed" gives each variant's
figures and every level's worst paths before and after.

The new registers grow the lanes most. A lane starts at 54.3% utilization
in 160 x 55 um, and a carry-save cut of all 24 products alone would add
about 500 flops (about 180 um2), which takes it to (2,945 + 180) / 5,424
um2 = 57.7%. The lane's new registers are therefore kept to the paths that
need them. The lane can only grow wider, since four lanes and three
channels already take 256 um of the die's 260 um height, and only the
front end could give up width. No front end narrower than 192 um has closed
timing (run 10: 3.0 ps short at 172.8 um in another arrangement, overflow
with the committed one), and bank 7 ends 3 um from its east edge. No width
trial of the front end at 870 ps has been run, so the lane keeps its
outline. Its new registers (176 flops for the row sums) take its
utilization to 56.7% at the floorplan and 58.2% after placement, within the
floorplan check's 5 points of 54%. The top's outline, keep-out, channels and pin sides stay, and so
do the spare cells (350 per lane, 200 in the front end, the top's 11
clusters).

The timing budgets are derived anew for 870 ps in section "Timing
budgets": 215 ps set aside, 180 ps for each partition and 295 ps for the
top's wire, and a fixed 283 ps inside a partition on its scan paths with
27.5% of the period for the top's wire to the scan pin.

Every level must sign off with at least 3 ps of setup and hold. Power on
the workload at TT grows with the clock, so the goals are release 1.2's
times 943/870:

=========  ==============  ==============  ==========================
Level      Goal at 943 ps  Goal at 870 ps  Release 1.4 times 943/870
=========  ==============  ==============  ==========================
lane       9.5 mW          10.3 mW         9.3 mW
front end  40.0 mW         43.4 mW         31.1 mW
top        80.0 mW         86.7 mW         70.1 mW
=========  ==============  ==============  ==========================

Scaling the whole goal also scales the leakage and the 3 mW per macro that
the specification assumes, neither of which depends on the clock, so the
goals are slightly looser than a scaling of the clock power alone. The
last column is release 1.4's measured power scaled the same way, before
any new register.

The risks are those of a shorter period. Shorter stages give more short
paths, so hold repair grows against its 8% and 10% limits, and the repair
swaps more cells to SLVT against the 25% limit. The trees keep their
insertion, so their OCV takes a larger share of the period, which flat
timing between partitions shows first. The macros have typical-only views
with a 10% derate, so a bank's access and byte select may not fit one
stage, and the fallback is a register at the macro's output, one cycle
more. A clock gate's enable must arrive before the gate's own, earlier
clock.

Release 2.0 is done when a clean ``make signoff`` at 870 ps gives SIGNOFF
PASS at every level and the project's own checks pass.
