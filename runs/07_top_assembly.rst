Top assembly
============

Run 6 took the top from placement through its H-tree and its own clock tree
into routing, with the abstracts of both routed partitions. It used the
files of commit 89816fb with the changes described below, and every stage
ran by make into ``build/layout/pcc_top/``::

    make place-pcc_top htree-pcc_top check-tap-spread check-tap-spread-bad
    make cts-pcc_top route-pcc_top

Routing did not close, so the top has no routed database, no final DEF and
no GDS yet. The routing stage writes its database before it judges the
route, but make removes it when the stage fails, so only ``route.def`` is
kept. The picture shows that DEF, with the router's markers along the south
edge of the keep-out.

.. image:: pictures/pcc_top_route.png
   :width: 700

============================  ==========  ==========  ===============================
Stage                         WNS (ps)    Hold (ps)   Result
============================  ==========  ==========  ===============================
placement (ideal clocks)      +65.8       -7.4        TNS 0
H-tree                                                routed on M6 and M7, 0 markers
own clock tree and repair     +43.3       +12.4       hold buffers 5.48% of cell area
global route and repair       +62.7       +10.9       overflow 0, hold buffers 8.66%
detailed route                                        186 markers left, failed
============================  ==========  ==========  ===============================

Slack is the worst of SS and FF, on placement estimates up to the clock tree
and on global-route estimates after it. Everything rests on the partitions'
abstracts, so paths inside a partition are timed by its model.

H-tree
------

The front end's clock pin now sits in the middle of its south edge, at (108,
6), and is 12 um farther from the hub than any lane pin. No driver position
then keeps both the 67 um arm and the 119.5 um branch, and the H-tree stage
stopped with an error. The front end's driver now moves west to the edge of
the channel and south until its branch matches a lane's, at (207, 27), and
the hub net carries the extra 12 um. Every branch routed at 117.9 to 121.0
um, the trunk at 100.8 um and the hub net at 152.2 um.

The tap-spread check first failed by its own measure::

    frontend   u_frontend/clk   rise 221.1 ps
    lane0      u_lane0/clk      rise 211.0 ps
    own        clk_top_root/A   rise 190.4 ps
    FAIL tap spread (rise): 30.7 ps, limit 15.0 ps

The placement estimate gave the lanes' branches 103 ps of slew at the pin
and the top's own branch 51 ps, although both are about 120 um of M6 and M7
(the lane branches have 86 um on M6, the own branch 120 um on M7). It
appears to price a net that ends on a block pin by the pin's layer, M5, and
setting the clock wire layers does not change it. Extraction is refused
while the other nets are open. The check now routes the tree alone globally
on M6 and M7, as the H-tree stage does, and times it on those routes. Once
the top is routed it extracts instead.

======  ============  ============
Tap     SS (ps)       FF (ps)
======  ============  ============
front   175.5         99.3
lane0   172.3         96.4
lane1   171.9         96.0
lane2   171.3         95.6
lane3   171.3         95.5
own     171.9         96.5
spread  4.2           3.7
======  ============  ============

The check on a tree whose lane 2 driver is cut to BUFx2 still fails, with
52.0 ps at SS. The H-tree's cells and wires were compared in the DEF after
routing and were unchanged.

On extracted wires (the diagnostic route under Routing) the spread is 13.2
ps at SS and 11.9 ps at FF, within the limit but with little room. The own
tap comes last, because its branch runs along the channel beside the top's
busiest wiring:

======  ============  ============
Tap     SS (ps)       FF (ps)
======  ============  ============
front   197.3         121.1
lane0   194.4         117.5
lane1   192.9         116.7
lane2   189.0         113.5
lane3   189.0         113.4
own     202.1         125.3
spread  13.2          11.9
======  ============  ============

Insertion and skew across both levels
-------------------------------------

These figures come from the diagnostic route described under Routing, whose
H-tree and clock trees are those of the real stages, extracted at SS.
Arrivals are the mean of early and late at each register, from the top's
``clk`` pin, and a partition's registers are its tap arrival plus its own
extracted arrivals.

=============  ==============  ==============  ==============
Registers      Earliest (ps)   Mean (ps)       Latest (ps)
=============  ==============  ==============  ==============
lanes          395.0           437.2           464.4
front end      381.6           454.5           488.3
top            494.9           513.3           529.8
=============  ==============  ==============  ==============

Insertion stays under the 595 ps limit, but the skew across both levels is
148 ps against a limit of 100 ps. The top's own registers are about 311 ps
behind their tap, against the shared target of 250 ps, because their tree
spans the whole die, from the west strip (``u_input``) to the east strip
(``u_output``), where a lane's tree spans 160 x 55 um. The front end's
registers alone spread over 107 ps (184.3 to 291.0 ps behind its pin), and
the lanes' over 64 ps.

The top's tree cannot come out earlier without a shallower tree, so the
shared insertion target should move up to about 310 ps for every partition,
as the lane's run record foresees, and the front end's own spread must
shrink. That gives about 510 ps of total insertion. This was not done,
because it rebuilds both partitions. The same gap costs hold buffers at the
top: the routing stage added 368 of them on the data inputs of
``u_counters`` and 92 on ``u_command``, whose registers capture from the
earlier-clocked partitions.

Own clock tree
--------------

The tree below the sixth tap must leave the H-tree alone. We tried three
ways (insertion is the mean at SS from the ``clk`` pin, on placement
estimates):

