Release 1.2: macro clock gates and coefficient reuse
====================================================

Run 16 is ``make -j3 -k signoff SIGNOFF_KEEP_GOING=1 SIGNOFF_FLAGS=--record``
in a fresh clone of commit acff1fc with an empty ``build/``. It rebuilt the
three levels from the RTL and signed off the lane and the front end in 33
minutes. The disk then filled while the top's sign-off wrote its DRC
windows, and the top's DRC, power, drop and mutant checks and part of the
own checks ended on write errors. With the space freed (earlier sessions'
folders), the top's sign-off (the command that make gives it, with eight
jobs instead of five) and ``make signoff-own`` ran again on the same build
(30 minutes). The rows in
``runs/signoff.csv`` are run 16's.

Run 15 (commit ed78718, the same RTL and layout scripts) came first. Its
layouts gave run 16's figures to the digit, and every own check passed, but the
lane's and the front end's coverage and mutants failed: their extra bench
listed only the packages and the directed bench, and the sign-off built it
without ``pcc_top``. Commit 34ee879 lists the rest of the RTL first, as the
design's own bench does. The top's sign-off waited for the partitions and
did not run.

Verdicts
--------

Run 16::

    SIGNOFF PASS pcc_frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pcc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pcc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed (``make signoff-own`` ended with status 0), the
gating tests and their 15 mutants included. The goals are now a check of
each partition too, since each has its power goal.

``signoff run --release`` on that build, each configuration in its own
folder::

    SIGNOFF PASS pcc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcc_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed on all three.

The reason
----------

Release 1.1's sign-off power report (run 14, the workload at TT) put almost
all of the power in the macros:

===========  ========  ========  ==============================================
Level        Total     Macros    Of which
===========  ========  ========  ==============================================
lane         14.04 mW  11.97 mW  2 x (2.853 clock, 0.129 leakage, 3.0 specified)
front end    50.07 mW  47.88 mW  8 x (2.853 clock, 0.129 leakage, 3.0 specified)
top          107.68    106.21    the partitions; its own logic 1.45 mW
===========  ========  ========  ==============================================

The macros' timing views charge 1.345 pJ for every clock edge, rise and fall,
with ``ce_in`` set or not, so each macro drew 2.853 mW at 1.06 GHz whether
it was read or not. The standard cells drew about 2 mW per partition, 0.037
mW of it leakage.

What changed
------------

``FLOOR`` moved from ECO 1's patch into the RTL, and the output register
takes the floor's select with an ordinary reset, so the two-cycle path on
the core reset and its proof are gone. Each macro wrapper now holds a clock
gate enabled by the macro's chip enable. A lane reads its coefficient
macros only for a new zone and keeps the word in its coefficient registers,
which load in the cycle after a read; the reuse bit clears on reset and on
every load-port transfer, and the top sends one with op "none" on each
MODE command. The design plan's section "Release 1.2: power" gives the
reasons.

Power
-----

The same workload run, the same window, at TT (``scripts/power_compare.py``
on the sign-off folders of runs 14 and 16). Macro figures include the
3 mW per macro that the specification adds.

Lane::

    figure (mW)                            run 14     run 16
    power_mw                               14.036      8.356
    macro_power_mw                         11.968      6.392
    clock_power_mw                          0.697      0.683
    internal_power_mw                       7.018      1.387
    switching_power_mw                      0.723      0.674
    leakage_power_mw                        0.295      0.295
    instance (mW: internal, leakage, total)
      u_coef0.u_ram                         2.853 0.129 2.984 | 0.067 0.129 0.196
      u_coef1.u_ram                         2.853 0.129 2.984 | 0.067 0.129 0.196
    standard cells, internal                1.313      1.254
    standard cells, switching               0.718      0.674
    standard cells, leakage                 0.037      0.037
    standard cells, total                   2.068      1.964

Front end::

    figure (mW)                            run 14     run 16
    power_mw                               50.070     28.360
    macro_power_mw                         47.883     26.366
    clock_power_mw                          1.302      1.133
    internal_power_mw                      24.047      2.490
    switching_power_mw                      0.954      0.806
    leakage_power_mw                        1.068      1.064
    instance (mW: internal, leakage, total)
      u_bank0.u_ram                         2.853 0.129 2.983 | 0.051 0.129 0.180
      u_bank1.u_ram                         2.853 0.129 2.985 | 0.061 0.129 0.190
      u_bank2.u_ram                         2.853 0.129 2.984 | 0.059 0.129 0.188
      u_bank3.u_ram                         2.853 0.129 2.985 | 0.094 0.129 0.223
      u_bank4.u_ram                         2.853 0.129 2.987 | 0.295 0.129 0.424
      u_bank5.u_ram                         2.853 0.129 2.986 | 0.401 0.129 0.530
      u_bank6.u_ram                         2.853 0.129 2.987 | 0.109 0.129 0.238
      u_bank7.u_ram                         2.853 0.129 2.986 | 0.263 0.129 0.392
    standard cells, internal                1.222      1.158
    standard cells, switching               0.927      0.803
    standard cells, leakage                 0.037      0.033
    standard cells, total                   2.187      1.994

