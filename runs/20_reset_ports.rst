Ports in a reset, and the head signed off at 870 ps
===================================================

Runs 24 and 25 are ``make -j2 -k signoff SIGNOFF_KEEP_GOING=1
SIGNOFF_FLAGS=--record``, each in a clean checkout with an empty build
folder: run 24 on commit 3570220, run 25 on commit 6690c0c. Both take
release 2.0's RTL at 870 ps through every level's clock tree, routing,
routed repair, fill and GDS, the sign-off command on each level and every
own check. Run 23 was the same command without ``--record`` on commit
53566bf, before the fix below, in run 22's build folder, with the top's
sign-off started by hand. It is in the run table only, and its reports
were not kept.

The fault
---------

A core reset reaches the input skid and the output buffer from the core
reset's synchronizer, and an APB reset reaches the APB slave from its own.
``pix_ready``, ``res_valid`` and ``apb_pready`` were registers cleared by
that synchronized reset, so each fell one edge after the reset had begun to
act. At the third edge after ``rst_n`` fell, ``pix_ready`` still showed 1
and a beat was taken into a skid that was being cleared, and ``res_valid``
handed over a result from an output register that was being cleared. At the
third ``pclk`` edge after ``presetn`` fell, ``apb_pready`` ended a transfer
in the same way.

Commit 017be51 gates each of the three ports with the synchronized reset of
its domain, itself a register, so no port comes to depend on an input in
the same cycle. Inside the blocks every use of the registers is cleared in
that cycle anyway, and the class counters count the gated ``res_valid``, so
they count exactly the results handed over. Nothing else at the ports
changes: the locked bench's twelve runs pass with the same figures.

The test
--------

``tests/reset/pcc_reset_tb.sv`` (``make reset-ports``, part of ``make unit``
and so of CI) resets the core eight times in a full-rate stream, with
``res_ready`` high or drawn every cycle, and the APB side forty times with
a transfer in its access phase and the stream running. It checks the ports
at every edge after the reset falls, ``core_reset_seen``, a FLOOR write cut
by the reset (read back wholly old or wholly new) and all sixteen class
counters against the results handed over. On the RTL before the fix:

=====  ===============================  =================================  ==================================
Seed   Handshakes at ``clk`` edge 3     APB transfers ended at ``pclk``    Errors on ``pix_ready`` /
       and later, in 8 core resets      edge 3 and later, in 40 resets     ``res_valid`` / ``apb_pready``
=====  ===============================  =================================  ==================================
1      5                                9                                  4 / 8 / 9
2      7                                13                                 6 / 8 / 13
=====  ===============================  =================================  ==================================

Every error stands at edge 3. On the fixed RTL, at four offsets of
``pclk`` against ``clk`` (seeds 1 to 4), no handshake falls at edge 3 or
later, 10 to 14 beats and results fall at edges 1 and 2, 14 to 16 APB
transfers end at ``pclk`` edges 1 and 2, 22 to 25 are served after the
rise (each at the fourth edge after it), and the counters match in all
sixteen classes (37,696 to 40,496 results). ``make reset-ports-bad`` takes
each gate out of a copy of its file, and the bench fails on each with the
port's error at edge 3.

The counter comparison cannot tell the old RTL from the new, because a
count taken at the edge where the core reset acts is cleared with the
counters. With the gate of ``pix_ready`` taken out, the core resets with a
random ``res_ready`` passed and the others failed.

Run 24: the checks of the partitions before the reset
-----------------------------------------------------

