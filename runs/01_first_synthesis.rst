First synthesis
===============

Run 1 synthesized the three levels at full size from the RTL of commit
5bffb01, at SS with LVT, RVT and SLVT cells, registers kept and the clock
gates as instantiated. The top was synthesized with the partitions as black
boxes. It decided ``CLASSES`` and the partition outlines.

=========  =======  ==================  ======  ============  =====  ==================
Level      Cells    Without buffers     Flops   Area (um2)    SLVT   Slack, estimate
=========  =======  ==================  ======  ============  =====  ==================
front end  10,240   10,236              3,676   1,875         0.3%   +4.6 ps
lane       17,804   17,802              3,491   2,675         10.6%  +1.7 ps
top        8,830    8,826               3,257   1,500         1.4%   +1.1 ps
=========  =======  ==================  ======  ============  =====  ==================

The slack is synthesis's own estimate with its wire model. Synthesis stops
sizing once the clock is met, so it is not a margin. At ideal clocks without
wires the worst paths were the front end's priority pointer into a lane's
lookup pointer (-56 ps), a lane's limit multiple into the confidence
(-58 ps) and the top's 32-bit counter increment (-25 ps). None missed by
far, and placement with one repair pass closed all three (see the first
placement).

``CLASSES``
-----------

The lane was synthesized with each accepted value:

=========  ======
CLASSES    Cells
=========  ======
2          9,670
3          13,804
4          17,804
=========  ======

Four classes land nearest the planned 24,000 cells, so ``CLASSES`` is 4.
The whole engine then has about 90,300 cells (four lanes, the front end and
the top), against the 126,000 estimated in the requirements: the front end
is half its planned 20,000 cells, because its reorder buffer is the only
large store and the request queues read their requests from it.

Sizes
-----

After the scan swap the cells take 2,929 um2 in a lane and 2,143 um2 in the
front end. At the starting utilizations of 54% and 50%, with the macros
beside them, the outlines become 160 x 55 um for a lane and 160 x 99 um for
the front end. The front end's outline is revisited in the first placement
because its banks' pin fields, not its logic, set its area.
