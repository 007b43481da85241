Top's static drop
=================

Run 9 left the top at SIGNOFF FAIL on its static drop, 7.42% on VDD and
8.16% on VSS, when the limit was 2%. At RTL freeze the limit moved to 2.5%
for the top and 0.5% inside each partition. Run 10 found where the drop
accrues, rebuilt the grid from those figures, and took every level back
through the flow and its sign-off.

How the analysis draws a partition's current
--------------------------------------------

The sign-off's voltage table lists each partition as one instance at its
middle (``u_frontend,VDD,M1,108.4320,59.5240`` in run 9), and its current
table shows where that current enters the grid. Every M5 strap of the front
end has an edge to a node at its own middle, y = 59.524 um for VDD and
59.510 um for VSS, and from there the current runs along the strap to the
nearest via stack. So the analysis splits a partition's power evenly over
its pin shapes and puts each share at the shape's centre. The front end's
50 mW is about 71 mA over 36 straps of each net, so about 2 mA enters each
strap at the front end's middle row (1.945 mA in the worst one of run 9).

Where the drop accrued
----------------------

``scripts/ir_breakdown.py`` follows the worst node back to a feed point. It
takes the current of every edge from the sign-off's current table and its
resistance from the routed DEF (strap widths, cut counts) and the sheet and
cut resistances that the analysis sets, so the drop along each edge is
I x R and the smallest sum to a node is its drop. Its worst nodes come to
90% to 98% of the sign-off's figure. It leaves out the M7 pads inside the
via stacks and the M1 to M2 vias of the top's own rails, which it cannot
match to a shape; these are named in its output.

===========================  ========  ========  ========  ========  ========  ========
Piece (mV)                   Run 9     Run 9     Trial     Trial     Run 10    Run 10
                             VDD       VSS       VDD       VSS       VDD       VSS
===========================  ========  ========  ========  ========  ========  ========
M5 pin of the partition      5.9       35.7      5.4       10.6      2.6       3.5
V5                           4.9       0.9       3.9       2.9       0.5       0.4
V6                           3.4       0.6       2.7       2.0       0.4       0.5
V7                           3.4       0.6       2.7       2.0       0.4       0.5
M8                           9.9       3.2       2.6       0.6       0.6       0.4
V8                           0.0       0.0       0.0       0.0       0.0       0.0
M9                           23.5      14.8      2.2       3.4       5.5       5.3
Worst node, computed         50.9      55.9      19.4      21.5      10.0      10.6
Sign-off                     52.0      57.1      20.5      22.3      11.5      11.8
===========================  ========  ========  ========  ========  ========  ========

Run 9's mesh had 1.6 um straps on M8 and M9 at a pitch of 25 um. Its VDD
worst node lay on the front end's middle row 10.6 um east of its west edge:
the M9 strap from the nearest bump carried 5.6 mA and took 23.5 mV. On VSS
the nearest M8 strap of the net was 21 um from the middle row, so the
current ran 21 um along a 0.12 um M5 strap (81 ohm, 35.7 mV). The trial of
run 9 (2 um straps every 6.25 um) cut the mesh to a fifth, and then the
stacks and the M5 straps were most of what was left: 1.3 mA through a
stack of four cuts on each of V5, V6 and V7 (7.05 ohm, 9.2 mV), and 1.6 mA
over 0.86 um of 0.12 um strap (3.3 ohm, 5.4 mV). Its VSS stack stood
2.3 um from the middle row.

Run 9 landed 180 stacks of each net on the front end (36 straps by 5 M8
straps) and 60 to 90 on each lane.

Changes
-------

1. The front end's M5 straps widen from 0.12 to 0.216 um, the next width
   in the deck's table, so a stack takes more than one column of cuts on
   them. The lane keeps 0.12 um: its straps carry a third of the front
   end's current.
2. The stacks from M5 to M8 take seven rows of cuts instead of four. Their
   M6 pads then span 0.53 um, under the deck's 0.64 um width limit on M6,
   at the 80 nm cut pitch that keeps V6 apart. On the front end that was
   first 21 cuts a level (0.56 ohm on V5) against 4 (2.95 ohm), and is 14
   after the DRC fix below.
3. M8 is 1.2 um wide, 1 um apart, a pair every 4.4 um, placed so that one
   pair straddles the front end's middle row. A strap of each net is then
   1.1 um from every injection point of the front end, and no lane's middle
   row is more than 2.5 um from one.
4. M9 is 2 um wide, seven pairs in every 50 um, so a strap of each net lies
   under every bump of that net, with VSS 25 um east of VDD as the plan
   states. The VSS feed points move from x = 30.54 to 33.74 um (plus
   multiples of 50 um) to sit on their straps. The grid script stops with
   an error when a bump column has no strap of its net. Run with the pairs
   started at the VDD bump instead, it stopped with ``no M9 strap of VDD
   under the bumps at x = 8.74 um``.

