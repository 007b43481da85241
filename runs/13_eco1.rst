ECO 1: confidence floor on the routed top
=========================================

Run 14 is ``make -j3 -k signoff SIGNOFF_KEEP_GOING=1 SIGNOFF_FLAGS=--record``
in a fresh clone of commit 47246f3 with an empty ``build/``. It rebuilt the
three levels of release 1.0, then ECO 1 on the released top's routed
database, ran the sign-off command on all four configurations and every own
check on both tops. It took 59 minutes. The rows in
``runs/signoff.csv`` are run 14's (commit ce61002).

Two runs came before it. Run 12 (commit 412b628) built the first version of
the ECO, which placed ``FLOOR`` by the output buffer and added 277 cells
against the goal of 250. Run 13 (commit ef5d5f8, 61 minutes) built the
present version; its figures are run 14's to the digit, and its only
failure was the pending row of that goal, which no longer covered a
failure and had to go. Both stand below as "before".

Verdicts
--------

Run 14::

    SIGNOFF PASS pcc_frontend: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pcc_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Every own check passed on both tops, the reset-release proof and its bad
case included (``make`` ended with status 0).

``signoff run --release`` then ran on that build, each configuration in its
own folder::

    SIGNOFF PASS pcc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pcc_frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pcc_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed on all four.

Before, run 12::

    SIGNOFF FAIL pcc_top_eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record
            fail cells_added: 277 (at most 250)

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
fell to 131 cells; the copies of four inverters (below) make 135.

Placement of the new cells
--------------------------

In run 12 each new register stood beside the registers of its unit that it
serves, so ``FLOOR`` stood by the output register in the east strip, and
each copied cell at the middle of the registers it serves. Repair of the new
logic then put 146 buffers on 63 nets. Tracing each buffer back to its
driver on run 12's database (a scratch script, not kept) gave: 35 on
``FLOOR``'s own outputs, which ran to the compares, to the readback by
``u_command`` and into scan chain 12 by ``u_counters``; 26 on four inverted
floor bits that stood midway between the compares and the readback; 45 on
the command payload, the write strobe and a decode net from ``u_command``;
14 on scan nets (three of the new flops joined chain 12, the shortest
chain, which runs only through the west of the die, and took its scan
enable from there); the rest one to four each on local nets. 24 nets of the
patch ran over 100 um.

Trials of the stage up to that repair, on run 12's database, each in a
scratch copy of the stage kept outside the repository (about 12 seconds
each):

=======================================================  ===========
Trial                                                    Buffers
=======================================================  ===========
Run 12's stage as it was                                 146
The 24 long nets kept to M6 and M7 for the estimate      143
No slew and capacitance margin                           171
A 400 um wire limit                                      156
``FLOOR`` beside the registers that write it             100
The same, and each copied cell where its nets are        100
shortest
``FLOOR`` beside the registers that write it, inverters  75
copied per group of loads, nearest scan chain
The last two changes without the first (``FLOOR`` by     136
the output register)
=======================================================  ===========

The layer and limit trials show that the count follows the number of long
nets, not their wire, so the fix had to remove long nets. The three changes
that ``scripts/eco_patch.py`` now makes:

- A new register stands beside the routed design's registers that write
  it, the leaves of its data input. ``FLOOR`` and ``floor_write`` now stand
  by ``u_command``, whose payload, strobe and response select they talk to.
  The design plan had ``FLOOR`` by ``u_output``; with it there the stage
  added 271 cells in the last trial, over the goal.
- A copied inverter or buffer whose loads lie in groups more than 50 um
  apart gets a copy in each group: four inverted floor bits feed the
  compares in the east and the readback in the west.
- Each new flop joins the core chain that passes nearest to it, among those
  that keep the chains within the floorplan check's spread of two, and
  takes the scan enable of its nearest register. Four join chain 12 and
  three chain 13 by ``u_command``; two, in a row, join chain 14, which runs
  only through ``u_output`` (1,056, 1,055 and 1,054 flops).

Only ``FLOOR``'s eight outputs and chain 14's two nets now cross the die,
and repair put 75 buffers on 36 nets.

==============================  ==================  ==================
Stage                           Run 12 (before)     Run 14
==============================  ==================  ==================
Placed, global routes           -124.5 / +11.5 ps   -123.6 / +11.7 ps
Repaired, global routes         -85.8 / +11.7 ps    -88.2 / +11.8 ps
Routed, extracted               -73.1 / +8.1 ps     -70.9 / +7.4 ps
Repaired on routed wires        +6.1 / +8.1 ps      +6.9 / +7.4 ps
Sign-off, SS setup / FF hold    +21.4 / +7.0 ps     +21.0 / +7.4 ps
Patch cells                     131                 135
Repair buffers                  146                 75
Nets routed by the ECO stage    396 and 55          332 and 53
==============================  ==================  ==================

Setup and hold in the first four rows are the ECO stage's own figures. The
routed repair of the release's flow found nothing to do on the ECO's
database in either run (setup 6.9 ps, hold 7.4 ps against its margins of 3
and 5 ps in run 14).

The reset path
--------------

Before routing, the worst paths ran from the core reset synchronizer
through the released head multiplexer, whose decode takes the reset, and
then through the new select to ``res_data``: -68.9 ps after the first
routed repair, during the ECO's development. In the cycle after the reset
is released the output buffer is empty and the output register does not
load, so ``constraints/pcc_top_eco1_func.sdc`` gives that path two cycles
for setup. Two checks back it:

- An assertion in the output buffer (``$rose(rst_n) |-> !load``) is checked
  in every simulation of the bench. In a scratch copy of the patched RTL
  whose write pointer resets to 1, so that the buffer is not empty after a
  reset, the ``core_reset`` run stops on it at the first release
  (Verilator, outside the repository).
