Front end to GDS
================

Run 5 took the placed front end (192 x 111 um, run 3's floorplan) through
clock tree, timing repair at SS and FF, global and detailed routing and fill
to GDS, and ran the whole sign-off on it::

    signoff run signoff/pcc_frontend.toml -j 4 --out build/fe_backend/signoff_frontend

The clock tree stage ran from a changed copy of the flow's clock tree
script, with the two changes described under "Pixel clock gate" and "Bank
clocks". Routing and finish ran as the flow has them. All three wrote to
``build/layout/pcc_frontend/``. The trials below all started from the same
placement.

.. image:: pictures/pcc_frontend_route.png
   :width: 700

Clock tree and insertion
------------------------

The front end has 3,676 register clock pins, and most of them sit behind
the clock gates of the reorder buffers' entries in groups of 5 to 10. The
builder made 426 leaves out of them, nine to ten levels deep, and with the
lane's LVT buffers the mean insertion at SS came to 295 ps, 45 ps over the
shared target of 250 ps. Larger clusters made the tree later, and so did
smaller ones. SLVT buffers brought it to 263 ps after the tree and 257 ps
on the routed and extracted layout, 7 ps over the target and within half a
padding step of it, so no root buffer was added.

======================================  =========  =======  ==========
Tree (placement estimate, SS)           Insertion  Buffers  Skew (CTS)
======================================  =========  =======  ==========
LVT, clusters of 32 over 25 um          295.0 ps   473      17.0 ps
LVT, clusters of 48 over 35 um          318.7 ps   436      11.4 ps
LVT, clusters of 20 over 18 um          343.7 ps   813      9.7 ps
SLVT, clusters of 32 over 25 um         262.9 ps   711      8.2 ps
======================================  =========  =======  ==========

Note that the SLVT tree scales differently from the lane's LVT tree between
corners. At FF the front end's insertion is 160 ps, which has to be
compared with the lane's at FF before the H-tree's taps are balanced.

Pixel clock gate
----------------

``u_pixel_gate.u_icg`` gates the pixel registers with ``pix_valid``
straight from its port. The gate sits about 100 ps ahead of its registers,
and its enable setup at SS is 66 to 83 ps, so the port budget of 695 ps
leaves it short. The flow takes the buffers below such a gate out and lets
the gate drive its registers itself. Here that left the gate driving every
pixel register, whose clock pins then came 48 ps (SS) to 65 ps (FF) behind
the gate. The enable got worse, from -4.8 ps to
-24.3 ps, the pixel registers ended 43 ps after the mean at FF (sign-off
allows 30 ps at port registers), and hold repair put up to four delay
cells on each pixel input, which then missed setup::

    pix_data[41] (in)                              2.7 1015.3
    port_buffer2806/Y (BUFx2_ASAP7_75t_R)         34.2 1078.3
    hold3729/Y (HB4xp67_ASAP7_75t_R)             100.7 1179.0
    ...
    slack (VIOLATED)                                   -36.2

The changed stage keeps the buffers below the gate and puts buffers ahead
of its clock pin until the enable meets setup, while the registers behind
it stay within ``clock_gate_late`` (22 ps) of the mean. The port buffers
are now added before this step, because the one on ``pix_valid`` costs the
enable 27 ps. One buffer was enough::

    clock gate u_pixel_gate.u_icg: 1 buffers ahead, enable slack 9.8 ps, was -18.6 ps, registers 24.9 ps late

Bank clocks
-----------

Each bank's clock pin is hung on the nearest leaf after the tree is built.
Bank 7 landed on a BUFx4 leaf that drove a single register,
``lane_valid_q[2]``, and its 25 fF pin made that leaf 72 ps slow at SS. The
register, a port register, was then about 75 ps behind the mean and
``lane2_valid`` missed setup by 25 ps. The changed stage sizes every leaf
driver that takes a bank up to the root buffer cell (BUFx12).

Hold margin
-----------

Hold behind the tree is mended with a margin of 5 ps, not the lane's 15 ps.
The worst hold paths are the pixel and scan inputs, whose minimum delay is
0, and their delay cells cost about three times as much setup at SS as they
give at FF. The routing stage mends hold again on the routed wires. The
second row below changed the margin and the gate together, so the margin's
own share was not measured.

================================================  =======  =========  ========  =============
Clock tree stage (placement estimate)             WNS      TNS        Hold WNS  Hold buffers
================================================  =======  =========  ========  =============
flow as is (LVT, gate without buffers, 15 ps)     -39.1    -2,808.0   -2.0      3.86% of area
gate left alone, 5 ps                             -25.5    -88.2      +2.4      1.74%
gate padded, bank leaves sized (LVT)              -5.8     -8.4       -0.8      1.80%
SLVT tree, port buffers before the gate check     -5.9     -5.9       +1.8      1.85%
================================================  =======  =========  ========  =============

Slack in ps at SS and FF together. The last row is the saved clock tree.
Its one failing path, ``lane_data_q[109]`` to ``lane2_data[33]``, was
mended by the routing stage's repair.

Routing
-------

The flow stops before detailed routing on any overflow in the global
router's final table. With a capacity reduction of 0.10 on M2 to M5, as in
the lane, 10 edges were one track over (7 on M4, 3 on M2). At 0.05 two were
left, both in the north band over bank 3 (x 77.0 um, y 98.6 and 102.0 um).
Every one of them had free tracks, and M4 and M5 carry no rails here, so
the routing stage now keeps no reserve and lets the detailed router judge
the band::

    M2     317004   80345   25.35%   1 / 0 / 1
    M4     321816  130523   40.56%   1 / 0 / 1
    Tightest area (69.5, 95.8) (71.8, 98.0) um: 122% of what detailed routing can fill

=====================================  ========  ==============
Capacity reduction on M2 to M5         Overflow  Detailed route
=====================================  ========  ==============
0.25, placement stage (before tree)    309       not run
0.10, routing stage                    10        not run
0.05, routing stage                    2         not run
0.00, routing stage                    0         0 markers
=====================================  ========  ==============

The detailed router needed 9 passes (3,836 markers after the first) and
left none.

Results
-------

Timing is from the routing stage, on extracted parasitics, in the
functional mode. The sign-off figures are in the next section.

=================================  ===============  ===================
Figure                             Limit            Routed
=================================  ===============  ===================
Clock insertion, mean at SS        250 ps target    257.2 ps
Clock insertion, mean at FF                         159.8 ps
Register clock skew, SS / FF                        36.1 ps / 33.8 ps
Bank clock pins, SS                                 184 to 291 ps
Setup WNS / TNS, SS                0                +5.6 ps / 0
Setup WNS, FF                      0                +72.1 ps
Hold WNS, SS                       0                +20.7 ps
Hold WNS, FF                       0                +7.6 ps
Hold buffers                       10% of area      3.40% (1,281 cells)
SLVT cells                         25% of cells     11.73% (1,683)
Router markers                     0                0
Cells, area                                         14,344, 2,508 um2
=================================  ===============  ===================

The project's share check (``scripts/check_cell_shares.py`` on
``final.def``) reads the same SLVT and hold-buffer shares and passes both.
Skew is over every register clock pin, without the banks and the gates.
The latest registers (285 ps at SS) are the pixel registers behind the
padded gate, 28 ps after the mean.

