Integration notes
=================

The engine is delivered as one hard block, ``pcc_top``, with its two kinds of
partition already placed inside it. The SoC must place it, feed its supplies
and clocks, and time its ports as described here. The ports, registers and
reset rules are in the interface specification. These notes describe release
2.0, which runs ``clk`` at 870 ps, and the section "Release 2.0" at the end
lists what that changes for integration.

Placement and outline
---------------------

The block is a 3:2 rectangle of 390 x 260 um. Pixels enter on the west edge,
results leave on the east edge, and APB, clocks, resets and scan sit on the
south edge. The camera aggregator should adjoin the west edge, since the
pixel ports allow 380 ps outside the block. The ejector controller may be
across the die: the result ports allow 470 ps.

The block holds a 78 x 78 um square (78 to 156 um across, 117 to 195 um up
from its south-west corner) with no cells and no signal routing on M1 to M7.
It is kept free for the SoC's thermal and process monitor, which the SoC
places there and connects from M8 and above or from outside the block.

Routing and power
-----------------

The block routes signals on M1 to M7 and uses M8 and M9 for power only. Its
power grid ends in an M8 and M9 mesh. M9 runs north-south, 2 um wide, with
seven straps of each net in every 50 um, so that the SoC's bumps land on a
strap of their own net. The grid assumes VDD and VSS bumps each on a 50 um
grid, VSS 25 um east and 25 um north of VDD, and the sign-off's drop
analysis feeds each rail at one point per bump on M9:

======  ======================  ======================
Net     x (um)                  y (um)
======  ======================  ======================
VDD     8.74 + 50 i, i = 0..7   25 + 50 j, j = 0..4
VSS     33.74 + 50 i, i = 0..7  50 + 50 j, j = 0..4
======  ======================  ======================

A bump map that moves these columns must move the M9 straps with them: the
grid script takes the first VDD column and the pitch as settings, and stops
when a column has no strap of its net.

The 3% static drop per rail is shared out as 2.5% in the top's grid and
0.5% inside each partition, with 3 mW assumed for each SRAM macro. The
power and drops below come from the sign-off runs of release 1.3 (run 18),
on the workload at TT, with release 1.2's power (run 16) beside them. They
rest on the SRAMs' typical-only views, so they are estimates.

================  ==================  ==================  ==========  ==========
Level             Release 1.2         Release 1.3         VDD drop    VSS drop
================  ==================  ==================  ==========  ==========
``pcc_lane``      8.36 mW each        8.59 mW each        0.16 %      0.17 %
``pcc_frontend``  28.36 mW            28.68 mW            0.22 %      0.21 %
``pcc_top``       63.27 mW in all     64.66 mW in all     1.07 %      1.02 %
================  ==================  ==================  ==========  ==========

