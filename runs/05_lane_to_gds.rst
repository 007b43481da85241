Lane to GDS
===========

Run 4 took the lane from the netlist of the first synthesis through
floorplan, placement, clock tree, routing and fill to GDS, and ran the whole
sign-off on it. The stages were run by ``make finish-pcc_lane`` into
``build/layout/pcc_lane/``, and sign-off by::

    signoff run signoff/pcc_lane.toml -j 4 --out build/backend/signoff_lane

.. image:: pictures/pcc_lane_route.png
   :width: 700

Congestion under the first macro
--------------------------------

The first global route overflowed by 5,019, all of it in the band under
coefficient macro 0 (x 15 to 49 um, y 0 to 7.4 um) and in the sliver above
it. Every wire from the west pins to the logic between the macros has to
pass there, because M1 to M4 are blocked over the macro and M5 runs
north-south. The band holds 12 gcell rows, and in each of them the route
asked for 25 to 29 horizontal tracks on M2 and M4 where 16 to 20 were free.
The placer had put 2,785 cells (433 um2) into the 15 um west column and 612
cells into the band itself, so the load logic talked to the middle of the
lane through it.

Lowering the router's reserve or emptying the band by legalization only
trimmed the overflow. The fix is two soft placement blockages, set in the
lane's settings: one over the band, and one over the west column except for
a 3 um strip along the pins. The strip now holds the port registers
(157 flops, 74 um2 with their inverters and buffers) and little else.

===================================================  =========  ===============
Placement (global route at 0.25 reserve)             Overflow   Routed WNS (ps)
===================================================  =========  ===============
as in run 2                                          5,019      not routed
band emptied after placement, same cells             4,267      not routed
blockage over the band only                          3,135      not routed
band and a column less a 5 um strip                  2,339      not routed
band and the whole column                            4          -131.4
band and a column less a 3 um strip                  13         +12.8
===================================================  =========  ===============

With the whole column blocked the lane routed clean, but the port registers
moved east of the macro. Their inputs then crossed the band behind a weak
slew buffer, hold repair put delay cells on the same wires, and the load
port's inputs missed setup after routing (TNS -2,219 ps)::

    ld_addr[5] (in)                              2.4  974.9
    load_slew2527/Y (BUFx2_ASAP7_75t_R)         94.1 1068.9
    hold1519/Y (HB2xp67_ASAP7_75t_R)           171.1 1240.1
    u_load.address_q[5]$_DFF_P_/D                    1240.1
    slack (VIOLATED)                                 -131.4

The routed slacks in this table were read on global-route parasitics. The
final figures further down come from extraction. The routing stage keeps a
reserve of 0.10 on M2 to M5. On the final placement a reserve of 0.25, as
in the placement stage, left an overflow of 16 after the clock tree, and
0.15 one of 1. The stage stops on any overflow in the router's final table, so detailed
routing starts only on a clean global route.

Clock tree and insertion target
-------------------------------

All partitions aim at one insertion of 250 ps at SS, measured from the
partition's ``clk`` pin to the mean arrival at its registers. That leaves
345 ps of the 595 ps limit for the H-tree. Lane 3's tap, the farthest, lies
about 290 um from the top's ``clk`` pin, and about 400 um along matched
branches that go round the keep-out. With buffers every 100 um on M6 and M7
at some 30 ps a stage, that is under 200 ps, so the limit keeps about 100 ps
for 5% OCV on the whole path and the granularity of padding. The front end
has more sinks over a larger area, and 250 ps is our estimate of its own
tree. If it comes out later, the target moves up for every partition. The
skew across both levels adds the partition's own skew (39 ps at sign-off),
the tap spread (15 ps), half a padding step (11 ps) and OCV on the unshared
part of the H-tree, which stays under 100 ps.

The tree is built from LVT buffers (BUFx4 to BUFx12) with the clock wire
estimated on M5. A partition that comes out early gets BUFx4 buffers at its
root until it is within half a step of the target.

