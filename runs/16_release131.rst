Release 1.3.1: the start signed off, and the top's spares beside its logic
==========================================================================

Run 19 is ``make -j3 -k signoff SIGNOFF_KEEP_GOING=1 SIGNOFF_FLAGS=--record``
in a fresh clone of commit 9ef403e with an empty ``build/``. It rebuilt
every level from the RTL with the macros placed from their tables and the
top's new spare clusters, and the sign-off gave every level SIGNOFF PASS.
``signoff run --release`` on the same build passed at every level too. The
rows in ``runs/signoff.csv`` are run 19's.

Verdicts
--------

Run 19::

    SIGNOFF PASS pcc_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pcc_frontend: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pcc_top: 30 passed; not applicable: antenna, rebuilt, faults, record

``signoff run --release`` on that build, each configuration in its own
folder::

    SIGNOFF PASS pcc_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcc_frontend: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcc_top: 31 passed; not applicable: antenna, rebuilt, faults

Every own check passed (``make signoff-own`` ended with status 0), each
also failing on its planted bad input as it must.

The start and the frozen check
------------------------------

Each level's start DEF (``flow/pins/LEVEL.def``) now holds the die, the
core rows, every hard macro fixed at its table's place and every signal
pin's rectangle:

=============  ===========  =====  ==========================================  ====
Level          Die (um)     Rows   Macros (FIXED)                              Pins
=============  ===========  =====  ==========================================  ====
``pcc_lane``   160 x 55     199    ``u_coef0.u_ram`` FN, ``u_coef1.u_ram`` N   138
front end      192 x 111    407    ``u_bank0.u_ram`` to ``u_bank7.u_ram``,     380
                                   even banks N, odd FN
``pcc_top``    390 x 260    958    ``u_frontend``, ``u_lane0`` to ``u_lane3``  282
=============  ===========  =====  ==========================================  ====

The floorplans that read the macro tables came out byte for byte as
release 1.3's. The sign-off's frozen check read every start and compared
(each level's ``frozen`` section of its report)::

    pcc_lane      pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes
    pcc_frontend  pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes
    pcc_top       pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes

The row of the pending list that blamed the command is gone, and ``make
check-pins`` with it. ``make pin-assign-check-bad`` moves ``u_coef1.u_ram``
one site east in a copy of the lane's start and fails on that file alone::

    pin-assign: -    - u_coef1.u_ram fakeram7_64x256 + FIXED ( 126212 7440 ) N ;
    pin-assign: +    - u_coef1.u_ram fakeram7_64x256 + FIXED ( 126158 7440 ) N ;
    pin-assign: build/pins/moved_macro/pcc_lane.def is not what scripts/pin_assign.py writes

The partitions
--------------

The lane's and the front end's final DEFs are identical to run 18's, and
their GDS files differ from run 18's only in the dates of the library and
structure records (compared with those dates blanked). The partitions'
figures are therefore run 18's: setup +9.5 and +8.2 ps, hold +10.7 and
+7.5 ps, power 8.59 and 28.68 mW, drop 0.17% and 0.22%.

The trial
---------

``make trial-remap`` maps release 1.4's class remap onto the spare cell
types on run 19's top after its clock tree, each new cell beside the cells
of its cone, legalizes the new cells and times them with placement
parasitics, one corner a session. The spare clusters of the database are
taken out first. Two places were tried: at the buffer's head, after the
floor's select, and where each lane's result is written into the buffer.
Both take the same fields by ``u_command`` (eight flops behind a clock
gate with FLOOR's enable, their data gated by the core reset, and the
readback into ``response_data[23:16]``) and buffers at the route's west
end, its middle and its east end.

===============================================  ===========  ===========
Endpoints (worst slack, ps)                      At the head  Write side
===============================================  ===========  ===========
Head, ``res_data`` D, setup at SS, before        +55.2        +55.2
Head, ``res_data`` D, setup at SS, after         -160.6       (unchanged)
Entries, ``entry_data`` D, setup at SS, before   +332.9       +332.9
Entries, ``entry_data`` D, setup at SS, after    (unchanged)  +57.8
Entries, hold at FF, after                       (unchanged)  +40.2
New ``from``/``to`` flops, setup at SS           +703.4       +703.4
New ``from``/``to`` flops, hold at FF            -2.3         -2.3
Readback, ``response_data[23:16]``, setup at SS  +49.0        +49.0
Readback, hold at FF                             +55.0        +55.0
New clock gate's enable, setup at SS             +614.6       +614.6
Cells                                            160          185
===============================================  ===========  ===========

At the head the remap does not close. The worst head path runs from
``read_pointer[4]`` through the 32-entry multiplexer and the floor's select
(the old D of ``res_data[9]`` arrives at 1370.4 ps) and then through the
remap's XOR2, NAND2, NOR2, AND2 and AOI22, which add 186 ps (the class bit
arrives at 1556.6 ps against 1396.0 ps required). The trial reads the
layout before the routing stage's repair, which sizes the multiplexer: run
19's sign-off reads the same head path at +207.5 ps (``res_data[3]``), 152
ps more than the trial's +55.2. Taken from there, the remap's 186 ps and
the load that its XOR2 and inverter put on each old D net (the AO32 that
drives it carries 3.6 fF in the trial, which we estimate costs about 20 ps)
leave about 0 ps, against
the 3 ps goal, and no cell may be sized to win it back. Release 1.4
therefore applies the remap where each lane's result is written into the
buffer, and the specification states the wider window. There the worst path starts at the
copy of the fields in the east strip, which loads every cycle: a
``from``/``to`` change crosses the die in a cycle of its own, so the select
sees its fields from a few microns away.

