Front-end floorplan, second look
================================

In run 10 we looked again for a front-end floorplan that fills more of its
core than run 3's, which left the cells at 22.0 % of the core beside the
banks. Run 3's trials were variations of one arrangement, so these differ
in kind: first the router's capacity on M4 and M5 with a narrower outline,
then other plans for the pin fields and the bands. Each trial ran floorplan
and placement with a first global route from the same netlist, in a folder
of its own with a copy of the level's settings, and each change came from
the congestion map of the trial before. The best floorplan is 172.8 x 111
um, with the banks in pairs that face each other across four gaps. Its
utilization is 28.1 % at the floorplan and 29.7 % on the placed design,
against 22.0 % and 23.4 %. Routed, it leaves no violation after detailed
routing, but after the routed repair its worst setup slack at SS is -3.0
ps, on port paths. It was not adopted (see Outcome).

The overflow figures come from the placement stage's global route in a copy
of the placement script that keeps a reserve of 0.25 on M2 and M3 and 0.10
on M4 and M5 (see the first change), except where a row says otherwise.
Utilization is the placed figure of the floorplan check script.

Causes and changes
------------------

1. In run 3's floorplan, placed again with the present flow, every edge
   over capacity was horizontal and lay in the two bands, 139 on M2 and 250
   on M4. The gaps showed no vertical overflow, and their upper parts were
   almost idle. M4 and M5 carry no rails in a partition, only the M5
   straps, which the router takes off as blockages before any reserve. With
   a reserve of 0.10 on those two layers the same placement overflows by 40
   tracks, all in the bands, so the trials' map keeps 0.10 of M4 and M5
   and 0.25 of M2 and M3.
2. With that reserve the outline could narrow. At 180 um, with the older
   flow (see below), the bands were clear and 330 tracks were over, 229 of them on M3 and 99 on M5, in the
   lower half of the inner gaps, where the byte selects of two banks meet.
   The middle gap, between banks 3 and 4, was the worst, because it also
   carries most of the wiring between the north and the south band. At
   172.8 um the same floorplan overflowed by 1,378 to 2,458 over three
   placements. Letting the byte selects climb to 52 um up the gap instead
   of 38 um made it worse, also with the older flow (1,469 against 926).
3. Turning every second pair upside down puts one read field at the foot
   of an inner gap and the other at its head, so that the byte selects
   split between the two bands. The write bus then has to reach the low
   write fields of the turned banks, and the byte select outputs of the
   upper banks have to come down to the merge, so whole gaps filled from
   top to bottom. Wire length rose by 14 % and the overflow at 172.8 um to
   2,899.
4. Bands of 10.5 and 8.4 um, instead of two of about 13 um, put the
   east-west wiring over capacity by 6,763 tracks at 180 x 104 um, with a
   WNS of -41.9 ps. The bands stay as they are.
5. The banks now face each other in pairs (mirrored, as drawn, mirrored, as
   drawn), so every gap holds two pin fields and banks 0 and 7 turn their
   backs to the west and east edges. No gap is left in the middle of the
   row, and the write pins of a pair sit at the same height on either side
   of their gap. At equal width the wire length falls by about 8 %. At
   172.8 um the overflow fell to 815 to 1,577 over three placements, all of
   it on edges with free tracks, and at 180 um to 353 to 785.
6. pix_valid stood in the middle of the west edge beside the pixel
   registers' clock gate, and that edge is now the back of bank 0. The pin
   moves to the top of the south band, and the placer puts the gate beside
   it. A column of 4.5 um without pins at the west edge for the pixel
   registers, with the pin in the middle again, missed setup by 9.1 ps
   after the routed repair. Every west port in the north band overflowed by
   2,920 and missed by 25.8 ps.
7. With the banks placed at 180 um, banks 5 and 6 stood 1 nm apart and the
   router left four spacing markers between them, one on each of M1 to M4.
   With the gap between pairs in whole nanometres, and each bank's position
   rounded once, banks back to back abut exactly, and the same floorplan
   routed without a marker. The committed 192 um floorplan abuts exactly as
   it is, so its placement procedure was left unchanged.
