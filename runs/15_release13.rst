Release 1.3: pin tables and spare cells
=======================================

Run 18 is ``make -j3 -k signoff SIGNOFF_KEEP_GOING=1 SIGNOFF_FLAGS=--record``
in a fresh clone of commit 8207a8c with an empty ``build/``. It rebuilt the
three levels from the RTL, with every pin from its table and the spare
cells in, and the sign-off gave every level SIGNOFF OPEN: 28 checks
passed at each, and the one item open at every level is the sign-off's
frozen comparison of the pins, which cannot read the pin table's start (a
``tool:`` row in the pending list). The partitions' layouts and sign-off
took 34 minutes, the top's sign-off another 50, the disk holding. The
rows in ``runs/signoff.csv`` are run 18's.

Run 17 (commit 1b6b02f) was the same run one commit earlier. Its lane
gave the figures of run 18 and SIGNOFF OPEN with only the frozen item open
(setup +9.5 ps, hold +10.7 ps). It was stopped during the front end's
sign-off, because its top placed the spare cluster beside ``u_apb`` on
``clk``: that cluster stands at the channel junction north-east of the
front end, where ``u_apb``'s cells gather at the APB pins, just south of
the north-west quarter whose clusters were on ``pclk``. Commit 8207a8c
gives a cluster beside a unit the clock of most of the unit's flops.

Verdicts
--------