Run 24 gave SIGNOFF PASS for the lane and the front end and SIGNOFF FAIL
for the top on one check alone::

    SIGNOFF PASS pcc_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pcc_frontend: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL pcc_top (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, faults, record

The sign-off simulates the top's synthesized netlist, with the partitions
as RTL, from three random starts. From seed 1 every one of the twelve runs
stopped at 1 ns::

    [1000] %Error: pcc_lane.sv:274: Assertion failed in pcc_tb.dut.u_u_lane0.load_without_pixel: 'assert' failed.

At that time the core reset has not yet passed the two synchronizer stages
and the two reset registers between the ``rst_n`` pin and the lane, so the
lane's registered reset, its load decode and its valid bits held their
power-up values, and the check judged them. The routed netlist and seeds 2
and 3 passed, and so did run 23, only because the random start fell
otherwise. The front end's load check had the same weakness. Commit 8e7637a
arms the lane's check and both of the front end's with a flag that the
first reset sets. The flag serves the checks alone, and synthesis gives the
lane and the front end the same netlists byte for byte, so their layouts
are unchanged. Rebuilt from run 24's top netlist with the new RTL, the
workload, registers and core reset runs passed from all three starts.

Run 25
------

Run 25, on commit 8e7637a's RTL, gave SIGNOFF PASS at every level, and
``make signoff`` ended with status 0, so every own check passed too::

    SIGNOFF PASS pcc_frontend: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pcc_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pcc_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The final DEF of every level is byte for byte that of run 24, and so are
the own checks' figures. The frozen check passed at every level (0 changes
of pins, pin order, outline and macros). Run 25's top simulated its
synthesized and routed netlists from all four starts without a failure.
The sign-off's mutant draws caught 28 of 30 and 16 of 20 in the lane, 30
and 20 in the front end, and 28 of 30 and 19 of 20 at the top. The lane's
six survivors are release 1.4's: four that save power only (the reuse
compare, the reuse bit never set, its reset, a distance register gate
stuck on), the valid bits' reset, which the specified reset length
flushes anyway, and bit 2 of a limit multiple, which the distance unit's
own test catches. The top's three are the reuse compare, bit 1 of a
carry-save row sum (caught by the same unit test) and a stuck bit of a
high counter word.

Before and after
----------------

Run 23 is the head before the fix, run 25 the head after it. The partitions'
layouts are the same in both runs; the top's synthesis redraws some logic
with the changed RTL, and its layout was built again from it.

=======================================  ==================  ==================
Figure                                   Run 23 (53566bf)    Run 25 (6690c0c)
=======================================  ==================  ==================
Top setup / hold at sign-off             +46.9 / +11.7 ps    +25.0 / +10.0 ps
Top power on the workload at TT          65.17 mW            65.11 mW
Top static drop, VDD                     1.07%               1.07%
Top synthesized cells                    not kept            9,067
Top SLVT share / hold buffers            8.87% / 3.77%       10.38% / 3.93%
Lane setup / hold                        +14.8 / +11.3 ps    +14.8 / +11.3 ps
Front end setup / hold                   +5.6 / +5.4 ps      +5.6 / +5.4 ps
Flat timing, setup SS / hold FF          +13.5 / +8.9 ps     +13.5 / +8.9 ps
Insertion at SS / FF                     500.0 / 313.7 ps    495.4 / 310.8 ps
Skew across both levels, SS / FF         43.8 / 45.5 ps      42.8 / 44.7 ps
Tap spread at SS, rise / fall            6.6 / 6.2 ps        6.6 / 6.4 ps
Bench throughput, latency                3.809, 21 cycles    3.809, 21 cycles
Sign-off verdicts                        FAIL on record      PASS at every level
=======================================  ==================  ==================

The top's worst setup path after the routed repair is ``res_ready`` into
the output buffer's read pointer (+25.7 ps), an input with 470 ps outside
the block. The fix leaves that path's logic as it was (the buffer's load
reads the valid register, not the gated port), so the loss of 21.9 ps
comes from synthesis and placement drawing the top anew; run 23's worst
path was not kept, so it was not traced further. The top keeps 22 ps over
the 3 ps goal.

What was not run
----------------

``signoff run --release`` was not run on this build, the hand-off notes
were not brought up to the new top (its clock arrivals were not measured),
and no record "Release 2.0" was written: the head is not released. The
macro timing figures in the README come from ``make
macro-neighbours-LEVEL`` on run 25's build, which reads one set of
parasitics for both corners.

Pictures
--------

``make record-pictures`` on run 25's build drew the routed levels (the
placed ones in ``runs/pictures`` stay run 22's):

.. image:: pictures/pcc_top_final.png
   :width: 700

.. image:: pictures/pcc_frontend_final.png
   :width: 500

.. image:: pictures/pcc_lane_final.png
   :width: 500

