Top to GDS
==========

Runs 7 to 9 took the top through routing to a merged GDS, brought every
level onto one clock insertion target, added a repair stage on the routed
layout, and ran flat timing across the levels for the first time. Run 9 is
the final build of all three levels, made by ``make signoff`` in a clean
checkout of commit e664214 (see Sign-off below).

.. image:: pictures/pcc_top_final.png
   :width: 700

Routing under the keep-out (run 7)
----------------------------------

In run 6 the detailed route left 186 markers along the front end's north
edge, where its load-port pins stood directly under the monitor keep-out
and only one M6 track could reach them. Run 7 moved the front end down by
1.968 um, to y = 4.032 um, which leaves a band between its north edge and
the keep-out. The top then reaches the pins on M4, M5 and M6, and the route
closed with no marker. The front end itself did not change, so its clock
tree and its sign-off stood.

===========================  ==============  ==============
Stage of the top             Run 6           Run 7
===========================  ==============  ==============
Detailed route markers       186             0
Setup, extracted (ps)        n/a             +72.8
Hold, extracted (ps)         n/a             +10.5
Hold buffers, cell area      8.66%           7.45%
===========================  ==============  ==============

The first whole sign-off run of the top (run 7) then failed in ten checks.
Seven of them stopped in the netlist reader::

    ERROR: Cannot add cell `\htree_hub' because a signal with the same name
    was already created

The H-tree stage had named its trunk and hub buffers after the nets they
drive. They are now ``htree_trunk_buffer`` and ``htree_hub_buffer``, and the
extraction of those two nets, which the parasitics check had found partial,
came right with them. DRC found the via stacks of the power grid::

    fail rule/M6.W.2: 292 of 'Max. vertical width of M6 : 640nm'
    fail rule/V6.S.1-2-3: 18824 of 'Min. spacing between V6 : 45nm'

Each M5 to M8 stack had been sized to the 1.6 um M8 strap, so its M6 pads
were 1.6 um tall. The stacks now have at most four rows of cuts at an 80 nm
pitch, and the top's DRC passes (run 8).

Clock insertion and skew across the levels (run 8)
--------------------------------------------------

Flat timing of run 7, the first run of the new script, put the skew across
both levels at 170.9 ps at SS. Two things made it up. The front end's
banks hung on whichever leaf of its tree stood nearest, and their clocks
arrived from 184 to 291 ps behind its pin, while its flops arrived from 249
to 285 ps. And the top's own tree, which spans the die from the west strip
to the east strip, stood about 310 ps behind its tap, against 250 ps for
the partitions.

Every level now pads its root up to 310 ps behind its tap, and an SRAM
whose clock comes out early gets buffers ahead of its clock pin until it is
within half a padding step (11 ps) of the registers' mean. A first version
also moved late SRAMs one level up the tree. That delayed every register
below the new branch point, and the front end's port registers for lanes
2 and 3 came 55 ps late, so late SRAMs now stay where they are.

=============================  ==============  ==============
Flat timing                    Run 7           Run 9
=============================  ==============  ==============
Skew across both levels, SS    170.9 ps        59.8 ps
Skew across both levels, FF    84.6 ps         39.9 ps
Insertion, SS                  527.7 ps        530.9 ps
Front end sinks, SS            356.8 to 463.5  471.0 to 505.3
Lane sinks, SS                 384 to 457      485.8 to 515.2
Top sinks, SS                  499.7 to 527.7  504.9 to 530.9
=============================  ==============  ==============

The flat run also found that the partitions' budgets came to 945 ps against
the 943 ps period. The set-aside was written as 215 ps but left 728 ps, not
730. The skew share is now 143 ps, so the partitions take 693 ps on inputs
and 733 ps on outputs.

Repair on the routed layout (runs 8 and 9)
------------------------------------------

With the new targets the lane routed with 3 end-of-line markers at the pins
of its first macro, where one read pin's wire ran north past the others.
Further calls of the router, with those nets' wires taken out first, did
not clear them. A soft blockage of 1.5 um beyond the halo along each lane
macro's pin field did, and the routing stage now gives the router up to
two more calls in any case.

The lane also came out of routing with 2.9 ps of hold, and the front
end 34 ps short of setup at SS. A new stage, ``eco``, reads the routed
database, extracts it, reads the constraints on those wires, repairs setup
to 3 ps and hold to 5 ps, and routes the nets of every new, moved or
resized cell again. Read before extraction, the constraints had referred
the ports to a mean clock arrival without wires and shown a port path of
the lane 13 ps worse than the routing stage had found.

In the front end, repair left three port paths short, which it may not
touch: a scan input behind an HB2 hold cell and two outputs whose BUFx2
port buffers drive about 100 um of wire::

    port path scan_in[0] to pixel_q[59]$_DFF_P_/SI: -10.5 ps
    port path lane_data_q[112]$_DFF_P_/QN to lane2_data[36]: 9.3 ps
    port path pix_ready_q$_DFF_P_/QN to pix_ready: 15.7 ps

The stage now steps such hold cells down towards a plain buffer and such
port buffers up, as long as setup gains and hold keeps a margin. The scan
input kept 1.9 ps of hold with its HB2 taken down to HB1, so the front
end's margin for this step is 1.5 ps, against 3 ps in the lane and the top.

=================================  ============  ============  ============
After the routed repair (flow)     Lane          Front end     Top
=================================  ============  ============  ============
Setup, SS (ps)                     +12.2         +2.7          +98.8
Hold (ps)                          +2.9          +1.8          +7.8
Insertion behind the tap, SS       312.5 ps      298.6 ps      about 326 ps
Hold buffers, cell area            4.16%         4.53%         5.28%
SLVT cells                         9.45%         8.68%         4.66%
=================================  ============  ============  ============

The top's figure is its mean arrival, 521.8 ps from the ``clk`` pin, less
its tap at 195.6 ps.

Sign-off
--------

Run 9 is ``make -k signoff SIGNOFF_KEEP_GOING=1`` in a clean checkout of
commit e664214 (the flow of b54c805 and 6c2e380 with the sign-off records),
from an empty build folder. It rebuilt every level from its RTL to GDS and
ran the sign-off command on each::

    SIGNOFF PASS pcc_lane: 28 passed
    SIGNOFF PASS pcc_frontend: 28 passed
    SIGNOFF FAIL pcc_top (not signed off): 28 passed; failed: ir, record

============  ==========  ==========  ===========  ==========  ============
Level         Setup (ps)  Hold (ps)   Static drop  Power (mW)  Cell area
============  ==========  ==========  ===========  ==========  ============
lane          +15.9       +1.2        0.34%        14.16       3,191 um2
front end     +5.5        +0.2        0.31%        50.55       2,562 um2
top           +99.2       +5.8        8.16%        109.08      2,373 um2
============  ==========  ==========  ===========  ==========  ============

The top misses its static drop limit of 2%::

    fail drop/VDD: 7.4239 % (at most 2), 52 mV at u_frontend (108.432, 59.524)
    fail drop/VSS: 8.1604 % (at most 2), 57.1 mV at u_frontend (108.24, 59.51)

Here the sign-off counts each partition with the power of its own run and
draws that current at one point in the partition's middle. Earlier runs of
the same check (runs 8 and 9 before this one, and the check after the
bumps became the feed points) read 1.25% to 1.40%, because their
partitions' own runs lay in other folders and their power was left out, so
those figures held the top's own 1.9 mW only. A trial with a mesh four
times as dense (2.0 um straps at a 6.25 um pitch on M8 and M9, built in
``build/trial9/``) read::

    fail drop/VDD: 2.9359 % (at most 2), 20.6 mV at u_frontend (108.432, 59.524)
    fail drop/VSS: 3.1847 % (at most 2), 22.3 mV at u_frontend (108.24, 59.51)

and its routing left one M8 spacing marker between a short VDD strap and
the first VSS strap at the south edge, so it was not kept. The miss is in
the pending list as ``top_ir_drop``.

The project's own checks ran after the levels' runs:

=====================================  ==========================================
Own check                              Result
=====================================  ==========================================
Counter carry (unit)                   pass; fails on the planted fault
Four-state after reset (xcheck)        pass; fails on an APB flag without reset
Scan shift through all 22 chains       pass; fails on a cut chain
SLVT and hold-buffer shares            lane 9.45% / 4.16%, front end 8.68% /
                                       4.53%, top 4.66% / 5.28%; fail on both
                                       planted faults
Floorplan and scan, every level        pass, front end utilization open
                                       (23.4% placed); 9 failures on the bad case
Tap spread, routed and extracted       8.1 ps at SS, 7.8 ps at FF; 51.8 ps on a
                                       weakened branch
Layout stop-checks                     fail on every damage
Flat timing, func and shift            pass: setup +12.2 ps, hold +7.4 ps,
                                       insertion 530.9 ps, skew 59.8 ps at SS
                                       and 39.9 ps at FF, budgets 943 ps; the
                                       weakened H-tree fails with 175.7 ps
=====================================  ==========================================

The record check of the top failed on its power figure, which the record
had from a run that left out the partitions' power (1.89 mW against 109.08
mW). A run with ``--record`` on the same checkout rewrote the row, which is
committed.

The run took 1 hour 38 minutes in two parts. The first part (from 00:06)
built every level and ran the lane's and the front end's sign-off. It was
stopped during the top's run, once that run had shown the static drop
failure, to try the denser mesh. ``make -k signoff-pcc_top signoff-own`` in
the same checkout then found every stage up to date, rebuilt nothing, and
ran the top's sign-off and the own checks from the start (01:05 to 01:44).

Two earlier clean runs did not get this far. The first (commit 5b26171)
was stopped once the front end's routed repair changed. The second (commit
b54c805) passed the lane's whole run, failed the front end's only on its
record, whose figures were older than the layout, and then stopped at the
top's clock tree stage, which needed the partitions' FF models that no make
rule built; commit 6c2e380 added them to the top's inputs.

Not run or not checked
----------------------

- The top's static drop is computed with the SoC's bumps modelled as feed
  points on the M9 straps at a 50 um pitch for each net, as the plan
  assumes. No bump map from the SoC has been checked, and the top misses
  its limit (above).
- The routed repair's hold margin for port paths of the front end (1.5 ps)
  left 0.2 ps of hold at sign-off, and the lane signs off with 1.2 ps.
- The throughput margin of the bench (3.809 pixels per cycle against 3.8)
  is thin.
