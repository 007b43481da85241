Release 1.4: ECO 2, the class remap in metal alone
==================================================

Run 20 is ``make -j2 -k signoff SIGNOFF_KEEP_GOING=1 SIGNOFF_FLAGS=--record``
in a fresh clone of commit c14dfb3 with an empty ``build/``. It rebuilt
release 1.3.1's three levels from the RTL, made ECO 2 in the spares of the
top's routed, filled database, ran every own check and signed off the
partitions, release 1.3.1's top and the ECO's top. The base levels came
out as run 19's: every final DEF is identical to run 19's. The rows of
``runs/signoff.csv`` for ``pcc_top_eco2`` are run 20's.

Verdicts
--------

Run 20::

    SIGNOFF PASS pcc_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pcc_frontend: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pcc_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS pcc_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

``signoff run --release`` on that build::

    SIGNOFF PASS pcc_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcc_frontend: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcc_top: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pcc_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Every own check passed (``make signoff-own`` ended with status 0), among
them the scan shift through all 16 chains of the ECO's top with the
partitions inside (``scan-sim-eco2``), the ECO's timing in both modes at
SS and FF (``eco2-timing``), the 27 mutants of the new logic
(``eco2-mutants``) and the hand-off views, whose top now comes from the
ECO's layout and keeps release 1.3.1's 282 pins.

The change
----------

``FLOOR`` gains ``from`` (bits 19:16) and ``to`` (23:20); a result of
class ``from`` that the floor does not replace leaves as class ``to``
(interface specification, "Confidence floor"). Release 1.3.1's trial put
the remap where each lane's result is written into the buffer (record
"Release 1.3.1"), so the specification states the wider window for the
remap: up to 32 beats presented after a write ends may carry the old one.
The fields are held by ``u_command`` behind a clock gate with FLOOR's own
enable and cleared by the core reset through their data; a copy in the
east strip follows them every cycle.

The patch (``flow/eco2_patch.tcl``), by group:

================  ====================================================================
Group             Cells
================  ====================================================================
command           the clock gate, a buffer on the core reset, 8 NOR2 and 8 scan flops
                  for the fields, 7 gates that decode a FLOOR read, 8 NOR2 and 8 OR2
                  for the readback, 8 buffers at the route's west end
route0, route1    8 buffers each
output            8 inverters, 8 scan flops for the copy, 16 buffers for the two trunks
lane0 to lane3    4 buffers and 4 inverters for the fields, 4 XOR2, 2 NAND2, a NOR2,
                  an OR2, 4 OAI22 and 4 inverters for the select
================  ====================================================================