Release 1.3 moved the front end's M5 straps 2.27 um east, so that every
rail end in a bank gap lies within 3.1 um of a via of its net (one pair of
straps had stood inside bank 5's halo, where no rail reaches); its worst
drop fell from 0.44% to 0.22%, and it has 35 straps of each net instead of
36, so the top lands one pair of via stacks fewer on it.

The top's figure is its own grid's drop, with each partition's power drawn
at its M5 straps, so a partition's worst point adds its own drop to it,
within the 3% in all.

These figures are at 943 ps. Power grows with the clock, so release 2.0
has higher goals (section "Release 2.0"), and its measured power and drops
come with its sign-off.

Memories
--------

Each SRAM macro's clock comes through a clock gate in the block, and a
macro sees a clock edge only at the end of a cycle that reads or writes it,
always with its chip enable set, and on every edge in scan shift. Between
such edges its clock may stand still for many thousands of cycles. The
block takes a macro's read data only in the cycle after the edge that read
it, so a memory that replaces the kit's macros need not hold its read data
while its clock is stopped. It must accept a stopped clock and a first
edge after any pause, and its read of that edge must be valid in the next
cycle.

Pin order
---------

Every signal pin of every level stands where its pin table puts it. The
tables are frozen from release 1.3 on: a later release keeps them, and a
change of a table is an interface change, listed here with its reason.
Each table (``flow/pins/LEVEL.pins``) is written by ``scripts/pin_assign.py``
from an ordered list of ports (``flow/pins/LEVEL.order``), together with a
DEF of the level's die, core rows and pin rectangles
(``flow/pins/LEVEL.def``). From release 1.3.1 that DEF also holds every
hard macro of the level, fixed where its macro table
(``flow/pins/LEVEL.macros``) puts it: the lane's two coefficient macros, the
front end's eight banks and the top's five partitions. The floorplan places
each pin and each macro from its table and stops on any difference, and the
sign-off's frozen check compares every level's final pins, pin order,
outline and macros with that DEF. ``make pin-tables`` writes one page per
level from the tables:

================  ===========================  =======  ====================
Level             Page                         Pins     Edges
================  ===========================  =======  ====================
``pcc_top``       Pin order of pcc_top         282      west, south, east
``pcc_frontend``  Pin order of pcc_frontend    380      all four
``pcc_lane``      Pin order of pcc_lane        138      west, south, east
================  ===========================  =======  ====================

The order follows the data flow. Every bus runs in bit order and every
interface stands in one group. The top's pixel pins on the west edge face
the front end's, 4.032 um higher, which is the front end's origin. The
front end's four lane groups stand at the heights of its two bands (lanes
0 and 1 at the south-east corner, lanes 2 and 3 at the north-east corner)
and every lane has one west order, with its pixel group 2.016 um higher
than the front end's lane groups, so lane 0's wires run straight across
the channel and lanes 1 to 3 keep the same south-to-north order as they
turn north in it. The load port follows the pixels up a lane's west edge
and runs along the front end's north edge. Results leave each lane's east
edge below its macros. APB, clocks, resets and scan are on the top's south
edge, the APB group in the channel between the front end and the lanes and
``clk`` at the root of the H-tree (x 194.988 um). Every ``scan_in`` and
``scan_out`` pin is in the table, and the scan stitch starts and ends each
chain at the flops nearest its pins.

Release 1.3's tables moved 771 of the 800 signal pins along their edges
from where release 1.2's pin placer had put them (133 of the lane's 138,
370 of the front end's 380 and 268 of the top's 282); every pin keeps its
edge and layer. The clock pins of the lane (x 79.980) and the top (x
194.988) stay where they were, and the front end's moved from x 96.012 to
96.300, off an M5 strap of its new grid. Of the scan pins, the top's
``scan_out[12]``, ``scan_in[13]``, ``scan_in[15]`` and ``scan_out[15]``
moved from the channel to x 203.3 to 203.9, to leave the channel to the
APB group, and the rest stay within 0.5 um of release 1.2's.

Each page lists the signal pins edge by edge, from south to north or from
west to east, with their direction, layer and center. Every signal pin lies
on M4 (west and east edges) or M5 (south and north edges). The supply pins
are straps, on M9 at the top and M5 in the partitions, and are left out.

A partition's positions count from its own south-west corner. In the top,
every partition is placed unrotated (R0) at these origins:

==============  ============  ==================  ===========
Instance        Master        Origin (um)         Size (um)
==============  ============  ==================  ===========
``u_frontend``  pcc_frontend  (12.0, 4.032)       192 x 111
``u_lane0``     pcc_lane      (216.0, 2.016)      160 x 55
``u_lane1``     pcc_lane      (216.0, 68.976)     160 x 55
``u_lane2``     pcc_lane      (216.0, 135.936)    160 x 55
``u_lane3``     pcc_lane      (216.0, 202.896)    160 x 55
==============  ============  ==================  ===========

So lane 2's ``res_data[0]``, for example, lies at its page's position plus
(216.0, 135.936) um in the top.

