ECO 1: confidence floor on the routed top
=========================================

Run 12 is ``make -j3 -k signoff SIGNOFF_KEEP_GOING=1 SIGNOFF_FLAGS=--record``
in a fresh clone of commit 412b628 with an empty ``build/``. It rebuilt the
three levels of release 1.0, then ECO 1 on the released top's routed
database, ran the sign-off command on all four configurations and every own
check on both tops. It took 53 minutes. The base levels' figures in
``runs/signoff.csv`` came out as run 11's, digit for digit; the rows of
``pcc_top_eco1`` are new (commit f26118b).

Verdicts
--------

::

    SIGNOFF PASS pcc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcc_frontend: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL pcc_top_eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record
            fail cells_added: 277 (at most 250)

The ECO's only failure is its own goal on the cells it adds. The row now
stands in the pending list with its cause (below), and release 1.1 is not
signed off.

``signoff run --release`` then ran on that build, with the pending list of
commit f26118b, each configuration in its own folder::

    SIGNOFF PASS pcc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pcc_frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL pcc_top_eco1 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

The record check passed on all four; the release bars count the open goal
as a failure.

How the patch was found
-----------------------

The patched RTL synthesizes to 8,852 cells against the release's 8,830.
``scripts/eco_patch.py`` compared the released top's final netlist with it
at every register input, clock-gate enable, partition input and port, 581
of which simulation could not settle (more than 16 inputs); a SAT proof
showed 575 of those unchanged. 60 endpoints change: 50 of the released
design and the 10 new ones.

================  ===========================================================
Unit              Changed endpoints
================  ===========================================================
``u_apb``         ``apb_pready``, ``apb_pslverr``, ``waiting``, ``request``,
                  ``request_op[2:0]``, the payload and read-data clock gates
``u_command``     ``response_data`` bits 3:0 and 11:8, ``response_error``,
                  ``floor_write`` (new)
``u_output``      ``res_data[31:0]``, ``FLOOR`` (8 new flops) and its clock
                  gate
================  ===========================================================

The first version of the RTL patch copied 685 cells, among them a second
32-entry head multiplexer, because no net of the routed design carried the
new head entry: the release folds the output register's reset into the
multiplexer's decode. The patch now keeps ``head_data`` as a net, written
with that reset, and does the same for the response select, and the copy
fell to 131 cells.

============================  =========  ===========  ============
Stage                         Setup      Hold         Cells added
============================  =========  ===========  ============
Placed, global routes         -124.5 ps  +11.5 ps     131
Repaired, global routes       -85.8 ps   +11.7 ps
Routed, extracted             -73.1 ps   +8.1 ps
Repaired on routed wires      +6.1 ps    +8.1 ps      277 in all
Sign-off, SS / FF             +21.4 ps   +7.0 ps
============================  =========  ===========  ============

The routed repair of the release's flow found nothing to do on the ECO's
database (setup 6.1 ps, hold 8.1 ps against its margins of 3 and 5 ps).

The reset path
--------------

Before routing, the worst paths ran from the core reset synchronizer
through the released head multiplexer, whose decode takes the reset, and
then through the new select to ``res_data``: -68.9 ps after the first
routed repair. In the cycle after the reset is released the output buffer
is empty and the output register does not load, so ``constraints/
pcc_top_eco1_func.sdc`` gives that path two cycles for setup, and an
assertion in the output buffer (``$rose(rst_n) |-> !load``) checks the
condition in every simulation of the bench. In a scratch copy of the
patched RTL whose write pointer resets to 1, so that the buffer is not
empty after a reset, the ``core_reset`` run stops on that assertion at the
first release (Verilator, outside the repository). Swapping 25 cells of the
old multiplexer to SLVT had recovered 26 ps of the 69 before the exception
was written.

The new paths
-------------

From the sign-off's timing of ``pcc_top_eco1`` in functional mode
(``timing/func/SS/sta.tsv`` and ``FF``):

========================================  ==========  ========  ====================================================
Path                                      Setup (SS)  Hold (FF)  Worst endpoint
========================================  ==========  ========  ====================================================
Head entry through the select to          +21.4 ps    +53.8 ps  ``u_output.read_pointer[1]`` to ``res_data[14]``
``res_data``                                                    (setup); ``floor_level[3]`` to ``res_data[8]`` (hold)
``u_command`` to ``FLOOR``                +374.6 ps   +125.1 ps ``command_data[1]`` to ``floor_level[1]``
Response select to ``response_data``      +116.9 ps   +56.5 ps  ``u_lane3/ld_rvalid`` to ``response_data[10]``
Whole top                                 +21.4 ps    +7.0 ps   the head path; ``pix_data[118]`` to
                                                                ``u_input.head_data[118]`` (hold, as released)
========================================  ==========  ========  ====================================================

The select adds 224 ps behind the released multiplexer at SS (a buffer and
five gates), against the plan's three gates. In the released top the same
endpoints had 150.9 ps (worst from the reset synchronizer), and the whole
top 87.6 ps.

Frozen check
------------

The ``[frozen]`` table compares the ECO's final DEF with the released top's:

::

    PASS  frozen       7 of 7 items passed
    figures: cells_added=277 cells_removed=13 cells_resized=0 cells_moved=0 nets_rerouted=421

Ports, pins, pin order, outline, placement and the clock tree are unchanged
but for the except list: the 13 removed cells and the ten new flops and
clock gate. The 277 added cells are the 131 of the patch, 123 buffers that
repair put on 49 nets, and hold and setup repairs. The buffers sit mostly
on the 17 nets that run about 170 um between ``u_command`` and
``u_output``: they cross the lanes, and the router's repair gives a net
over a hardened block sharper edges, six to nine buffers each where the
plan counted two or three. One attempt with larger buffers and a 100 um
wire limit added more (296 cells). The goal of 250 was set from the plan
and stays; the miss is in the pending list.

========================  ======  ======
Figure                    Goal    Run 12
========================  ======  ======
Cells added               250     277
Cells moved               0       0
Nets rerouted             500     421
========================  ======  ======

Own checks on the ECO's top
---------------------------

================================  ================================================
Check                             Result
================================  ================================================
Scan shift                        16 chains of the top, 1,055 flops in each
                                  core-clock chain
Four-state after reset            patched RTL and its synthesis: no control output
                                  unknown
Shares                            SLVT 7.62 %, hold buffers 4.26 % of cell area
Floorplan and scan                passes
Tap spread                        11.1 ps at SS, 10.1 ps at FF
Flat timing                       passes in both modes: +6.1 ps setup (SS) and
                                  +7.9 ps hold (FF) between registers, insertion
                                  520.9 ps, skew 58.2 ps at SS
Hand-off views                    33 views agree; the ECO's pins equal the
                                  released top's (282)
================================  ================================================

Flat timing reads the head path 15 ps worse than the top's own sign-off
(+6.1 against +21.4 ps); we did not trace the difference.

Power on the workload is 107.69 mW (107.68 mW released) and the top's drop
1.82 %. Throughput and latency are 3.809 pixels per cycle and 21 cycles, at
floor 0 and at floor 9.

Not checked
-----------

The patch's own comparison is not a proof on its own: the sign-off's
equivalence check of the final netlist against the new synthesis is (it
passed). Every bench run starts from reset, so the window of a FLOOR write
during an APB reset is only tested with the stream idle. One mutant of the
released counters (a stuck bit of a high counter word) shows only after
2^32 results of one class and survives in both releases.