8. The M5 straps widened from 0.12 to 0.216 um for the top's drop during
   run 10. In this floorplan they cost tracks in the gaps: with
   0.12 um straps the same two placements at 172.8 um overflowed by 880
   and 341 instead of 1,299 and 815.

Trials
------

Rows marked * ran with the flow as it stood before the straps widened
(0.12 um straps, the placement's older list of cells not to use, pix_valid
free), the others with the present flow. Where three placements were run,
the south band was also moved by 0.5 um either way, as in run 3.

=========================================  ============  ===========  =============  =============
Change                                     Outline (um)  Utilization  Overflow       WNS (ps)
=========================================  ============  ===========  =============  =============
Run 3's floorplan, reserve 0.25 on all     192 x 111     23.4 %       399            +66.3
Run 3's floorplan                          192 x 111     23.4 %       40             +66.3
Same arrangement, narrower *               180 x 111     27.1 %       330            +34.3
Same arrangement, three placements         172.8 x 111   29.9 %       1,378 - 2,458  +32.8 - +41.6
Read fields staggered                      172.8 x 111   30.1 %       2,899          +53.8
Thin bands *                               180 x 104     31.9 %       6,763          -41.9
Facing pairs, four placements              180 x 111     26.9 %       353 - 785      +46.7 - +64.5
Facing pairs, three placements (best)      172.8 x 111   29.7 %       815 - 1,577    +36.1 - +67.2
Facing pairs                               168 x 111     31.9 %       1,094          +31.5
Facing pairs *                             163.2 x 111   34.5 %       4,957          +60.1
=========================================  ============  ===========  =============  =============

The best floorplan, and the facing pairs at 180 um, were taken through
the clock tree, routing and the routed repair with the present flow:

====================================  =================  ==============  ==============
Figure                                Run 3's floorplan  Facing, 172.8   Facing, 180
====================================  =================  ==============  ==============
Overflow at placement                 40                 1,299           353
Overflow of the routing global route  0                  0               0
Violations after detailed routing     0                  0               0
Hold buffers, share of cell area      4.0 %              5.2 %           4.9 %
Clock insertion at SS                 304.1 ps           312.4 ps        316.4 ps
WNS at SS after the routed repair     +2.2 ps            -3.0 ps         -5.4 ps
TNS at SS after the routed repair     0.0 ps             -5.2 ps         -6.6 ps
====================================  =================  ==============  ==============

The paths that miss are port paths. At 172.8 um they are ld_valid into the
load port's clock gate (-1.6 ps) and two of lane 1's data outputs (-0.6
and -3.0 ps), and at 180 um pix_valid into the pixel registers' clock gate
(-5.4 ps) and scan_in[0] into a pixel register (-1.2 ps).

Outcome
-------

The front end keeps run 3's floorplan, 192 x 111 um. The facing pairs at
172.8 um route, but they miss setup by 3.0 ps after the routed repair, so
they do not yet close timing. They would also gain no area: the top's
outline is frozen at 390 x 260 um, and a narrower front end only widens
the channel to the lane column. Their utilization, 28.1 %, stays far from
the 50 % that the specification starts from.

50 % stays out of reach. The floorplan check allows no bank turned by 90
degrees, so the banks stand in one row 84 um tall, and the keep-out leaves
111 um of height. The bands need about 13 um each for the east-west wiring,
and each gap about 4.7 um for each of its pin fields and byte selects. With
the 2,270 um2 of placed cells, 45 % would need a core of about 16,300 um2,
which at the full height leaves about 14 um of gaps for eight pin fields.
The 128 write bits alone need about 2.6 um of M3 and M5 in every gap,
before any read wire or byte select. The front end therefore stays listed
as pending, at 22.0 %, with 28.1 % as the best figure of these attempts.

Not run: a second routing of the best floorplan, its finish stage and its
sign-off. With the reserve of 0.25 on every layer the best placement
overflows by 3,337 at the first global route, against 368 for run 3's
floorplan read the same way, so the map's figure rests on the lower
reserve of the first change. Three placements of one floorplan spread by a
factor of two in overflow, so single figures in the table are no better
than that.