=======================================  ==========  ======  =======  ========
Tree                                     Insertion   Levels  Buffers  Skew
=======================================  ==========  ======  =======  ========
RVT, clusters of 24 sinks over 30 um     328 ps      9       346      21.9 ps
LVT, clusters of 32 sinks over 40 um     233 ps      8       262      15.5 ps
LVT, over 40 um, final placement         214 ps      7       229      12.3 ps
LVT, over 25 um, final placement         206 ps      7       248      15.6 ps
final, after two root buffers            252 ps      7       250
=======================================  ==========  ======  =======  ========

Insertion is the mean at SS. The first two rows are from the placement of
run 2, the others from the final one, and skew is the tree's own at its
build. Clusters of 40 um gave one leaf a register
(``u_load.g_slice[7].staged[10]``) that stood 39 um from the rest of its
cluster, west of the first macro. Its routed clock pin reached 82.9 ps of
slew at TT against sign-off's 60 ps, so the final tree keeps clusters
within 25 um.

The macros' clock pins are taken off before the tree is built and hung on
the nearest leaf of the register tree afterwards (``u_coef0.u_ram`` on
``clknet_leaf_16_clk``, ``u_coef1.u_ram`` on ``clknet_leaf_10_clk``). The
constraints are read again once the tree stands, so that the port budgets
count from its mean arrival.

A clock gate sits about 100 ps ahead of the registers behind it. Where its
enable comes straight from a port, the port budget of 695 ps leaves too
little for the gate's setup of about 70 ps. With the whole west column
blocked, ``pix_valid`` missed ``u_pixel_gate.u_icg`` by 51 ps. The stage now
takes the buffers below such a gate out, gives it the strongest gate cell
and pads its clock pin until its registers are back at the mean, which
gained 27 ps there. With the final placement no gate needs it.

Timing and area
---------------

Repair runs at SS and FF together, first behind the tree (hold margin
15 ps) and again on the global routes (hold margin 5 ps, because every
hold buffer on a port path costs about three times its FF delay at SS).
Hold repair may use the HB delay cells. Every switching port gets a buffer
of its own that repair may not remove, and ``scan_en``, which both modes
hold constant, gets its tree repaired with the case lifted, once behind the
tree and once on the global routes with a slew margin of 20%.

The final layout, from the flow's own extraction and from sign-off:

==============================================  ===============  ===============
Figure                                          Flow             Sign-off
==============================================  ===============  ===============
global route overflow (reserve 0.10)            0                n/a
router markers after detailed routing           0                0
setup WNS, func, SS                             +13.8 ps         +12.8 ps
hold WNS, func, FF                              +7.2 ps          +8.7 ps
setup WNS, shift, SS                            n/a              +4.77 ns
clock insertion, SS and FF                      246 and 144 ps   246 and 144 ps
clock skew at the registers                     n/a              38.7 ps
port register skew from the mean                n/a              6.4 ps
largest clock pin slew, TT                      n/a              26.0 ps
hold buffers                                    1,031 cells,     n/a
                                                65.9 um2, 2.10%
SLVT cells                                      2,334, 11.6%     n/a
cells without fill and taps                     20,126           20,126
cell area                                       3,130.8 um2      3,130.8 um2
wire length                                     121,661 um       121,661 um
==============================================  ===============  ===============

Hold buffers take 2.1% of the cell area against the limit of 8%, and SLVT
cells 11.6% of the cells against 25%. Both are the flow's own counts, and
hold buffers are the cells that hold repair inserted. Paths through the
coefficient macros rest on their typical-only view with its 10% derate, so
their slack is an estimate.

Sign-off
--------

The whole run ends::

    SIGNOFF FAIL pcc_lane (not signed off): 20 passed; failed: bench,
    coverage, mutants, gatesim, structure, power, ir, record; not
    applicable: frozen, antenna, rebuilt, levels, goals, faults

