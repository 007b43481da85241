First placement
===============

Run 2 placed every level from the netlists of the first synthesis, with the
scan flops swapped in, the chains stitched by location, the clock gates in,
5% OCV and 30 ps of uncertainty, and read timing at SS before the clock
tree. The top was placed with the partitions as blocks from their abstracts.

=========  ==============  ==============  =========  =========  ==========
Level      Outline (um)    Utilization     WNS (ps)   TNS (ps)   Overflow
=========  ==============  ==============  =========  =========  ==========
lane       160 x 55        54.0% to 54.8%  +28.5      0          5,019
front end  160 x 99        49.9% to 53.1%  +50.7      0          49,322
top        390 x 260       n/a             +73.5      0          0
=========  ==============  ==============  =========  =========  ==========

Every level meets the placed-timing target (-47 ps or better). Before the
repair pass the front end read -61.7 ps on ``lane0_data[21]``: ASAP7's scan
flop has only QN, so every output port is driven from its register through
an inverter, and the placer had pulled some port registers away from their
pins. One setup repair pass after legalization mends this, and is now part
of the placement stage.

Front-end congestion
--------------------

The first global route of the front end overflows by 49,322 (M2 at 88%, M4
at 92%), and the router warns that half of the die asks for more than
detailed routing can fill, up to 418% near (112.9, 10.3) um::

    M2     97646   85999   88.07%   6 / 0 / 19972
    M4    118599  109164   92.04%   5 / 0 / 21576
    Total 755679  452087   59.83%  11 / 9 / 49322

The congestion map below shows the whole band above the banks and the
bottoms of the gaps between them in red.

.. image:: pictures/pcc_frontend_congestion.png
   :width: 600

The east-west cut that review finding R2 is about is not the cause: the byte
select beside each bank keeps it near 270 wires. The cause is local to the
pin fields. Each bank has 128 read-data pins at the bottom of its west edge
and 128 write-data pins above them, and the banks stand in back-to-back
pairs, so every inner gap of 5 um holds two facing pin fields: about 256
read-data wires into the byte selects and 256 write-data wires down from the
staging register, which every bank shares. At 50% utilization the free area
left beside 11,236 um2 of banks is only 4,290 um2, too little for both the
pin escape and the band.

Earlier trials of the same netlist, before the repair pass (overflow only):

===================================  ============  ========
Outline and gaps                     Utilization   Overflow
===================================  ============  ========
160 x 99, five gaps of 5 um          49.9%         49,322
176 x 99, gaps of 5.3 and 10.6 um    36.6%         29,111
160 x 110, five gaps of 5 um         35.4%         22,961
176 x 110, gaps of 5.3 and 10.6 um   27.5%         6,386
192 x 110, wider gaps                22.5%         3,244
===================================  ============  ========

So the front end will not route at its starting utilization of 50%. Wider
gaps and a taller band both help, and the front end's area is set by the
banks' pin fields. The lane's overflow of 5,019 (up to 141% near
(45.6, 1.1) um, M2 and M4 about 2,500 each) sits in the band under its first
macro and is smaller. It was read from the same placement with the lane's
congestion report switched on, which changes nothing else in the stage.

Not run: clock tree, hold repair, shift-mode and FF timing, routing and DRC.