Clocks and port timing
----------------------

``clk`` (870 ps in func, 10 ns in shift) and ``pclk`` (10 ns) are
asynchronous to each other. Either may run slower within the rule of the
interface specification, section "Top-level ports". The block's port delays count from the mean
clock arrival at its own registers, not from the ``clk`` pin. The SoC must
therefore clock the aggregator and the ejector controller so that their
registers see ``clk`` at that arrival, and the APB master so that it sees
``pclk`` at the APB registers' arrival. Inside the block the insertion delay
from the ``clk`` pin stays under 595 ps.

The arrivals at the top's own registers of the routed and extracted top,
with the sign-off's 5% OCV, as the constraints' helper takes the mean that
the port delays count from (``make clock-arrivals-pcc_top``):

=======  ====================  ====================  ======================
Clock    Release 1.2, SS / FF  Release 1.3, SS / FF  Release 1.3.1, SS / FF
=======  ====================  ====================  ======================
clk      495.7 / 301.5 ps      464.7 / 285.7 ps      465.9 / 283.3 ps
pclk     79.7 / 47.8 ps        200.2 / 130.1 ps      90.2 / 52.6 ps
=======  ====================  ====================  ======================

Release 1.2's are run 16's, release 1.3's run 18's and release 1.3.1's
run 19's. In release 1.3 the tree of ``pclk`` also reached 20 spare flops
and four spare clock gates in the north-west, up to 390 um from the
``pclk`` pin, and balanced the APB registers beside the pin to them. In
release 1.3.1 the only spares on ``pclk`` stand beside the APB registers,
and the mean is back within 11 ps of release 1.2's (record "Release
1.3.1"). Release 1.4's top, which ECO 2 made on release 1.3.1's, moves
the sign-off's mean arrivals by under 0.3 ps (``clk`` 486.9 against 486.7
ps, ``pclk`` 92.3 against 92.4 ps at SS, taken over every register of the
top, so above the table's). The APB ports keep their 4 ns budgets of the
10 ns period. Release 2.0's arrivals come with its routed top.

They move with every rebuild of the top's clock tree, so the SoC takes them
from the release it integrates. The hand-off constraints below name the
register that stands nearest this mean as the reference pin of every port
delay.

The top's own budgets by mode, each counted from that reference of the clock
named:

==================================  =========  ==========  ===========  =====
Ports                               Clock      Input (ps)  Output (ps)  Mode
==================================  =========  ==========  ===========  =====
``pix_valid``, ``pix_data``,        clk        380         380          func
``pix_ready``
``res_ready``, ``res_valid``,       clk        470         470          func
``res_data`` (10 fF load)
APB ports                           pclk       4000        4000         func
``scan_en``, chains 0 to 14         clk        348         348          func
Chain 15                            pclk       4000        4000         func
Every port but the clocks           clk, pclk  4000        4000         shift
==================================  =========  ==========  ===========  =====

In shift mode the APB ports, ``presetn`` and chain 15 count against
``pclk``, the rest against ``clk``. Every minimum delay is 0. The resets
are asynchronous. ``rst_n`` and ``presetn`` are bounded to one ``clk``
period (870 ps in func, 10 ns in shift) into the first stage of their
synchronizer, and have no hold check.

Partition timing budgets
------------------------

Every path between two partitions runs from a register beside a pin of one,
through the top's wire, to a register beside a pin of the other. The
partitions' port budgets share the 870 ps period between the two
partitions, the top's wire and the margins that the timer adds:

===============================================  ===========  ===========
Share (ps)                                       Release 2.0  Up to 1.4
===============================================  ===========  ===========
Setup uncertainty                                30           30
Setup of the capturing flop                      40           40
Skew and OCV between the two partitions' trees   145          143
Launching partition (clock to output, to pin)    180          180
Top's wire between the pins                      295          370
Capturing partition (pin to flop)                180          180
Period                                           870          943
===============================================  ===========  ===========