- Since commit 2a67dba, ``make eco1-reset-proof`` proves the same condition
  on the patched output buffer by k-induction (depth 10, every input free,
  seen through the ports: ``res_valid`` is still low one cycle after the
  cycle in which ``rst_n`` rose). On the copy with the write pointer reset
  to 1, ``eco1-reset-proof-bad`` finds a counterexample, as it must. Both
  ran in run 14 and run in CI. The proof covers the RTL of the output
  buffer, not the netlist; the sign-off's equivalence check ties the two.

The multicycle path also covers the reset's assertion, when the register
loads zero in the next cycle. Read with the single-cycle constraints of the
released top (the router's timing of run 14's final database at SS, in a
scratch script), every bit of ``res_data``'s input is forced to zero by an
input that the reset drives and that arrives within the cycle: for the 16
class bits, the register's own reset net, with at least +401.9 ps; for the
16 confidence bits, the released head multiplexer's output, which the reset
clears, with at least +27.0 ps (``res_data[4]``). The other inputs of those
gates miss the single cycle by up to 138.3 ps. No sign-off check covers
this case, since the multicycle path relaxes it.

The new paths
-------------

From the sign-off's timing of ``pcc_top_eco1`` in functional mode
(``timing/func/SS/sta.tsv`` and ``FF``), run 14:

========================================  ==========  =========  =====================================================
Path                                      Setup (SS)  Hold (FF)  Worst endpoint
========================================  ==========  =========  =====================================================
Head entry through the select to          +21.0 ps    +68.8 ps   ``u_output.read_pointer[1]`` to ``res_data[3]``
``res_data``                                                     (setup); ``g_entry[1].entry_data[25]`` to
                                                                 ``res_data[25]`` (hold)
``u_command`` to ``FLOOR``                +618.3 ps   +18.4 ps   ``command_data[3]`` to ``floor_level[3]`` (setup);
                                                                 the reset synchronizer to ``floor_level[2]`` (hold)
``floor_write`` to ``FLOOR``'s clock      +619.9 ps   +76.1 ps   the reset synchronizer (setup) and ``floor_write``
gate                                                             (hold) to its enable
Response select to ``response_data``      +119.2 ps   +29.9 ps   ``u_lane3/ld_rvalid`` to ``response_data[10]``
                                                                 (setup); ``floor_code[1]`` to ``response_data[9]``
                                                                 (hold)
Whole top                                 +21.0 ps    +7.4 ps    the head path; ``pix_data[118]`` to
                                                                 ``u_input.head_data[118]`` (hold, as released)
========================================  ==========  =========  =====================================================

In run 12 the select added 224 ps behind the released multiplexer at SS
(a buffer and five gates), against the plan's three gates; it is the same
logic in run 14.

The path from ``FLOOR`` through the select into ``res_data`` is not the
worst path of any endpoint, so the sign-off lists no figure for it; the
router's timing of the final database reads it at +229.1 ps at SS
(``floor_level[2]`` to ``res_data[17]``). In run 12, with ``FLOOR`` beside
the compares, the head path had +21.4 ps and ``u_command`` to ``FLOOR``
+374.6 ps; in the released top the same endpoints had 150.9 ps.

Frozen check
------------

The ``[frozen]`` table compares the ECO's final DEF with the released top's:

::

    PASS  frozen       7 of 7 items passed, 175 s
            note: placement: frozen.except allows 13 changes
            note: clock_tree: frozen.except allows 10 changes

and its figures in the run's ``report.json``: cells_added 210,
cells_removed 13, cells_resized 0, cells_moved 0, nets_rerouted 351.

Ports, pins, pin order, outline, placement and the clock tree are unchanged
but for the except list: the 13 removed cells and the ten new flops and
clock gate.

========================  ======  ===============  ======
Figure                    Goal    Run 12 (before)  Run 14
========================  ======  ===============  ======
Cells added               250     277              210
Cells moved               0       0                0
Nets rerouted             500     421              351
========================  ======  ===============  ======

Own checks on the ECO's top
---------------------------

================================  ================================================
Check                             Result (run 14)
================================  ================================================
Scan shift                        16 chains of the top; core-clock chains of
                                  1,056, 1,055 and 1,054 flops
Four-state after reset            patched RTL and its synthesis: no control output
                                  unknown
Reset-release proof               proved by k-induction; its bad case fails
Shares                            SLVT 7.60 %, hold buffers 4.27 % of cell area
Floorplan and scan                passes
Tap spread                        11.1 ps at SS, 10.1 ps at FF
Flat timing                       passes in both modes: +6.9 ps setup (SS) and
                                  +7.9 ps hold (FF) between registers, insertion
                                  520.9 ps, skew 58.2 ps at SS
Hand-off views                    33 views agree; the ECO's pins equal the
                                  released top's (282)
================================  ================================================

Flat timing reads the head path 14 ps worse than the top's own sign-off
(+6.9 against +21.0 ps); we did not trace the difference.

Power on the workload is 107.69 mW (107.68 mW released) and the top's drop
1.82 %. Throughput and latency are 3.809 pixels per cycle and 21 cycles, at
floor 0 and at floor 9.

Not checked
-----------

The patch's own comparison is not a proof on its own: the sign-off's
equivalence check of the final netlist against the new synthesis is (it
passed). The buffer trace and the trials above ran in scratch copies that
are not in the repository. Every bench run starts from reset, so the window
of a FLOOR write during an APB reset is only tested with the stream idle.
One mutant of the released counters (a stuck bit of a high counter word)
shows only after 2^32 results of one class and survives in both releases.
