Speed grade trial
=================

Run 21 is the trial that the design plan's section "Release 2.0" asks for
before any RTL change: release 1.4's function, folded into the RTL, with
the present floorplans, pin and macro tables, scan flops, clock gates, 5%
OCV and 30/8 ps of uncertainty, synthesized and placed at 870 ps. It is
``make synth``, ``make place-pcc_lane place-pcc_frontend``, the partitions
through routing, the routed repair and their abstracts, and ``make
place-pcc_top`` on commit 01a21e5, followed by ``make trial-LEVEL`` (the
script ``flow/trial.tcl``), which times each unit's and kind's worst setup
path on three databases: the placed netlist before any repair (the
placement stage now saves it as ``unrepaired.odb``), after the placement's
repair, and after the clock tree. Placement and clock tree slacks use
placement parasitics, with ideal clocks before the tree and propagated ones
after it. The top was placed on the abstracts of this run's own routed
partitions. A placement run again with the stage that saves the unrepaired
database gave the same figures to the digit.

Synthesis
---------

=============  =======  =====  =========  =====  ============  ==============
Level          Cells    Flops  Area um2   SLVT   Ideal slack   Estimated slack
=============  =======  =====  =========  =====  ============  ==============
lane, 943 ps   17,911   3,499  2,690.8    9.6%   -65.1 ps      +2.3 ps
lane, 870 ps   18,418   3,499  2,728.4    11.8%  -47.1 ps      +1.9 ps
front end 943  10,414   3,676  1,874.7    0.2%   -55.6 ps      +6.1 ps
front end 870  10,393   3,676  1,875.0    0.6%   -27.3 ps      +8.2 ps
top, 943 ps    9,057    3,266  1,522.0    1.3%   -16.2 ps      +15.5 ps
top, 870 ps    9,200    3,282  1,542.1    1.6%   -5.0 ps       +2.0 ps
=============  =======  =====  =========  =====  ============  ==============

The 943 ps rows are run 20's. Synthesis times its netlist against its own
estimate of the layout and stops near zero there, so the ideal-clock slack
shows how far it relied on wires and sizing yet to come rather than a
failure. At 870 ps it bought its slack with 507 more lane cells and twice
the SLVT share of the front end. The top's 16 more flops are release 1.4's
remap, now in the RTL. The worst ideal-clock endpoints name the classes
below: the lane's stage 5 products (-47.1 ps), stage 10 limit compare
(-46.6 ps) and stage 8 squares (-32.3 ps), the front end's ready rule
(-27.3 ps), reorder buffer live bits (-23.5 ps) and retire pointer
(-14.7 ps), and the top's class counters (-5.0 ps).

Placement and clock tree
------------------------

Worst setup slack in ps by unit and kind. "Before" is the placed netlist
ahead of the placement's repair, "placed" after it, "tree" after the clock
tree stage with its own repair. Kinds: depth is a path of slow cells in
series, wire a path between blocks whose delay is mostly wire, port a
path with the specification's or the plan's port budget, macro a path
from a macro's read data, gate a clock gate's enable.

Lane (utilization 55.0% at the floorplan, 54.3% at 943 ps):

==================================  ======  ======  ======  ======
Unit (stage), endpoints             Kind    Before  Placed  Tree
==================================  ======  ======  ======  ======
Row sums (6), ``sum*``              depth   -17.7   +25.9   +35.0
Difference (4), ``delta_*``         depth   -9.1    +140.5  +113.1
Squares (8), ``square*_q``          depth   -0.2    +30.6   +31.9
Products (5), ``product*``          depth   +5.0    +29.7   +26.8
Limit compare (10), ``confidence``  depth   +9.3    +29.0   +28.1
Nearest candidate, ``u_select``     depth   +20.4   +40.7   +31.8
Coefficient read, from the macros   macro   +564.6  +552.5  +527.6
Clock gate enables                  gate    +136.5  +136.8  +39.1
Result port                         port    +37.3   +37.9   +15.7
Load and pixel ports                port    +136.5  +119.5  +15.0
==================================  ======  ======  ======  ======