==========================================  ==========  =========  ============
Tree                                        Insertion   Setup      Hold buffers
==========================================  ==========  =========  ============
tap and gated nets listed for the builder   508.5 ps    +15.6 ps   9.05%
as above, gates sized up, no tree below      542.0 ps    +32.4 ps   13.68%
clk defined at the tap buffer's output      527.9 ps    +43.3 ps   5.48%
==========================================  ==========  =========  ============

With the nets listed, each gated branch got its own tree and stood about 80
ps behind the free registers, and the input ports into the west strip needed
many hold buffers. Gates driving their registers directly were worse, since
the builder then timed the gated registers through the gates and left a slew
of 251 ps at a register. The final stage defines ``clk`` at the output of
``clk_top_root`` for the tree builder alone, which builds the top's tree
with its gated branches balanced (9.3 ps of skew) and never sees the H-tree.
The constraints are read again once the tree stands.

Routing
-------

The first global route overflowed by 1 on M7 at (155.6, 116.3), in the gcell
column cut by the keep-out's east edge, where a reserve of 0.10 left two
tracks for three wires. The top's wires take about 2% of M2 to M7, so the
top routes without a reserve, and the overflow is 0. The H-tree's nets are
held as special nets while the routers run, so their wires stay as the
H-tree stage left them.

Detailed routing left 186 markers, nearly all within x 102.5 to 112.0 um, y
116.1 to 117.0 um::

    violation type: Cut Spacing
        srcs: net:_03603_ net:_03604_
        bbox = (109.2800, 116.8640) - (109.3120, 116.8960) on Layer V6

    Viol/Layer   M5   M6   V6   M7
    Short        50    7    0    1
    eolKeepOut    0   64    0    0
    EOL           0   28    0    0
    Cut Spacing   0    0   20    0

The nets there are the front end's load port (``ld_rdata``, ``ld_rvalid``
and ``ld_addr``). Its pins sit on the front end's north edge at y = 117 um,
between x 102.6 and 111.9 um, directly under the keep-out, which blocks M1
to M7 from y = 117 um up. The front end's obstruction covers M1 to M5 below
them, so a pin can only be reached by a via from M6, and only the M6 track
at y = 116.944 um crosses the 84 nm pin, 40 nm from the keep-out's edge. The
33 read pins stand about 94 nm apart on that one track. The router cannot
reach them all, and extraction then finds 16 nets touching others and keeps
no parasitics. The cause is the front end's pin placement and cannot be
mended at the top: its load port must move along the north edge to the west
of x = 78 um (x below 66 um in the front end), where the keep-out does not
cover it.

To confirm the cause, a diagnostic copy of the clock tree database had the
keep-out's obstructions start 1 um higher, at y = 118 um, and went through
the same routing stage in ``build/top_backend/route_trial/``. It routed with
no marker, and on extracted wires setup held at +64.7 ps and hold at +9.2
ps, with a clock insertion of 513.3 ps at SS and 311.4 ps at FF. That layout
breaks the keep-out and serves only as a measurement.

The diagnostic route also stopped once, on a warning taken as a constraint
warning: with the tree built, the constraints time the design as they are
read, and the first timing of the partitions' models notes which of their
pins form buses. The routing stage now reads the constraints once plainly at
a level with partition models before the strict read.

The route also put in 1,443 hold buffers on global-route parasitics, and the
hold buffer share rose to 8.66% against the limit of 8% (8.46% in the
diagnostic route). Most went to the scan inputs of ``u_counters``, whose
chains are stitched across the channels, and to the registers that capture
from the partitions, as described above. Only 7 endpoints were reported
under the 5 ps margin, and we have not found why one pass took so many
buffers for them.

Finish
------

The finish stage was not run, since there is no routed database. A trial on
the unclean routed DEF (in ``build/top_backend/finish_trial/``) checked the
merge of the partitions' GDS. Each partition is read from its own GDS and
copied into its abstract's cell, so that the cells of the same name do not
merge. The GDS then holds ``pcc_lane`` at 160 x 55 um and ``pcc_frontend``
at 192 x 111 um. The partitions' standard cells come in a second time, under
names with a ``$`` suffix (372 cells), which LVS of the top has not yet
seen.

Not run or not checked
----------------------

- A clean detailed route, extraction, finish, final DEF and GDS of the
  top. Extracted figures above come from the diagnostic route only.
- Flat timing across the levels and the partitions' own results with the
  changed clock tree, routing and finish scripts. Their clock tree stage
  reran once through make's dependencies and gave the same figures (lane
  251.1 ps, front end 263.0 ps).

Moving the load port
--------------------

A trial moved the front end's load-port pins along its north edge to x 4 to
64 um, west of the keep-out, and rebuilt the front end from its floorplan.
The pins then face the top's north-west area, where the top can route on
M1 to M7. But the front end's clock tree came out at 319.9 ps before
padding, against 262.9 ps with the pins in the middle of the edge, and the
routed front end missed setup by 34.3 ps (TNS -617.6 ps)::

    clock insertion: 324.0 ps at SS, 200.4 ps at FF
    worst slack max -34.3

The cause was not found in the time left, so the move was not kept, and the
front end was rebuilt from its signed-off settings. The top stays
unroutable until the load port leaves the keep-out's shadow without
lengthening the front end's tree.