The trial's cells at the write side, by group: ``command`` 41 (8 scan
flops, a clock gate, 19 NOR2, 8 OR2, 2 NAND2, 1 AND2, 2 INV), the route
24 buffers (8 each at its west end, middle and east end), ``copy`` 8 scan
flops and 16 buffers, and each lane's select 24 (4 XOR2, 2 NAND2, NOR2,
OR2, 4 OAI22, 8 INV, 4 buffers). At the head: ``command`` and the route as
above, 3 gates by FLOOR's register for "the floor is nonzero", 8 buffers
at the output register, and per result 4 XOR2, 4 NAND2, 3 NOR2, 2 AND2, 4
INV and 4 AOI22 (21). The new flops' hold miss of 2.3 ps comes from the gate's
delay on their clock, and release 1.4 repairs it with spare buffers.

The top's spares
----------------

The clusters were placed from the trial (plan, "Release 1.3.1"), each at
the free spot nearest the mean place of its cone (cells, a lane's result
pins, or a point on the route):

==========  ================================  ================  =====  =====
Cluster     Region                            Place (um)        Clock  Cells
==========  ================================  ================  =====  =====
command     channel beside the front end      (212.48, 37.54)   clk    61
apb         channel beside the front end      (210.23, 26.33)   pclk   25
counters    channel junction                  (192.29, 133.98)  clk    25
input       west strip                        (8.39, 57.73)     clk    25
route0      channel between lanes 0 and 1     (268.54, 62.21)   clk    14
route1      channel between lanes 0 and 1     (326.85, 62.21)   clk    14
output      east strip                        (385.16, 75.67)   clk    99
lane0       east strip                        (380.68, 6.15)    clk    30
lane1       east strip                        (380.68, 68.94)   clk    30
lane2       east strip                        (380.68, 138.47)  clk    30
lane3       east strip                        (380.68, 205.75)  clk    30
==========  ================================  ================  =====  =====

By region, the top's own cells (without taps and fill) and its spares,
run 18 against run 19:

================================  =========  =================  =================
Region                            Own cells  Spares, run 18     Spares, run 19
================================  =========  =================  =================
west strip                        785        25                 25
channel beside the front end      1,145      0                  86
channel junction                  4,889      50                 25
channels between lanes            1,006      0                  28
east strip                        1,220      75                 219
north-west                        16         100                0
================================  =========  =================  =================