Front end (utilization 22.0%):

==================================  ======  ======  ======  ======
Unit, endpoints                     Kind    Before  Placed  Tree
==================================  ======  ======  ======  ======
Ready rule, ``pix_ready_q``         depth   -3.6    +48.4   +37.8
Lane request queues                 depth   +34.4   +63.1   +41.0
Grant loop, head to head            depth   +39.6   +82.0   +48.8
Grant loop, priority to head        depth   +99.7   +122.4  +52.2
Reorder buffer live bits            depth   +108.8  +120.8  +91.2
Byte select beside each bank        depth   +162.2  +168.9  +108.2
Retire pointer and slot             depth   +148.9  +152.4  +161.5
Macro access, from the banks        macro   +248.2  +283.7  +277.4
Bank merge                          depth   +271.9  +322.8  +268.6
Clock gate enables                  gate    +134.2  +155.9  +22.5
Pixel, load and lane ports          port    +38.2   +44.0   +6.6
==================================  ======  ======  ======  ======

Top (placed on the partitions' abstracts):

==================================  ======  ======  ======
Unit, endpoints                     Kind    Before  Placed
==================================  ======  ======  ======
Lanes' results into the buffer      wire    +46.3   +132.6
Output buffer head, ``res_*``       depth   +49.2   +120.7
Class counters                      depth   +51.6   +74.6
Output buffer write                 depth   +150.2  +182.0
Front end to the lanes              wire    +245.4  +245.4
Command path, load port             wire    +144.8  +130.0
Result port                         port    +106.2  +97.9
Clock gate enables                  gate    +224.2  +214.3
==================================  ======  ======  ======

Placement closes every level at 870 ps: worst slack +25.9 ps in the lane,
+40.6 ps in the front end and +74.6 ps at the top, against +24.4, +40.0
and +103.0 ps at 943 ps in run 20. The repair aims at a margin of about
25 ps, so the lane's datapath stages all stand at that margin after it.
The front end's grant loop, timed on its own as review finding D1 asks,
keeps +48.8 ps after the clock tree, so it stays a loop of one cycle
without the look-ahead, and no register goes inside it. The port paths
keep the budgets of 943 ps and stand at +6.6 to +15.7 ps after the tree, as
review finding D3 foresaw.

Routed partitions
-----------------

=============  ===============  ==============  ===========  ======  ============
Level          Before repair    Routed repair   Hold buffers  SLVT    Insertion SS
=============  ===============  ==============  ===========  ======  ============
lane, 943 ps   --               +6.8 / +11.7    --           9.85%   --
lane, 870 ps   +8.9 / +1.7      +8.9 / +6.3     2.52%        14.48%  310.5 ps
front end 943  --               +7.0 / +7.6     --           9.61%   --
front end 870  +3.9 / +1.1      +7.4 / +4.5     4.56%        11.38%  326.0 ps
=============  ===============  ==============  ===========  ======  ============

Setup and hold in ps at SS and FF from the routing stage's and the routed
repair's own timing. The front end's routing stage first read -78.4 ps
before its own repair, on the input ports ``ld_data[19]`` and
``pix_data[2]`` into their port registers (-3.0 and -2.4 ps after it),
which the routed repair closed.

What the trial decides
----------------------

No level fails at 870 ps once the flow's repairs have run, but the lane
only closes by swapping cells to SLVT (14.5% of its cells against 9.85% at
943 ps, limit 25%) and by sizing its ripple adders, and its datapath
stages all end at the repair's margin. The RTL work of release 2.0
therefore goes where the slack was bought: the lane's products, row sums,
squares and limit compare, and the front end's ready rule, each cut at its
cause. The grant loop, the byte select, the macro access and the top's
paths need no RTL change. The top's counters miss only synthesis's ideal
estimate by 5 ps and close with +51.6 ps before any repair.

Not run here: sign-off of the trial's layouts, routing of the top, and
hold at FF beyond the partitions' own stages.