An input then gets 180 + 295 + 145 = 620 ps outside the partition, which
leaves the capturing partition 870 - 620 - 30 = 220 ps for its 180 and the
flop's setup. An output gets 295 + 180 + 40 + 145 = 660 ps outside, which
leaves the launching partition 870 - 660 - 30 = 180 ps. The shares are set
in ``constraints/pcc_partition_budget.sdc``, and the design plan (section
"Timing budgets") derives them.

Both delays count from ``clk`` at the mean clock arrival over the
partition's own registers, so the skew between two partitions' trees is
carried in the budget rather than in the partition. Every minimum delay is
0, because hold between partitions is closed on the flat design at FF.

========================================  =========  =====  ==========  ===========
Ports                                     Partition  Mode   Input (ps)  Output (ps)
========================================  =========  =====  ==========  ===========
``rst_n``, ``pix_valid``, ``pix_data``,   both       func   620
``ld_valid``, ``ld_op``, ``ld_sel``,
``ld_addr``, ``ld_slice``, ``ld_data``
``pix_ready``, ``laneN_valid``,           front end  func               660
``laneN_data``, ``ld_rvalid``,
``ld_rdata``
``res_valid``, ``res_data``,              lane       func               660
``ld_rvalid``, ``ld_rdata``
``scan_en``, ``scan_in``, ``scan_out``    both       func   587         587
Every port but ``clk``                    both       shift  5000        5000
========================================  =========  =====  ==========  ===========

The scan ports are idle in func mode but still timed through the top, whose
own scan ports take 40% of the period outside. A partition keeps a fixed
283 ps between its scan pin and the end of a chain (32.5% of 870 ps), and
the top's wire to the pin gets the other 27.5%. The 283 ps do not shrink
with the period, because a scan input has a minimum delay of 0 and the hold
cells that it needs at FF set its delay at SS. In shift mode the top takes
40% of the 10 ns outside and its wiring another 10%, so a partition port
counts as half the period. The sign-off runs of the partitions hold these
budgets as their port limits, the scan ports as 67.5% of the period.

At 943 ps, before release 1.3's pin tables shortened the wires from the
front end to the lanes, the 20 worst partition to partition setup paths of
run 11 used at most 124.2 ps of the launch share, 317.0 ps of the wire share
and 153.1 ps of the capture share at SS. The wire's 317.0 ps is more than
the 295 ps that it now gets, so release 2.0's flat timing gives the split
anew.

Clock H-tree
------------

``clk`` reaches six taps through an H-tree on M6 and M7: the clock pins of
``u_frontend`` and of the four lanes, and the root of the top's own tree
(``clk_top_root``). From the pin in the middle of the south edge a trunk
buffer drives a hub buffer in the channel between the front end and the
lane column, at the middle height of the lanes. The hub drives six tap
buffers (``BUFx16f``) in two clusters, one level with each pair of lanes,
and each tap buffer drives exactly one tap. Every path has three buffers,
a 67 um arm and a 119.5 um branch, and goes round the monitor keep-out. Its
wires take double width and spacing.

The tree is built by ``flow/htree.tcl`` on the placed top, before the
top's own clock tree, which starts from its result. An integrator who
moves a partition or the ``clk`` pin rebuilds it with ``make
htree-pcc_top``, checks its own routes with ``make check-tap-spread-htree``
and, once the top is routed again (``make finish-pcc_top``), the extracted
layout with ``make check-tap-spread``. The script finds the partitions and
their clock pins in the database, so it takes a new floorplan as long as
the four lane clock pins stay in one column.

The arrivals at the six taps must lie within 15 ps of each other at SS.
In run 11 they spread by 11.1 ps at SS (191.0 to 202.1 ps from the
``clk`` pin) and 10.1 ps at FF (114.3 to 124.3 ps).

Flat timing
-----------

