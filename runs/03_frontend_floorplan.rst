Front-end floorplan
===================

Run 3 reworked the front end's floorplan after the first placement showed
its global route overflowing by 49,322. Each trial ran floorplan, placement
and a first global route (30 iterations) from the same netlist, and each
change came from the congestion map of the trial before. The chosen
floorplan is 192 x 111 um: its first global route overflows by 309, all of
it horizontal, and its placed WNS at SS is +32.5 ps.

Causes and changes
------------------

1. Over the banks only M5 passes, so every east-west wire used the one
   15 um band above the row, and the router spilled into the strip under the
   banks once the band was full. The front end is now as tall as the
   keep-out allows (111 um) and the banks are raised 13 um, which opens a
   second band along the south edge. The read-data pins sit at the bottom of
   each bank, so the byte selects, the bank merge and the reorder buffers of
   lanes 0 and 1 go to the south band. The queues, the arbiter and the
   staging register stay in the north band beside the address pins.
2. The placer then filled the gaps from top to bottom with band logic and
   took the vertical tracks that the write-data bus needs. Soft placement
   blockages beside the write-data and address pins keep those parts of the
   gaps for wires, and leave the read-data part for the byte selects.
3. The ports of lanes 0 and 1 sat beside bank 7, among its byte select.
   They now leave at the south-east corner at the south band's height, and
   lanes 2 and 3 at the north-east corner at the north band's height.
4. A read-data field needs about 5 um of gap for its byte select's wiring,
   and the write-data bits and the wires between the bands about 2 um more.
   At about 7 um per pin field the eight banks take 192 um. The back-to-back
   pairs stay, with inner gaps twice as wide as the edge gaps.
5. At a placement density of 0.62 the reorder buffers and the merge packed
   into the middle of the south band and overflowed M2 and M4 there. At 0.45
   the mean overflow of three placements fell from about 1,050 to about 290.

Trials
------

==========================================  ============  ========  ========
Change                                      Outline (um)  Overflow  WNS (ps)
==========================================  ============  ========  ========
First placement: pairs, one north band      160 x 99      49,322    +50.7
South band of 10 um                         160 x 111     11,843    +48.2
Inner gaps twice the edge gaps              168 x 111     6,072     +38.5
Soft blockages beside write and address     176 x 111     3,465     +26.8
Banks flipped upside down                   168 x 111     8,563     +35.9
Lanes 0 and 1 at the south-east corner      184 x 111     2,189     +25.5
The same, 192 um wide                       192 x 111     368       +50.4
Lanes 2 and 3 at the north band, clk mid    192 x 111     662       +49.8
Density 0.50                                192 x 111     376       +32.7
Density 0.45 (chosen)                       192 x 111     309       +32.5
==========================================  ============  ========  ========

Moving the south band by 0.5 um either way gives 205 and 345 with the chosen
settings, so differences of a few hundred are within the noise. Lowering the
router's capacity reduction on M4 and M5 from 0.25 to 0.10, which carry no
rails in a partition, took the overflow to 21 in a copy of the flow; it is
not adopted yet.

Outcome
-------

The front end's utilization falls to 22.0%, against the specified starting
utilization of 50%. The banks' pin fields and the two bands, not the logic,
set the area, so this is listed as pending with its figure. The top keeps
its 390 x 260 um outline: the front end spans x 12 to 204 and y 6 to 117,
touching the bottom of the keep-out, and the lane column moves to x 216 to
376, which leaves a 14 um east strip.

Not run: detailed routing, which decides whether the remaining overflow is
real.