Stacks on the front end rose to 900 of each net and on each lane to 360
to 390. In the worst path of run 10 a front-end stack carries 1.1 mA over
0.39 ohm a level, and the M9 strap nearest the bump is again the largest
piece. The front end's own drop fell from 0.30% to 0.28% on VDD with the wider
straps.

Result
------

From the sign-off of the rebuilt top (``--only power,ir``, with each
partition's power from its own run)::

    PASS  ir           2 of 2 items passed
      drop/VDD: 1.6381 % (at most 2.5), 11.5 mV at u_frontend (108.528, 59.518)
      drop/VSS: 1.6853 % (at most 2.5), 11.8 mV at u_frontend (108.24, 59.515)

===========================  =============  =============  =============
Figure                       Run 9          Run 10         Run 11
===========================  =============  =============  =============
Top drop, VDD                7.42 %         1.64 %         1.82 %
Top drop, VSS                8.16 %         1.69 %         1.73 %
Front-end drop, VDD / VSS    0.30 / 0.31 %  0.28 / 0.30 %  0.35 / 0.36 %
Lane drop, VDD / VSS         0.29 / 0.34 %  0.19 / 0.19 %  0.19 / 0.19 %
===========================  =============  =============  =============

Run 11 is the release build, with two columns of cuts in the stacks onto
the front end and two-cut vias inside it (see DRC of the new grid); the
fewer cuts cost the top 0.18% and the front end 0.07%.

DRC of the new grid
-------------------

The whole sign-off of the rebuilt top then failed DRC on two rules that
stock blocks never break, both on power vias:

- M4.W.3, 1,401 markers: on the front end's 0.216 um straps the grid
  generator took three-cut and wide-cut vias down to the banks' M4 supply
  pins, with M4 pads 96 nm tall, an even multiple of the 24 nm minimum
  width. The front end's own sign-off had drawn 48 of its 240 windows and
  saw none. Its vias from M2 and M4 to M5 now take at most two cuts and no
  wide-cut via, as on the lane's straps, which gives 24 nm pads.
- M7.W.3, 669 markers: the three-column stacks onto the same straps had M7
  pads 192 nm wide, six times the minimum. The top's stacks now take at
  most two columns (112 nm pads), 14 cuts a level on the front end.

The rebuilt front end moved the top's placement, and the top's own clock
tree, in LVT, came to 331 to 348 ps below its tap, 45 ps past the shared
target. Its registers then stood late against the partitions', and hold
repair filled 8.8% of the top's cell area against the 8% allowed. The
top's tree is now built from SLVT buffers, as the front end's is.

The one M8 spacing marker of the dense trial came from two 0.5 um pieces
of M8 at y = 0.84 and 1.40 um, left where a strap of the trial's pitch
began below the core's edge. Run 10's M8 pitch is placed from the front
end's middle row, and its lowest strap lies whole inside the core (0.63 to
1.83 um). The whole sign-off of the top judges DRC on the new grid.

Rebuilding the partitions
-------------------------

The wider straps changed the front end's placement, and the rebuild showed
three weaknesses of the flow, each fixed in the scripts:

- Placement repair had sized the pixel registers' clock gate up to an
  ICGx6p67DC cell, whose setup time (84 ps at SS) is about twice that of
  the plain gates. pix_valid then missed the gate's setup by 66 ps after
  the routed repair. The DC clock gates stay on the don't-use list.
- pix_valid sat 70 um south of that gate and missed its setup by 30 ps
  after routing. The pin now stands in the middle of the west edge, beside
  the pixel registers.
- The lane's first global route after the clock tree came one track over
  on M3 at the south-east corner of coefficient macro 0 with a reserve of
  0.10, and two over with 0.05. It keeps no reserve now, as in the front
  end, and detailed routing left no marker.

Margins
-------

Run 9 signed off with 0.2 ps of hold in the front end and 1.2 ps in the
lane, both on scan_in[0] into the first scan flop. The sign-off reads port
paths about 1.8 ps below the routed repair's own figure, so the repair now
keeps 5 ps of hold on port paths. On the extracted wires hold repair could
not add delay to the lane's path (2.9 ps stayed), so the routed repair steps
the hold cells of a short input path up their ladder while setup keeps its
margin, and an input's port buffer may step up on a failing setup path.

=========  ============  =============  =============  ===========  ============  ============
Level      Setup, run 9  Setup, run 10  Setup, run 11  Hold, run 9  Hold, run 10  Hold, run 11
=========  ============  =============  =============  ===========  ============  ============
Lane       +15.9 ps      +8.7 ps        +8.7 ps        +1.2 ps      +5.5 ps       +5.5 ps
Front end  +5.5 ps       +2.1 ps        +8.0 ps        +0.2 ps      +4.7 ps       +7.3 ps
=========  ============  =============  =============  ===========  ============  ============

In run 10 the front end's setup margin was the thin one: 2.1 ps on
pix_valid into pixel_valid_q, which the routed repair could take only to
2.2 ps of its own 3 ps target. The front end placed after the DRC fix
(run 11, release 1.0) signs off with 8.0 ps of setup and 7.3 ps of hold.