Run 18::

    SIGNOFF OPEN pcc_lane (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pcc_frontend (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pcc_top (not signed off): 28 passed; open: frozen, levels; not applicable: antenna, rebuilt, faults, record

Every own check passed (``make signoff-own`` ended with status 0), each
also failing on its planted bad input as it must, the pin checks
included.

``signoff run --release`` on that build, each configuration in its own
folder::

    SIGNOFF FAIL pcc_lane (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL pcc_frontend (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL pcc_top (not signed off): 29 passed; failed: frozen, levels; not applicable: antenna, rebuilt, faults

The record check passed on all three. At a release no item may stay
open, so the frozen item fails there, and the top's levels check fails
with it, as it reads the partitions' verdicts.

The open item at every level is the frozen comparison of pins, pin order
and outline (below). Its row in ``tb/pending`` starts with ``tool:``, and
``make check-pins`` stands in for it. The top's levels check reads the
partitions' verdicts, which are OPEN for that item, so it is open too.

Pin tables
----------

Up to release 1.2 the floorplan gave each pin an edge or a range and the
pin placer chose the order, so release 1.2's rebuild had moved every pin.
``scripts/pin_assign.py`` now writes each level's table from an ordered
list of ports (plan, "Release 1.3: pin tables and spare cells") and a DEF
of the die, the core rows and every pin's rectangle. The floorplan places
each pin with ``place_pin`` at its table's centre and size and stops if a
placed box differs; the pin placer places none.

==========  =====  =====  ================================================================
Level       Pins   Moved  Unchanged from release 1.2
==========  =====  =====  ================================================================
lane        138    133    ``clk`` (x 79.980), ``scan_en``, ``scan_in[0]``, ``scan_out[0]``,
                          ``scan_out[1]``; ``scan_in[1]`` moved 0.288 um off a strap
front end   380    370    ``pix_valid`` (y 54.060), ``scan_en``, the eight scan pins;
                          ``clk`` moved from x 96.012 to 96.300, off a strap of the new grid
top         282    268    ``clk`` (x 194.988), ``rst_n``, ``scan_en``, ``res_valid`` and
                          ten others; ``scan_out[12]``, ``scan_in[13]``, ``scan_in[15]`` and
                          ``scan_out[15]`` moved from the channel to x 203.3 to 203.9
==========  =====  =====  ================================================================

Edges and layers are release 1.2's: M4 on the west and east edges, M5 on
the south and north edges, every pin 24 nm wide and 84 nm deep. The
generator moved 13 of the front end's north pins and one APB pin of the
top to the next free track off an M5 strap, and says so.

Two findings of development builds shaped the tables. The front end's
``pix_ready`` first stood beside ``pix_valid`` in the middle of the west
edge, 110 um from its register in the south band, and its path missed
setup by 31 ps after the routed repair; it now stands at the south end of
the pixel group with ``rst_n``. The front end's ``clk`` had to leave x
96.012, which the moved straps cover (see "The front end's drop").

The sign-off's frozen check reads its start, writes it out as a netlist and
stops on a start without cells::

    OPEN  frozen       0 of 1 items passed, 51 s
            error run: build/signoff/pcc_lane/frozen/start.v holds no cell in pcc_lane [open: tool: ...]

With the lane's two macros added to such a start (release 1.2's final
pins), the same check ran and compared pins, pin order and outline with 0
changes, so it is the start's reader that refuses a start of pins and rows
alone. ``make check-pins`` compares every level's final DEF with its
table's DEF (die, core and every signal pin's layer and rectangle):

::

    check-pins: pcc_lane: 138 pins against flow/pins/pcc_lane.def, 0 differences
    check-pins: pcc_frontend: 380 pins against flow/pins/pcc_frontend.def, 0 differences
    check-pins: pcc_top: 282 pins against flow/pins/pcc_top.def, 0 differences

``make check-pins-bad`` moves the lane's ``pix_data[5]`` one track north
in a copy of its table's DEF, and the check fails on that pin alone.

Scan pins and chains
--------------------

The scan stitch no longer moves a pin. It cuts the flops of each clock into
strips by x, one a chain, gives the strips to the chains in the order of
their pins, walks each strip up its west half and down its east half, and
then moves the unit nearest the ``scan_in`` pin to the front and the one
nearest the ``scan_out`` pin to the end. The chain ends stand this far from
their pins (placement logs):

==============  =====  ======  ==========  ===============  ================
Level           Chain  Clock   Flops       First flop (um)  Last flop (um)
==============  =====  ======  ==========  ===============  ================
lane            0      clk     1,778       1.1              0.7
lane            1      clk     1,777       1.2              1.2
front end       0      clk     927         6.5              1.0
front end       1      clk     927         1.4              2.1
front end       2      clk     927         2.8              1.6
front end       3      clk     927         1.8              2.0
top             12     clk     1,062       15.2             80.0
top             13     clk     1,061       20.8             63.1
top             14     clk     1,062       59.4             54.5
top             15     pclk    121         5.5              6.0
==============  =====  ======  ==========  ===============  ================

The top's own flops stand in the west and east strips and the north-west,
none of them near the south edge, so its chains end tens of microns from
their pins; the partitions' chains end within 7 um of theirs.

A scan input has a minimum delay of 0, so hold at FF takes hold cells on
its path, and with a quarter of the period inside the partition the front
end's ``scan_in[2]`` kept 0.6 ps of setup in release 1.2. In a development
build with the pins fixed, the path from ``scan_in[2]`` ran 137 ps at SS
(two buffers and an HB3 hold cell) against 138 ps allowed, and at FF such
a path gave 42 ps against the 37 ps that hold needed: the routed repair
could not give both 3 ps at sign-off. The partitions now keep 30% of the period between a
scan pin and its flop, and the top 30% for its wire. Setup of every
``scan_in`` path in ``func`` at SS, from the routed repair's own
extraction:

================  ======================================================  ===========
Port              First flop                                              Setup (ps)
================  ======================================================  ===========
lane 0            ``g_pixel[2].carry[0]``                                 +20.9
lane 1            ``g_cell[6].carry[0]``                                  +25.0
front end 0       ``pixel_q[0]``                                          +48.0
front end 1       ``lane_column[1].u_buffer.entry_store[14].pixel[11]``   +46.9
front end 2       ``lane_column[0].u_buffer.entry_store[3].pixel[2]``     +25.7
front end 3       ``lane_column[1].u_buffer.entry_store[2].labeled``      +21.9
top 0 to 7        the lanes' ``scan_in`` pins                             +119.0 to +233.9
top 8 to 11       the front end's ``scan_in`` pins                        +180.5 to +204.0
top 12            ``u_input.tail_data[1]``                                +253.9
top 13            ``lane_reset_n[0]``                                     +237.9
top 14            ``u_output.g_entry[29].entry_data[4]``                  +290.7
top 15 (pclk)     ``u_apb.request_data[4]``                               +5,788.3
================  ======================================================  ===========

The front end's ``scan_in[2]``, +0.6 ps at sign-off in release 1.2, has
+25.7 ps here.

The sign-off's own extraction reads about 2 ps less. Every chain is
simulated through its shift by ``make scan-sim``, the spare flops
included::

    scan-sim PASS: 22 chains of lane frontend top shift with the traced length and polarity

Spare cells
-----------

The spares are placed after global placement and before the scan stitch,
at free spots of a grid over the rows, less every blockage, macro halo,
pin-field room, channel between macros and the strips along the pins,
each grown by 2 um (``flow/scripts/spare_cells.tcl``). The mix and the
counts per level are in the plan.

=========  ===============================  ======  ======  =====
Level      Clusters, centre (um)            Clock   Vt      Cells
=========  ===============================  ======  ======  =====
lane       14, between the macros and       clk     R (13)  350
           under macro 1                            L (1)
front end  8, four in each band             clk     R       200
top        ``apb`` (201.3, 118.3)           pclk    R       25
top        ``command`` (192.3, 118.3)       clk     R       25
top        ``output`` (380.7, 73.4)         clk     R       25
top        4 in the north-west: (39.8,      pclk    R       100
           221.5), (113.8, 228.2), (39.8,
           151.9), (183.3, 210.2)
top        3 in the west and east strips:   clk     R       75
           (6.2, 55.5), (382.9, 219.2),
           (385.2, 145.2)
=========  ===============================  ======  ======  =====

The lane's 350 spares take 48.0 um2 (1.6% of its 2,946 um2 of cells at
the floorplan), the front end's 200 take 27.4 um2 and the top's 250 take
34.3 um2. ``u_apb``'s and ``u_command``'s cells gather at the channel
junction north-east of the front end, where the APB pins are, so their
clusters stand there. The top holds 40 spare flops (20 on ``pclk``), ten
clock gates and 180 gates, against ECO 1's ten registers, one clock gate
and 210 cells in all.

.. image:: pictures/pcc_lane_spares.png
   :width: 100%

.. image:: pictures/pcc_frontend_spares.png
   :width: 100%

.. image:: pictures/pcc_top_spares.png
   :width: 100%

*Where the spares stand in run 18: the lane, the front end and the top,
each drawn with its macros and spare cells only (``make record-pictures``,
stage ``spares``). The outlines are the blockages and halos that they keep
out of.*

In a development build of the lane every spare legalized within 4.2 um
of its spot. The gates and
ties are ``dont_touch``. The flops and the clock gate hang on the clock
tree, which the tree builder buffers like any other leaf, and the scan
stitch puts the flops on the nearest chain of their clock: the lane's
chains grew from 1,750 to 1,778 and 1,777 flops, the front end's from 919
to 927, and the top's ``pclk`` chain from 101 to 121.

Two repairs came with them. The lane's scan enable tree drives 56 more
flops, and on extracted wires one buffer of it, which detours through the
band under the first macro, reached 343 ps of slew against 320; the routed
repair now reads the scan enable's slew with its case analysis lifted and
mends it. And with the spares in, the lane's router left one end-of-line
marker at coefficient macro 0's read pins, took up again the 44 nets
around it and left 3, and those nets' detours cost 131 ps of setup; the
room beside the pin fields grew from 1.5 to 2.5 um.

The effect of the spares alone was measured on release 1.2's commit, with
and without them, in a development build: the lane's first global route at
placement (with the 0.25 reserve) ended 8 tracks over instead of 6, the
front end's 557 instead of 499, and the routing stage's global route of
both ended without overflow. The routing stage's global route, release 1.2
against release 1.3:

===========  ============================  ============================  ====================  ==================
Level        First routes, run 16          First routes, run 18          Final, runs 16 / 18   Usage, runs 16 / 18
===========  ============================  ============================  ====================  ==================
lane         8,223 tracks, 5,233 edges     7,450 tracks, 5,211 edges     0 / 0                 25.4% / 25.9%
front end    30,613 tracks, 27,220 edges   32,180 tracks, 27,806 edges   0 / 0                 25.1% / 26.2%
top          1,121 tracks, 808 edges       1,398 tracks, 828 edges       0 / 0                 2.05% / 2.02%
===========  ============================  ============================  ====================  ==================

The first routes are the routing stage's own global route before its
congestion iterations (its log); final is its overflow after them, and
usage is the map's global route over all signal layers. The maps' global
wire length is 158,721 and 161,295 um in the lane, 248,420 and 258,554 um
in the front end and 144,725 and 142,087 um at the top.

The maps are drawn from a global route of each level's clock-tree
database with the routing stage's settings (``make record-pictures``,
stage ``globalroute``); run 16's were drawn the same way from its build.

