Integration notes
=================

The engine is delivered as one hard block, ``pcc_top``, with its two kinds of
partition already placed inside it. This page lists what the SoC must provide
around it. The ports, registers and reset rules are in the interface
document.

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
power grid ends in an M8 and M9 mesh, fed from the SoC's bumps, VDD and VSS
each on a 50 um grid. The static drop inside the block is held to 2% at the
top level and 1% inside each partition, with 3 mW assumed for each SRAM
macro.

Clocks and port timing
----------------------

``clk`` (943 ps) and ``pclk`` (10 ns) are asynchronous to each other. The
block's port delays count from the mean clock arrival at its own port
registers, not from the ``clk`` pin. The SoC must therefore clock the
aggregator and the ejector controller so that their registers see ``clk`` at
that arrival, and the APB master so that it sees ``pclk`` at the APB
registers' arrival. Inside the block the insertion delay from the ``clk``
pin stays under 595 ps.

The arrivals of the routed and extracted top (run 9), mean of early and
late at the top's own registers, with the sign-off's 5% OCV:

======  ==========  ==========
Clock   SS (ps)     FF (ps)
======  ==========  ==========
clk     521.8       314.2
pclk    105.7       61.4
======  ==========  ==========

They move with every rebuild of the top's clock tree, so the SoC takes them
from the release it integrates. The timing views that ``make
abstract-pcc_top`` writes (LEF, Liberty at SS, TT and FF, SPEF and the SDC
without driving cells) carry the same reference.

Resets
------

``rst_n`` and ``presetn`` are asynchronous and synchronized inside the block.
Each must be held low for at least 64 ``clk`` cycles and 8 ``pclk`` cycles,
with both clocks running. After a core reset the engine is in load mode with
undefined tables, and software must load the table and coefficients before
it leaves load mode.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` at 100 MHz with
``scan_en`` high. Chains 0 to 7 pass through the lanes, 8 to 11 through the
front end, 12 to 14 through the top's core-clock registers and 15 through
its APB registers. Each chain lies in one clock domain. ``scan_en`` must be
held low in functional mode.