Each level's own sign-off times it alone, against its port budgets. Flat
timing reads the final netlists of the top and both partitions together,
with each level's extracted parasitics (the four lanes share one layout),
the top's constraints of each mode and the sign-off's 5% OCV, at SS and FF.
``make flat-timing`` runs ``flow/flat_timing.tcl`` and judges its summary
with ``scripts/check_flat_timing.py``. ``make flat-timing-bad`` shows that
a weakened H-tree branch fails it.

It judges every path from a register or macro to a register or macro,
across both levels, for setup and hold, and the clock arrival at every
sink: the insertion from the ``clk`` pin (at most 595 ps) and the skew
across both levels (at most 100 ps). It also checks that the partition
budgets add up to the period and splits the worst partition to partition
paths into their three shares. Paths from and to the top's ports are shown
but left to the top's own sign-off, because the port delays count from the
mean arrival at the top's registers while a flat run takes its mean over
the partitions' registers too. Slew, capacitance and the partitions' port
budgets also stay with each level's own run.

Run 14 gave, between registers (release 1.0 as in run 11):

==========================  ====================  ====================
Figure                      Release 1.0, SS / FF  Release 1.1, SS / FF
==========================  ====================  ====================
Setup slack                 +12.2 / +406.8 ps     +6.9 / +406.8 ps
Hold slack                  +17.9 / +7.9 ps       +17.9 / +7.9 ps
Insertion from ``clk``      520.8 / 323.5 ps      520.9 / 323.5 ps
Skew across both levels     58.3 / 49.2 ps        58.2 / 49.2 ps
==========================  ====================  ====================

Release 1.1's worst path is ECO 1's, from the output buffer's read pointer
through the head multiplexer and the floor's select to ``res_data``.