.. image:: pictures/pcc_lane_globalroute_r16.png
   :width: 100%

.. image:: pictures/pcc_lane_globalroute.png
   :width: 100%

*The lane's global-route congestion, run 16 (above) and run 18 (below).*

.. image:: pictures/pcc_frontend_globalroute_r16.png
   :width: 100%

.. image:: pictures/pcc_frontend_globalroute.png
   :width: 100%

*The front end's, run 16 and run 18.*

.. image:: pictures/pcc_top_globalroute_r16.png
   :width: 100%

.. image:: pictures/pcc_top_globalroute.png
   :width: 100%

*The top's, run 16 and run 18.*

The front end's drop
--------------------

Release 1.2 signed off the front end with 0.44% of drop on VSS (0.34% on
VDD) against its 0.5%, worst at the tree buffer ``clkbuf_3_3__f_clk`` at
(137.5, 15.1), 1.6 um above the south band in the gap between banks 5 and
6. The M1 and M2 rails in a bank gap end at the macro halos, and at the
straps' offset of 1.2 um the pair of straps beside bank 5's east edge fell
inside its 0.5 um halo, where no rail reaches it: the grid generator
removed the vias that it had tried there (158 of the floorplan log's 267
``PDN-0195`` messages, each of three vias), and the rails in that gap ran
5.0 um (VSS) and 5.3 um (VDD) to their first via. At that dead end stood
the tree buffer, the byte select's clock gate and a leaf buffer, about
19 uW of clock cells, and 78% of the drop built up along the last 4.4 um
of rail. Release 1.1's 0.36% had stood at the dead end west of bank 2, at
a macro clock padding buffer; release 1.2's gates removed that buffer, and
the shallower tree put a heavier cluster at bank 5's dead end.

