Timing models with the constraints read before the parasitics
==============================================================

The abstract stage of a partition reads its functional constraints, then
extracts the routed layout and reads the SPEF, and only then writes the
timing model. The port delays in those constraints count from the register
nearest the mean clock arrival (``at_mean_arrival``), and that register is
chosen when the constraints are read. In the abstract stage it is therefore
chosen on arrivals without wires. The hand-off and the routed repair read
the SPEF first for this reason. Release 1.0 must rebuild exactly, so we did
not change the abstract stage. Instead we measured what its order costs the
timing models of the lane and the front end.

What was run
------------

``make abstract-order`` writes the model of each partition from its
repaired, routed database (``eco.odb``) at SS and at FF, twice: with the
constraints read before the parasitics, as the abstract stage does, and
with the SPEF read first. Every model is written in a session of its own,
from the functional constraints without the driving cells, as in the
abstract stage. Each session also records the reference register of the
port delays and its clock arrival on the extracted wires, midway between
early and late, with the mean arrival over all registers. The outputs are
in ``build/handoff_order/LEVEL/CORNER/ORDER``, and the comparison is
written to ``build/handoff_order/comparison.txt``.

``scripts/compare_timing_models.py`` then compares the two models table by
table: every timing group of every pin, including setup, hold,
clock-to-output, minimum pulse width and the clock tree paths of the clock
pin, rise and fall, and every value of each table. It first holds each
constraints-first model against the released one in ``build/layout``, and
stops if they differ, because the measurement would then repeat some other
flow. All four matched the released models byte for byte.

Results
-------

No value in any table differs between the two orders. The two files of
each level and corner are byte for byte the same:

.. code-block:: text

   pcc_frontend SS: 744 arcs, 2264 tables, constraints-first model equal to the released one
     setup            largest difference    0.000 ps, no value differs
     hold             largest difference    0.000 ps, no value differs
     clock to output  largest difference    0.000 ps, no value differs
     clock tree       largest difference    0.000 ps, no value differs
     reference, constraints first: lane_data_q[22]$_DFF_P_/CLK at 316.316 ps, +8.187 ps from the mean 308.128 ps on extracted wires
     reference, parasitics first: lane_column[1].u_buffer.entry_store[2].pixel[15]$_DFF_P_/CLK at 308.130 ps, +0.002 ps from the mean 308.128 ps on extracted wires
   largest arc difference: 0.000 ps

The reference register does move. On the wires that the model is timed
with, the one chosen before the parasitics sits up to 8.2 ps off the mean:

============  ======  ======  ===========  ================  ================  =========
Level         Corner  Tables  Largest arc  Reference off     Reference off     Reference
                              difference   the mean,         the mean,         shift
                                           constraints       parasitics
                                           first             first
============  ======  ======  ===========  ================  ================  =========
pcc_lane      SS      720     0.000 ps     -2.319 ps         +0.000 ps         2.319 ps
pcc_lane      FF      720     0.000 ps     -4.156 ps         +0.000 ps         4.156 ps
pcc_frontend  SS      2264    0.000 ps     +8.187 ps         +0.002 ps         8.186 ps
pcc_frontend  FF      2264    0.000 ps     +4.854 ps         -0.000 ps         4.854 ps
============  ======  ======  ===========  ================  ================  =========

The model times its port arcs from the clock pin, which holds the
insertion delay as minimum and maximum clock tree paths (at SS in the lane,
273.6 and 318.7 ps for a rising clock at the smallest input slew). Neither
depends on the port delays, so ``write_timing_model`` gives
the same model whichever register those delays refer to. The shift stays
inside the abstract session. The parasitics-first reference is the same
register that the hand-off constraints name at SS.

Outcome
-------

The timing views lose nothing by the order: the largest difference is
0.000 ps on every arc of both partitions at SS and FF, so nothing in the
views is open. The reference shift of up to 8.2 ps is over 1 ps, but it is
not in any view. We list it as open for a later release: the abstract
stage should read the SPEF before its constraints, as the hand-off does,
so that a timing report from that session counts from the mean.

Not measured: the TT models, the top's own abstract, and the shift-mode
constraints, which the abstract stage does not read.