In those runs the partition budgets came to 943 ps, the whole period. With
port paths included, hold at FF read +0.2 ps in release 1.0 and -0.7 ps in release 1.1
(``res_ready`` to ``u_output.read_pointer[4]``, counted from a partition's
register, since the flat run's mean arrival takes in the partitions). The
tops' own sign-off runs judge those paths against their port budgets and
passed them with +6.5 ps (release 1.0) and +7.4 ps (release 1.1) of hold.

Hand-off views
--------------

``make handoff`` gathers the views of every level into
``build/handoff/LEVEL/`` and checks them. Nothing there is committed. Each
level's views come from its own final layout and constraints, the top's
from the top's own layout on the partitions of the same build. Release
1.4's top views came from the database of its metal-only change and are
rebuilt from its commit (README, "Releases").

=============  ==========================  ==================================================
View           File                        Source
=============  ==========================  ==================================================
Layout         ``LEVEL.gds``               The filled final layout, the top's with both
                                           partitions' GDS merged
Abstract       ``LEVEL.lef``               Written at SS from the routed and repaired layout
Timing models  ``LEVEL_SS.lib``,           One per corner, each written in a session of its
               ``LEVEL_TT.lib``,           own, from constraints without driving cells
               ``LEVEL_FF.lib``
Netlist        ``LEVEL.v``                 The final layout, without taps and fillers
Parasitics     ``LEVEL_SS.spef``,          Extracted from the final layout
               ``LEVEL_TT.spef``,
               ``LEVEL_FF.spef``
Constraints    ``LEVEL_func.sdc``,         The mode's constraints as read on the extracted
               ``LEVEL_shift.sdc``         layout at SS, driving cells included
=============  ==========================  ==================================================

The GDS, LEF and Liberty are copies of the layout's own products. The
netlist, parasitics and constraints are written by ``flow/handoff.tcl``. The
kit has one set of extraction rules for every corner, so the three SPEF
files of a level hold the same values. In the constraints, each port delay
names a fixed register as its reference pin, the one that stood nearest the
mean clock arrival at SS. Each constraint file states its units with
``set_units`` (ps, fF and kOhm), the units of the Liberty views.

The partitions' timing models are written with their constraints read
before the parasitics, so the reference register of their port delays is
chosen on arrivals without wires. Written the other way, every table of
both partitions' models comes out the same at SS and FF, but the reference
register moves by up to 8.2 ps (front end at SS, record 12). The models
time their arcs from the clock pin, so the shift reaches no view; the
order stays open for a later release, since changing it would rebuild the
released top.

``scripts/check_views.py`` then holds the views of each level against its
netlist and its placed layout (the final DEF). The LEF, every Liberty model
and every SPEF must have the netlist's ports, bit by bit and with the same
directions, and every port that a constraint file names must exist. The
LEF's size must equal the layout's die area, and each of its pins must lie
on the same layers as in the layout, a signal pin also at the same place.
The GDS must have the level as its only top cell and the same outline. At
the top, the cell of each placed partition must hold exactly the instances
and shapes of that partition's own GDS, so a top merged with an older
partition fails. The units of every constraint file must equal those of each Liberty view of
its level. A view that is missing or can't be parsed fails. ``make
handoff-bad`` gives the check a copy of the lane's LEF without one pin and
1 um taller, and a copy of its functional constraints without
``set_units``, and each must fail for its own reason.

Resets
------

``rst_n`` and ``presetn`` are asynchronous and synchronized inside the block.
Their minimum length, what each does alone, the edge from which the ports
close and the state in which the core leaves reset are given in the
interface specification, section "Resets". At the functional clocks the
minimum length is 80 ns. After a core reset software must load the table
and coefficients before it leaves load mode.

FLOOR from release 1.4
----------------------

Release 1.4 gives bits 19:16 (``from``) and 23:20 (``to``) of ``FLOOR`` a
meaning: a result of class ``from`` that the floor does not replace leaves
as class ``to`` (interface specification, "Confidence floor"). Up to
release 1.3.1 those bits were ignored, so software written for those
releases must write 0 there, or write ``from`` equal to ``to``, to keep
their behaviour. A remap takes effect at the buffer's write side: up to 32
beats presented after the write ends may still carry the old remap, while
the floor keeps its narrower window. The ports, pins, pin order and
outline are release 1.3.1's.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` at 100 MHz with
``scan_en`` high. Chains 0 to 7 pass through the lanes, 8 to 11 through the
front end, 12 to 14 through the top's core-clock registers and 15 through
its APB registers. Each chain lies in one clock domain. ``scan_en`` must be
held low in functional mode.

Release 2.0
-----------

Release 2.0 runs ``clk`` at 870 ps in func, at the same corner and with the
same uncertainty and port delays as release 1.4. For integration that
changes:

==================================  ========================  ========================
Item                                Release 1.4               Release 2.0
==================================  ========================  ========================
``clk`` in func                     943 ps                    870 ps
Partition port budgets, in / out    693 / 733 ps              620 / 660 ps
Partition scan ports, outside       660.1 ps (70%)            587 ps (283 ps inside)
Top's core scan ports, outside      377.2 ps                  348 ps
Power goals, lane / front end /     9.5 / 40.0 / 80.0 mW      10.3 / 43.4 / 86.7 mW
top
Latency, pixel to result            21 cycles                 21 cycles (limit 26)
Stream and APB ports low in a       from the fourth edge      from the third edge
reset                               after the reset falls     after the reset falls
Top's hand-off views                database of the           the top's own layout
                                    metal-only change
==================================  ========================  ========================

The ports close one edge sooner in a reset because each of ``pix_ready``,
``res_valid`` and ``apb_pready`` is now gated by its domain's synchronized
reset (interface specification, section "Resets"). The pins, pin order and
outline of every level, the partitions' places and the macros are release
1.4's, and the latency stays 21 cycles: the RTL
work of release 2.0 moved logic between existing stages and added none. A
later change of any of them is an interface change and will be listed here
with its reason.