The front end's straps now start at 3.468 um (``power_strap_offset``):
every rail end in a gap lies within 3.1 um of a via of its net, the
floorplan removes no via, and each net has 35 straps instead of 36.

===========  =================  =================  ========================================
Front end    VDD drop           VSS drop           Worst point
===========  =================  =================  ========================================
run 16       0.34%              0.44%              ``clkbuf_3_3__f_clk`` (137.5, 15.1), the
                                                   dead end beside bank 5
run 18       0.22%              0.21%              ``clkbuf_2_2_0_clk`` (55.8, 12.7), in the
                                                   south band
===========  =================  =================  ========================================

In a development build with release 1.2's pins and no spares, the offset
alone took the drop from 0.34% and 0.44% to 0.19% and 0.19%, and the
setup and hold after the routed repair from +3.4 / +5.3 ps to +6.7 /
+6.9 ps.

Figures before and after
------------------------

===============================================  ===========================  ===========================
Figure                                           Run 16 (release 1.2)         Run 18 (release 1.3)
===============================================  ===========================  ===========================
Top's wire, front end to lane 0 / 1 / 2 / 3      1,037 / 3,513 / 2,494 /      471 / 2,833 / 1,924 /
(um, 39 wires each)                              4,927                        4,269
Mean wire to lane 0 / 3 (um)                     26.6 / 126.3                 12.1 / 109.5
Repeaters on them, lane 0 / 1 / 2 / 3            9 / 97 / 51 / 123            9 / 79 / 74 / 97
Worst setup, front end to lane 0 / 1 / 2 / 3     504.7 / 369.5 / 443.6 /      504.1 / 432.1 / 370.1 /
(ps, flat, SS)                                   224.3                        368.2
Worst hold, front end to lane 0 / 1 / 2 / 3      74.9 / 106.7 / 99.9 / 122.1  61.4 / 92.9 / 90.7 / 118.4
(ps, flat, FF)
Flat setup (SS) / hold (FF), all paths (ps)      +16.2 / +8.5                 +11.6 / +7.6
Insertion at SS / FF (ps)                        514.1 / 310.5                503.0 / 313.0
Skew across both levels at SS / FF (ps)          45.0 / 39.1                  56.3 / 41.6
H-tree tap spread at SS / FF (ps)                5.8 / 5.6                    6.4 / 6.1
Setup / hold, lane (ps, sign-off)                +6.4 / +5.5                  +9.5 / +10.7
Setup / hold, front end (ps, sign-off)           +0.6 / +3.5                  +8.2 / +7.5
Setup / hold, top (ps, sign-off)                 +77.5 / +10.7                +105.6 / +11.6
SLVT share, lane / front end / top, without      10.06 / 9.15 / 8.10%         9.85 / 9.61 / 7.69%
the spares
SLVT share with the spares                       (none)                       9.68 / 9.48 / 7.55%
Hold-buffer share, lane / front end / top,       2.67 / 2.52 / 4.99%          2.37 / 4.21 / 3.54%
without the spares
Hold-buffer share with the spares                (none)                       2.33 / 4.16 / 3.49%
Static drop VDD / VSS, lane                      0.15 / 0.18%                 0.16 / 0.17%
Static drop VDD / VSS, front end                 0.34 / 0.44%                 0.22 / 0.21%
Static drop VDD / VSS, top                       1.04 / 0.99%                 1.07 / 1.02%
Power, lane / front end / top (mW)               8.36 / 28.36 / 63.27         8.59 / 28.68 / 64.66
Cell area, lane / front end / top (um2)          3,150 / 2,452 / 2,335        3,207 / 2,532 / 2,296
===============================================  ===========================  ===========================

The front end's hold-buffer share rose from 2.52% to 4.21%: the new grid
moved its placement and tree (a development build with the new grid and
release 1.2's pins came to 84.3 um2 of hold buffers against 61.9), and
the spares deepened its tree by about 40 ps before padding in another;
the share stays under its 10%. The skew across both levels rose by
11 ps at SS, within its 100 ps.

The top's wire from the front end to a lane is the routed length of every
net from the front end's ``laneN_*`` pins through the top's repeaters to
the lane's pins (``scripts/partition_wires.py`` on the top's final DEF).
The worst paths between partitions are the flat timing check's, setup at
SS and hold at FF, from a front-end port register to a lane port register.

What was not run
----------------

Release 1.4's metal-only change has not been tried, so no spare has been
used. The frozen comparison of the sign-off did not run on the tables' DEFs
(see above). The shares are judged without the spares, as the plan asks;
with them they are given beside.