193 spares carry the patch, and 3 more the hold repair: every one from
the cluster that its group names, but for one inverter of lane 1's select,
which came from the output cluster 5.8 um away, where it stood nearer the
lane's result pins than lane 1's own last inverters. No cell was freed:
each cut net keeps its driver and gains the patch's cells as loads, so no
cell lost its last load. ``runs/eco2_tables.rst`` (written by
``scripts/eco2_tables.py`` from the ECO's layout folder) lists the spares
by cluster and type, the hold buffers, and every changed net with its
length and slack.

=========  ======================================================  ======
Cluster    Spares taken                                            Left
=========  ======================================================  ======
command    ICGx1, 8 SDFHx1, 19 NOR2, 9 OR2, 9 BUFx2 (and 3 for     7
           hold), NAND2, AND2, INV
route0, 1  8 BUFx2 each                                            4 each
output     8 SDFHx1, 8 INVx2 (and one for lane 1), 16 BUFx2        64
lane0-3    4 XOR2, 2 NAND2, NOR2, OR2, 4 OAI22, 8 INVx2 (lane 1:   4 each
           7), 4 BUFx2                                             (lane1 5)
=========  ======================================================  ======

The count left is of each cluster's gates and flops, without its ties.
The clusters by ``u_apb``, the input buffer and the counters gave none.

The stage
---------

``flow/eco2.tcl`` read release 1.3.1's routed, filled top
(``build/layout/pcc_top/final.odb``, identical to run 19's) and logged::

    eco2: 193 spares taken
    eco2: 248 nets to route
    eco2: 0 cells moved or resized, 0 added
    router markers: 0 after 1 calls

``flow/eco2_repair.tcl`` extracted the wires and found two of the patch's
pins under its 5 ps hold margin at FF, both behind the new clock gate,
whose delay makes the new flops' clock late::

    eco2 repair round 1: 2 patch pins under 5 ps of hold at FF
    eco2 repair: spare_command_flop0/SI (-10.9 ps) behind spare_command_buf5
    eco2 repair: spare_command_flop8/D (0.2 ps) behind spare_command_buf9
    eco2 repair round 2: 1 patch pins under 5 ps of hold at FF
    eco2 repair: spare_command_flop0/SI (2.6 ps) behind spare_command_buf11
    eco2 repair round 3: 0 patch pins under 5 ps of hold at FF

The patch puts a buffer on the core reset ahead of the fields' data
gates for the same reason; a first build without it missed hold by 5.6
ps on all eight. The finish placed no filler, since no cell moved. The
sign-off's frozen check against release 1.3.1's top::

    base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes

and its figures: 0 cells added, moved, resized or removed, 253 nets
rerouted (goal at most 320). Equivalence with the patched copy's
synthesis proved every port, all 68 outputs, the next states of all 3,292
registers, their clocks and resets and all 562 macro inputs, with
``scan_en`` at 0.

.. figure:: pictures/pcc_top_eco2_ecospares.png

   The ECO's top with only the spares that it took and the wires of the
   nets that it changed (run 20): the command cluster in the channel beside
   the front end, the route through the channel between lanes 0 and 1,
   and the copy and the four selects in the east strip.

Timing of the new logic
-----------------------

The changed nets total 4,685 um, 3,769 um of them new. The route from
``u_command``'s cluster to the east strip runs 83, 58 and 70 um between
its buffers (means of the eight fields), and the copy's trunks 74 um
south and about 135 um north; every other new net is under 12 um. Worst
slack of the patch's endpoints at sign-off and in ``make eco2-timing``
(extracted, one corner a session):

=============================================  ==========  ==========  =========  =========
Endpoints                                      Setup SS    Setup SS    Hold FF    Hold FF
                                               func        shift       func       shift
=============================================  ==========  ==========  =========  =========
The fields, their copy and clock gate          +437.2      +9494.2     +6.3       +6.3
Readback, ``response_data[23:16]``             +195.0      +9252.0     +61.7      +61.7
Buffer entries (the remapped write)            +115.3      +9172.3     +60.0      +60.0
Whole top (``eco2-timing``)                    +99.1       +5268.8     +6.3       +6.3
Whole top (sign-off)                           +82.5       --          +4.5       --
=============================================  ==========  ==========  =========  =========

The worst new setup path starts at a copy flop (``spare_output_flop1``)
and runs through lane 3's select and release 1.3.1's buffer tree into the
entries (+115.4 ps at sign-off). The sign-off's worst hold is the scan
hop from ``command_data[31]`` into a new flop's SI (+4.5 ps), above the
3 ps goal. The head path is untouched (+207.5 ps).

Figures against release 1.3.1
-----------------------------

==================================  ==================  ==================
Figure                              Release 1.3.1 top   Release 1.4 top
==================================  ==================  ==================
Setup / hold at sign-off            +84.1 / +5.2 ps     +82.5 / +4.5 ps
Power, workload at TT               64.65 mW            64.64 mW
Static drop, VDD / VSS              1.07% / 1.02%       1.07% / 1.02%
Mean arrival of clk, SS / FF        486.7 / 299.7 ps    486.9 / 299.8 ps
Mean arrival of pclk, SS / FF       92.4 / 53.5 ps      92.3 / 53.5 ps
Cell area                           2,321 um2           2,321 um2
Cells in the synthesized netlist    9,057               9,018
Throughput, latency                 3.809, 21 cycles    3.809, 21 cycles
Line and branch coverage            99.7%, 99.0%        99.7%, 99.0%
==================================  ==================  ==================

The arrivals are the sign-off's, over every register of the top, so they
differ from ``make clock-arrivals-pcc_top``'s. The cell area is the same
because the ECO only rewires cells that were there.

Tests of the new logic
----------------------

The patched bench (``eco/tb.patch``) runs on the patched copy, twelve
lines in the ECO's design: the released tests regrouped, the floor tests,
nine directed remap runs, and the workload and latency runs with the
floor and a remap set. ``make eco2-mutants`` plants 27 mutants of the new
RTL and runs the remap, floor and workload lines on each::

    summary: 27 planted, 27 caught, 0 survived, 0 failed to plant

With the remap set (+from=2 +to=5, with floor 9 and code 15) the
workload keeps 3.809 pixels a cycle and the latency 21 cycles; in the
workload run 2,821 results were remapped and 220 replaced.
The sign-off's coverage of the patched copy is 99.7% of lines and 99.0%
of branches, and its own mutant draw caught 29 of 30 (19 of 20 in control
logic), above its limits. Four of our mutants are caught through unknown
values from power-up rather than by the reset test; two more clear only
while unknown and are caught by ``remap_resets``.

What was not checked
--------------------

The power-up state of ``from`` and ``to`` before any reset is not
simulated, since every run resets both domains first. Six of the 27
mutants are caught by one run with one seed. The remap's window is
checked against the specification's 32 beats, not against the RTL's
figure of 31 in ``remap_full``. The copy's one-cycle lag is allowed by the
window and not tested apart. The head path was not remapped, so the
narrow window of release 1.1 holds for the floor only.