Top, the partitions included::

    figure (mW)                            run 14     run 16
    power_mw                              107.679     63.275
    macro_power_mw                        106.215     61.783
    clock_power_mw                          0.811      0.833
    internal_power_mw                       0.892      0.911
    switching_power_mw                      0.544      0.552
    leakage_power_mw                        0.029      0.030
    instance (mW: internal, leakage, total)
    standard cells, internal                0.892      0.911
    standard cells, switching               0.544      0.552
    standard cells, leakage                 0.029      0.030
    standard cells, total                   1.465      1.492

The drop is larger than the plan's estimate (lane 9.05, front end 37.3,
top 75.0 mW), because the estimate counted only the cycles of streaming.
The workload window is 96.6 us, about 102,400 cycles, and carries 18,432
beats; the rest of it is the loading of the table and the coefficients
over the APB and the drain. In release 1.1 every macro took every edge of
that window. Now a lane's macros take an edge in 2.3% of its cycles (one
read in eight beats), and a bank in 1.8% to 14%, as the cells of the
scene fall. Leakage is unchanged: 0.129 mW per macro, about 0.035 mW of
standard cells per partition, so no cell swap could have halved it
(review finding P1).

Clocks
------

Each gate is placed beside its macro's clock pin after global placement,
and the clock tree stage hangs it on the nearest register leaf. Two faults
showed on the way:

- The RTL's gate is the smallest, and it gave the 25 fF of a macro's clock
  pin 160 ps of slew at FF: the lane's macros came 105 to 130 ps behind
  the registers. The stage now sizes each macro gate to ``ICGx4``.
- On the nearest leaf, banks 3, 4 and 7 of the front end stood about 60 ps
  behind the registers, and flat timing read a skew across both levels of
  93.9 ps at SS. Release 1.1 left a late macro in place, because its
  25 fF pin delayed every register below a higher net (run 8); a gate's
  clock pin is a small load, so a late macro's gate now moves up the tree a
  buffer at a time, and is then padded like an early one.

Clock arrival at each macro against the registers' mean, and the worst
slack of the paths into and out of it, on the routed partitions
(``make macro-neighbours-LEVEL``; hold at FF, setup at SS, in ps):

===========  =====================  =====================  ============  ============  ============  ============
Macro        Clock, run 14 (regs)   Clock, run 16 (regs)   Hold in       Hold out      Setup in      Setup out
===========  =====================  =====================  ============  ============  ============  ============
u_coef0       288.8 (294.6)          318.7 (313.6)          17.1  24.5   163.1 165.2   234.4 200.3   345.9 346.8
u_coef1       287.2 (294.6)          313.5 (313.6)          33.8  35.9   170.5 171.3   192.9 166.9   398.6 369.0
u_bank0       332.0 (313.3)          315.8 (315.6)          27.6  22.0   240.2 215.9   146.6 145.5   345.5 364.6
u_bank1       312.2 (313.3)          315.0 (315.6)          16.1  20.1   206.6 209.7   124.8 156.9   393.3 390.1
u_bank2       311.1 (313.3)          318.1 (315.6)          14.6  11.1   210.4 209.5   187.1 216.2   374.4 376.2
u_bank3       328.0 (313.3)          315.1 (315.6)          29.9  28.2   216.5 203.4   181.7 212.8   402.1 410.1
u_bank4       325.7 (313.3)          342.1 (315.6)          32.6  28.2   208.8 217.2   202.4 229.9   402.2 382.7
u_bank5       323.8 (313.3)          334.8 (315.6)          40.1  41.9   234.6 235.7   146.9 208.9   358.6 322.1
u_bank6       318.3 (313.3)          334.0 (315.6)          50.0  46.8   213.1 224.9   159.8 197.9   377.6 341.2
u_bank7       309.2 (313.3)          305.4 (315.6)          55.4  63.7   208.3 204.8   135.6 150.2   380.8 381.9
===========  =====================  =====================  ============  ============  ============  ============