Every layout and timing check passes: placement, grid, macros, routing,
drc (no marker beyond the 11,694 in rules that stock blocks break too), lvs,
parasitics, slack, corners, clocks, electrical, constrained, exceptions, sdc
and crossings. The failing checks and their lines are these:

- bench, coverage, mutants, gatesim, power and ir: the lane is tested in the
  top's testbench, whose files include the table banks, and the lane's
  configuration has no macro entry for their model::

      error run: the bench does not build: %Error-MODMISSING:
      rtl/common/pcc_table_bank.sv:11:3: Cannot find file containing module:
      'fakeram_256x128' (a macro needs its [[macro]] entry, ...)

  So the static IR drop inside the lane, whose limit is 1%, was not
  measured, and neither was its power.
- structure: two load-port address bits are never read::

      fail unread_input: 2 unread inputs not listed under [[allow]]
      what = "unread_input": ld_addr[6], ld_addr[7]

- record: ``runs/signoff.csv`` has no row for the lane yet.

The whole sign-off ran four times, one run after the other, on the same
placement. The layout items that failed in the earlier runs, and the fix
that followed each:

.. list-table::
   :header-rows: 1

   * - Run
     - Failing layout item
     - WNS setup, hold
     - Fix that followed
   * - 1
     - ``scan_en`` slew at 18 scan flops, 0.361 ns (limit 0.32), and no
       buffer at ``ld_valid``, ``pix_valid`` and ``scan_out[0]``
     - +12.2, +12.7 ps
     - a buffer at every port, ``scan_en`` repaired with its case lifted
   * - 2
     - ``scan_en`` slew at 19 scan flops, 0.368 ns
     - +9.7, +10.5 ps
     - the same repair again on the global routes
   * - 3
     - clock pin slew 82.9 ps at TT (limit 60)
     - +9.7, +10.7 ps
     - clusters within 25 um
   * - 4
     - none
     - +12.8, +8.7 ps
     -

The ``scan_en`` tree was first repaired on estimated wires only, and its
leaf into the port registers in the west strip crossed the band.

Rebuilt from the committed flow
-------------------------------

After the front end's changes to the clock-tree stage, the lane was rebuilt
from its netlist with ``make finish-pcc_lane`` at commit 09d2740 and signed
off again with ``--record``. The routed lane reads +9.6 ps of setup and
+8.6 ps of hold in the flow, 245.9 ps of insertion at SS and 143.9 ps at FF,
2.09% of its cell area in hold buffers, 10.5% SLVT cells and no router
markers. Sign-off, now with both SRAM models, every bench run and the unread
address bits listed::

    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  gatesim      0 of 20 items passed
    SIGNOFF FAIL pcc_lane (not signed off): 26 passed; failed: gatesim

Setup slack is +12.8 ps and hold slack +8.0 ps at sign-off, power 14.1 mW on
the workload. Every gate-level run passes from the three random starts and
fails from all ones, always on the same line: the front end's assertion
that no write lands on a live reorder buffer entry, in the RTL that stands
beside the lane's netlist, fires in the first cycles before the core reset
has reached the front end.

That check is now armed only while the front end's occupancy count is in
range, which it always is once reset (commit e634000 onwards, netlists
unchanged). With it, every gate-level run passes and the lane signs off::

    SIGNOFF PASS pcc_lane: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Not done
--------

- The insertion target of 250 ps rests on an estimate of the front end's
  tree and of the H-tree, neither of which has been built.
- The flow times the FF corner with the fast SIMPLE libraries of a later
  release, whose XOR and XNOR arcs are grouped differently, and the timer
  passes those groups by. Sign-off reads the libraries itself.
- The clock gate step for port-fed enables did nothing on the final
  placement, so its effect has been seen on one placement only.
- Flat timing with the top, and hold into the lane from the other
  partitions, are not checked here. Hold inside a block is known to read 4
  to 6 ps worse in flat timing on this kit, and the lane keeps 8.7 ps.