Sign-off
--------

The whole run ended in ``SIGNOFF FAIL`` with 20 checks passed. Every
layout, timing and deck check passed: placement, macros, grid, routing,
drc, lvs, parasitics, corners, slack, clocks, electrical, sdc, constrained
and exceptions, and also rtl, equiv and crossings::

    figures: ... cell_area_um2=2507.7 wire_length_um=2.2592e+05 period_ns=0.943 setup_slack_ns=0.008608 hold_slack_ns=0.007494 timed_endpoints=17616
    SIGNOFF FAIL pcc_frontend (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, structure, power, ir, record

=====================  ==========  ==========  ==========  ==========
Sign-off slack (ps)    Setup SS    Hold SS     Setup FF    Hold FF
=====================  ==========  ==========  ==========  ==========
func                   +8.6        +20.9       +85.2       +7.5
shift                  +4,760.6    +20.9       +4,850.9    +7.5
=====================  ==========  ==========  ==========  ==========

Sign-off reads a clock latency of 258 ps, a clock skew of 40.7 ps, port
registers within 15.2 ps of the mean, a largest clock slew of 40.3 ps at
TT (limit 60 ps), no router markers and no DRC markers beyond the stock
ones (11,879 of those).

Six checks failed because the testbench does not build for this level::

    ERROR bench        0 of 1 items passed, 76 s
            error run: the bench does not build: %Error-MODMISSING: rtl/common/pcc_coef_ram.sv:11:3: Cannot find file containing module: 'fakeram7_64x256' (a macro needs its [[macro]] entry, a pad its corners' extra_lib)

The front end is tested through the whole top's testbench, which also
holds the lanes and their coefficient memories, and the front end's
sign-off configuration lists only its own banks. With a ``[[macro]]``
entry for ``fakeram7_64x256`` (model ``tb/models/fakeram7_64x256.sv``)
added to a copy of the configuration, all six passed on this layout
(``--only bench,power,ir,gatesim`` and ``--only coverage,mutants``), with
four surviving mutants noted. The first of these runs gave
50.2 mW, of which 47.9 mW are the banks, and a static drop of 0.28%
(1.96 mV) against the limit of 1%. These figures rest on the banks'
typical-only views and are estimates.

The two other failures do not come from the layout::

    FAIL  structure    5 of 6 items passed, 35 s
            fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": pix_data[126], pix_data[127], pix_data[30], pix_data[31], pix_data[62] and 3 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pcc_frontend: run once with --record, and commit it

Not done
--------

The changed clock tree stage is not yet in the flow, so ``make
cts-pcc_frontend`` would still build the tree the old way. The sign-off
configuration still lacks the lane memory's ``[[macro]]`` entry, the eight
unread pixel bits need a reason under ``[[allow]]`` or a change in the RTL,
and the run was not recorded. A whole run with the entry in place has not
been made. Four banks are clocked 50 to 73 ps before the mean at SS
(``u_bank3.u_ram`` at 184 ps). The nets that they were hung on drive clock
gates and buffers, one level above the register leaves, because the search
for the nearest leaf counts a clock gate as a register. Timing met with that, but hold into the banks
and the skew across both levels were not checked flat. The SLVT tree's
insertion at FF (160 ps) was not compared with the lane's.

Signed off
----------

With both SRAM models named and the ignored pixel bits listed, the front end
built by ``make finish-pcc_frontend`` at commit 09d2740 passes the whole
sign-off run (``signoff run signoff/pcc_frontend.toml -j 5 --record``)::

    SIGNOFF PASS pcc_frontend: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Setup slack is +8.6 ps and hold slack +7.5 ps, clock latency 258 ps with
40.7 ps of skew, power 50.2 mW and static IR drop 0.28% against 1%. Power
and drop rest on the banks' typical-only views and are estimates.

After the front end's buffer check was armed only after reset (commit
e634000, netlist unchanged), the same layout was signed off again with
``--record`` and passes all 27 checks.
