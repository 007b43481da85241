Release 1.0
===========

Run 11 is ``make -k signoff SIGNOFF_KEEP_GOING=1 SIGNOFF_FLAGS=--record``
in a fresh clone of commit d8e22c3 with an empty ``build/``. It rebuilt
every level from synthesis to GDS, ran the sign-off command on each, and
then every own check. It took 71 minutes. Its figures went into the run
table and into ``runs/signoff.csv`` (commit 5cd122a). The design, the flow
and the constraints of release 1.0 are those of d8e22c3.

Verdicts
--------

From the sign-off runs of run 11::

    SIGNOFF PASS pcc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcc_frontend: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pcc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a run that writes the record. The
release runs below judge it.

=============  ==========  ==========  ===========  =========  ===========
Level          Setup (ps)  Hold (ps)   Drop         Power      Cell area
=============  ==========  ==========  ===========  =========  ===========
Lane           +8.7        +5.5        0.19 %       14.04 mW   3,131 um2
Front end      +8.0        +7.3        0.36 %       50.07 mW   2,518 um2
Top            +87.6       +6.5        1.82 %       107.68 mW  2,269 um2
=============  ==========  ==========  ===========  =========  ===========

Setup is at SS and hold at FF, in functional mode, on the sign-off's own
extraction with 5% OCV. The drop is the worse rail against 0.5% in a
partition and 2.5% at the top. The top's power takes in every partition's
own figure. The worst paths::

    pcc_lane      setup/func/SS 0.008714 ns, scan_in[0] to cell_q[0]$_DFF_P_/SI
    pcc_lane      hold/func/FF  0.005482 ns, scan_in[1] to g_cell[5].carry[3]$_DFF_P_/SI
    pcc_frontend  setup/func/SS 0.007962 ns, ld_data[18] to load_data_q[18]$_DFF_P_/D
    pcc_frontend  hold/func/FF  0.00728 ns,  rst_n to reset_n$_DFF_P_/D
    pcc_top       setup/func/SS 0.08762 ns,  u_lane0/res_valid to u_output.g_entry[31].u_entry_gate.u_icg/ENA
    pcc_top       hold/func/FF  0.00651 ns,  pix_data[118] to u_input.head_data[118]$_DFF_P_/D

Own checks
----------

Every own check passed, and each failed on its planted bad input as it
must:

=================================  ===============================================
Check                              Result
=================================  ===============================================
Counter carry (unit)               1 passed, 0 failed; fails without the carry
Four-state after reset (xcheck)    no control output unknown; fails on an APB flag without reset
Scan shift                         22 chains of lane, front end and top; fails on a cut chain
SLVT share                         lane 10.93 %, front end 9.88 %, top 7.60 % (limit 25 %)
Hold-buffer share                  lane 2.57 %, front end 4.62 %, top 4.31 % (limits 8, 10, 8 %)
Floorplan and scan                 every level passes; front end utilization 23.4 % placed, open
Tap spread, extracted              11.1 ps at SS, 10.1 ps at FF (limit 15 ps)
Layout stop-checks                 fail on every damage
Flat timing, func                  setup +12.2 ps (SS), hold +7.9 ps (FF) between registers
Flat timing, insertion and skew    520.8 ps and 58.3 ps at SS, 323.5 ps and 49.2 ps at FF
Partition budgets                  180 + 370 + 180 + 30 + 40 + 143 = 943 ps
Hand-off views                     33 views of three levels agree; fails on a damaged LEF
=================================  ===============================================

Release runs
------------

``signoff run --release`` then ran on each level in the same checkout,
with the renewed record::

    SIGNOFF PASS pcc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pcc_frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each release run passed its record check against the figures of run 11.

What was not run
----------------

- The DRC deck ran on a sample of windows at every level (36 of 96 in the
  lane, 48 of 240 in the front end, 203 of 1014 at the top), as the sign-off
  command draws them. Run 10 showed that a partition's sample can miss a
  rule that the top's sample then finds.
- LVS traced metal and vias to the cells' pins. The kit has no LVS deck,
  and the SRAMs and the partitions inside the top are taken as their pins.
- Power and drop rest on the SRAMs' typical-only views and are estimates.
- The front end's starting utilization (22.0 % at the floorplan against
  50 %) is open in the pending list after three attempts.