383 spares in all (43.6 um2) against 250. The cluster beside ``u_apb``
takes ``pclk``, the clock of most of ``u_apb``'s flops, and its four flops
are on chain 15 (105 flops); every other cluster is on ``clk``.

pclk
----

The mean arrival of ``pclk`` at the top's registers (``make
clock-arrivals-pcc_top``, routed and extracted, SS):

=======  ===========  =====  =======  ======  =========  ==========
Run      Mean (ps)    Sinks  Buffers  Levels  Wire (um)  Spare sinks
=======  ===========  =====  =======  ======  =========  ==========
16       79.7         101    10       3       176        0
18       200.2        121    28       5       1,104      20
19       90.2         105    12       3       260        4
=======  ===========  =====  =======  ======  =========  ==========

In run 18 the tree of ``pclk`` also reached the spare flops and gates of
four north-west clusters, up to about 390 um from the ``pclk`` pin on the
south edge, and the tree builder balanced every sink to them: the root
buffer beside the pin drove a single buffer 151 um away in the middle of
the sinks, from which 255 um of net went out to the north-west and back
down to the leaf buffer beside ``u_apb``. The APB registers, which stand
within 80 um of the pin, waited 201.0 ps on average. A rebuild of run 18's
tree with the north-west spares taken out gave 98.3 ps, and with every
``pclk`` spare out 95.6 ps (placement parasitics), which confirmed the
cause. Run 19 has only the four flops and the gate of the cluster beside
``u_apb`` on ``pclk``. The remaining 10.5 ps against run 16 come from
``u_apb``'s registers spreading to y 80 um in release 1.3's placement
(y 25 um in run 16), which was not traced further. At FF the mean fell
from 130.1 to 52.6 ps (run 16: 47.8).

Figures against run 18
----------------------

=================================  =================  =================
Figure                             Run 18             Run 19
=================================  =================  =================
Top setup / hold at sign-off       +105.6 / +11.6 ps  +84.1 / +5.2 ps
Top power (workload, TT)           64.66 mW           64.65 mW
Top static drop, VDD / VSS         1.07% / 1.02%      1.07% / 1.02%
Flat setup (SS) / hold (FF)        +11.6 / +7.6 ps    +11.6 / +7.6 ps
Insertion, SS / FF                 503.0 / 313.0 ps   503.6 / 313.3 ps
Skew across both levels, SS / FF   56.3 / 41.6 ps     55.7 / 38.5 ps
Tap spread, SS / FF                6.4 / 6.1 ps       6.7 / 6.3 ps
Mean arrival of clk at the top     464.7 ps           465.9 ps
Mean arrival of pclk at the top    200.2 ps           90.2 ps
Top SLVT share, without spares     7.69%              6.59%
Top hold buffers, without spares   3.54%              3.83%
Top cell area                      2,296 um2          2,321 um2
Top spares                         250 in 10          383 in 11
=================================  =================  =================

The partitions did not change, and the top's own placement moved with
its new clusters. Its worst setup at sign-off is now a scan input's path
into a lane (``scan_in[4]`` to ``u_lane2/scan_in[0]``, +84.1 ps) and its
worst hold the path from ``scan_in[14]`` to the first flop of its chain
at FF (+5.2 ps), above the goal of 3 ps. The head path reads +207.5 ps.

What was not checked
--------------------

The trial times its new cells on placement parasitics after the clock
tree, with the cells legalized among the placed ones; only release 1.4's
sign-off times them routed. The remap at the head was never routed and
timed: the output cluster holds its 16 XOR2, 16 AOI22 and 16 inverters,
but only 4 NAND2, 4 NOR2 and 2 AND2 against the 16, 12 and 8 that its
mapping takes, and a mapping onto run 19's routed top took the rest from
clusters up to 370 um away, so it was not timed. A change at the head
would need those gates from farther clusters. The remaining 10.5 ps of ``pclk``'s mean arrival against run 16
was not traced.