The H-tree missed its spread in a development build of the top: 15.4 ps at
SS. The top's own gated clock nets had taken the M7 tracks beside the 120
um branch to the top's own tree, which came to 26.6 fF against 12.4 fF for
a lane's branch (20.3 fF in run 14). The H-tree stage now lays routing
obstructions over the two tracks on each side of every M6 and M7 tree wire.
The first version, each a strip two tracks wide, broke the wide-metal and
end-of-line spacing rules in 96 places; strips one wire wide, kept 0.5 um
from line ends and at the plain spacing from other tree wires, route
clean.

=====================================  =================  =================
Figure (flat timing, tap check)        Run 14             Run 16
=====================================  =================  =================
Insertion from ``clk``, SS / FF        520.8 / 323.5 ps   514.1 / 310.5 ps
Skew across both levels, SS / FF       58.3 / 49.2 ps     45.0 / 39.1 ps
H-tree tap spread, SS / FF             11.1 / 10.1 ps     5.8 / 5.6 ps
Flat setup (SS) / hold (FF)            +12.2 / +7.9 ps    +16.2 / +8.5 ps
=====================================  =================  =================

Two figures in commit messages of this work (c151448 and ed78718: a tap
spread of 7.0 ps and a skew of 60.0 ps) came from a development build whose
top kept a stale placement: the stages after the top's floorplan did not
hash the partitions' timing views (mended in acff1fc). The table gives run
16's.

Abstracts
---------

The abstract stage now reads the parasitics before the constraints, as the
hand-off does, so the reference register of a partition's port delays is
chosen on extracted wires. ``make abstract-order`` on run 16's partitions:
with the parasitics first the reference stands within 0.003 ps of the
registers' mean clock arrival at SS and FF, with the constraints first it
stood 2.7 to 7.2 ps off, and every table of the timing models is the same
either way (record "Timing models in both read orders"). The pending item
of the abstract's reading order is closed.

Tests
-----

Release 1.1's bench (``tb/``, twelve runs) passes at every level, with
3.809 pixels per cycle and a latency of 21 cycles, at floor 0 and at floor
9. The directed bench (``tests/gating``, seven runs) is an extra bench of
every level's sign-off; it also runs with strict macro models whose read
data turns to noise 1.4 ns after its edge (``make gating-strict``, and its
bad case, which plants the coefficient registers' load flag stuck at 1).

``make gating-mutants`` plants 15 mutants of the new logic and runs both
benches on each, the released one with the kit-named models and the
directed one with the strict models:

=================================  ========  =========
Mutant                             Released  Directed
=================================  ========  =========
reuse compare inverted             yes       yes
reuse compare always matching      yes       yes
reuse bit kept on a transfer       no        yes
reuse bit set without a read       no        yes
reuse bit cleared by reads only    no        yes
coefficients load with the read    yes       yes
coefficients load flag inverted    yes       yes
load flag stuck at 1               no        yes
load flag stuck at 0               yes       yes
lane gate without the readback     yes       yes
lane gate without pixel reads      yes       yes
lane gate on writes only           yes       yes
bank gate on writes only           yes       yes
bank gate without the readback     yes       yes
bank gate from lane 0 only         yes       yes
=================================  ========  =========

The released bench alone catches 11 of the 15, which is what binds at
``--release``, where an extra bench does not count. (The message of commit
1212517 says 9; the run gives 11.) Two mutants change no result at the
ports and are listed in the mutant file with the reason: the reuse bit kept
through a reset (the core leaves reset in load mode, and the MODE command
that restarts the stream clears it) and a MODE command without its
transfer (every commit and readback clears the bit by its own transfer).
The power-only ones are left out: the reuse compare stuck at "no match",
and either wrapper's gate stuck open.

The sign-off's own mutant draw (30 and 20 per level, over all the RTL)
passes at every level, also with the released bench alone. Its survivors
in the new logic change only power: at the top, the reuse's zone compare
stuck at "no match" (every pixel reads); in the lane, the reuse compare
stuck at "read", the reuse bit never set, the bit cleared in every cycle,
and the gate of a coefficient register stuck open (the register then loads
the word that the stopped macro still shows in the model). The other
survivors are release 1.1's: a bit of a counter's high word at the top, a
bit of a distance product and the lane's valid reset.

Not checked
-----------

- The released bench and the sign-off use macro models that keep their
  read data while their clock is stopped, so only the strict models of
  the directed bench show a word taken from a stopped macro.
- The reuse bit's clearing on reset and on the MODE transfer is redundant
  at the ports and has no test that fails without it.
- The front end signs off with 0.6 ps of setup, on the port path from
  ``scan_in[2]`` to its first scan flop (8.0 ps in release 1.1).
- Power rests on the macros' typical-only views and on the specification's
  3 mW per macro, which does not fall with the clock edges.
