Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Each fault below was shown with a failing case, fixed in the plan
or the specification, and given a test or run. A second reading of the plan
added the cases S1 to S3. The outcome column gives the state of the design as
it stands in the commit named in the README's status table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, outcome
   * - R1
     - Front-end ready registered at two free entries. With every beat's four
       pixels in one bank at four words, three beats are on their way when
       ready falls, and the third overwrites a live reorder buffer entry.
     - serious
     - Ready only while three entries are free, counting the beat in the input
       register. An assertion fires on a write to a live entry.
     - Bench run ``conflict`` (sustained one-bank, four-word beats against the
       model). Outcome: passes at commit 4356d65. A planted ready threshold of 14 entries made the assertion fire and lose 13 beats, in a unit run of the front end outside the repository.
   * - R2
     - Sending full 128-bit words to a central bank select puts about 750
       wires through the 15 um band beside the bank row, against at most 728
       tracks.
     - serious
     - Byte select beside each bank; the bank merge per lane is an 8-bit
       AND-OR along the row, about 270 wires.
     - Front-end placement and global route, congestion map and overflow in
       the run records. Outcome: the cut through the band is not what limits routing. The first global route overflowed by 49,322 in the gaps between the banks' facing pin fields at 160 x 99 um, and by 309 after the front end was rebuilt at 192 x 111 um with a second band. The routed front end has no overflow and no router markers, and passes sign-off.
   * - R3
     - Entering load mode waited for the output FIFO to drain, so
       ``res_ready`` held low stalled the APB transfer without bound, and an
       APB reset during it let a stale acknowledge complete a new command.
     - serious
     - Load mode stops the skid and drains only the front end and lanes; the
       mode command is acknowledged at once; the core takes the payload at
       the request; the handshake carries a sequence bit.
     - Bench runs ``load_drain`` and ``apb_reset``. Outcome: both pass at commit 4356d65.
   * - R4
     - A core reset during a pending command kept PREADY low through the
       reset and ran a stale command after it; a reset between acknowledge
       and request-low replayed a commit; after reset the engine classified
       with undefined tables.
     - serious
     - Core reset state synchronized into the APB domain with a sticky flag;
       commands end with PSLVERR while the core is in reset or the flag is
       set; the core leaves reset in load mode with ``pix_ready`` low.
     - Bench run ``core_reset``. Outcome: passes at commit 4356d65, with the reset swept over 110 cycle offsets of a commit.
   * - R5
     - Clock-gated banks with a synchronous reset got no edge while their
       enable was low, so after a core reset with ``res_ready`` low the FIFO
       pointers, credits and counters kept old values.
     - serious
     - The gate of every bank that holds reset state opens on its enable or
       on reset.
     - Bench run ``core_reset`` (FIFO partly full, ``res_ready`` low,
       counters read zero). Outcome: passes at commit 4356d65.
   * - R6
     - The nearest-ellipsoid rule was undefined when limits differ: a pixel
       outside the nearest class's tight limit but inside a farther class's
       loose one.
     - serious
     - Candidates are the classes within their own limit; the nearest
       candidate wins; confidence ``15 - floor(16 d2 / limit)`` computed
       exactly without a divider.
     - Model self-test of the worked examples and the bench's directed
       overlap case. Outcome: both pass at commit 4356d65.
   * - R7
     - The latency table had no cycle for the front end to lane crossing.
     - moderate
     - Recounted: 21 cycles, 22 with a registered grant.
     - Bench run ``latency`` prints ``FIGURE latency_cycles``, held to 26.
       Outcome: 21 cycles at commit 4356d65.
   * - R8
     - A beat tag assigned in the top had no port into the front end.
     - moderate
     - The front end numbers beats by its own write pointer.
     - Bench conflict runs check order against the model. Outcome: passes at commit 4356d65.
   * - R9
     - The partition budget split used the whole period and left nothing for
       uncertainty, setup, skew and OCV.
     - moderate
     - 213 ps set aside, then 180 ps launch, 370 ps top wire, 180 ps capture.
     - Partition SDC port budgets; the flat timing script at SS and FF, which
       also adds the parts up. Outcome: the first flat run found that the
       parts came to 945 ps, since the 215 ps set aside left 728 ps and not
       730. The skew share is now 143 ps, and the partition constraints take
       693 ps on inputs and 733 ps on outputs.
   * - R10
     - The front end was sized at 0.14 um2 a cell, though it is mostly flops.
     - moderate
     - Sized from its flop count, 176 x 99 um; lanes moved east.
     - First synthesis flop count and placed utilization. Outcome: the first synthesis gives 10,240 cells and 3,676 flops. The logic would fit 160 x 99 um at 50%, but the banks' pin fields need 192 x 111 um (22%), listed as pending.
   * - S1
     - In load mode a COMMIT or READ sent right after entering could reach a
       macro while lookups were still draining, since the next command can
       arrive before the drain ends.
     - serious
     - COMMIT and READ are refused outside load mode and held until the
       front end and lanes have drained.
     - Bench run ``load_drain`` (commit and read at once after entering load
       mode under conflict-heavy traffic). Outcome: passes at commit 4356d65.
   * - S2
     - The top's port delays had no stated clock reference; counted from the
       ``clk`` pin, a tree near its insertion limit cannot pass, and the SoC
       had no arrival figure to align its neighbours to.
     - moderate
     - Port delays count from the mean clock arrival at the port registers;
       that arrival is handed to integration for each corner.
     - Top SDC uses the mean arrival; the arrival figure comes with the
       clock tree. Outcome: open until the clock tree gives the arrival.
   * - S3
     - 32-bit class counters wrap in about one second at full rate, and no
       simulation reaches the wrap.
     - moderate
     - 48-bit counters, captured whole by the snapshot and read as two words.
     - Formal proof of the carry into the upper word. Outcome: the unit test of the carry passes, and fails on a copy without the carry.

ECO 1
-----

The plan of ECO 1 (the confidence floor, in the plan's section "ECO 1:
confidence floor") was reviewed the same way, against the requirements, the
plan and the released specification and RTL, before its RTL was written.
The outcomes come from the run named in the README's status table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, outcome
   * - E1
     - The released bench's register run writes random data to every
       unlisted word and expects ``apb_pslverr``. Word 6 becomes ``FLOOR``,
       so that write ends without error, the read returns data, and a random
       floor then replaces results in the beats and snapshots that follow:
       the bench, gate simulation and mutants of the ECO fail, and no run
       exercises the floor.
     - serious
     - A model and bench patch in ``eco/``, applied to the copy with the RTL
       patch, which the ECO's configuration names; directed runs for the
       floor.
     - Sign-off of ``pcc_top_eco1``: bench, gate simulation and mutants on
       the patched copy; the released bench unchanged on ``pcc_top``.
       Outcome: the ECO's sign-off passes its bench (12 runs),
       gate simulation and mutants (30 of 30 caught; of the control mutants 19
       of 20, the survivor a stuck bit of a released counter's high word) in
       runs 12 and 14, and the released bench passes unchanged on
       ``pcc_top``.
   * - E2
     - "Beats written before the core takes the command use the old value"
       rests on an internal event. Streaming, about 50 beats can carry either
       value during one write, and with ``res_ready`` low and the buffer full,
       128 results leave unfiltered after software has seen the write end.
     - moderate
     - The floor is applied where a beat moves into the output register, and
       the rule is stated in port events: presented after the write's
       ``apb_pready``, the new value; before its setup cycle, the old; in
       between, either, each beat wholly one value, one change.
     - Directed runs: a write in mid-traffic with each beat checked against
       the window, and a write with the buffer full and ``res_ready`` low.
       Outcome: ``floor_window`` and ``floor_full`` pass in
       runs 12 and 14; the scoreboard fails a beat that matches neither value, mixes
       the two, or takes the old value after the new one.
   * - E3
     - A command register "like ``SNAPSHOT``" is write-only and reads 0; an
       APB-side copy reads wrong after ``presetn`` alone or ``rst_n`` alone,
       and after an APB reset during the write only the core knows whether
       it took effect.
     - moderate
     - The ``FLOOR`` read is a core command answered from the core register
       through the response data (ops 6 and 7).
     - Directed runs: readback after a write, after ``presetn`` alone, after
       ``rst_n`` alone and after an APB reset during the write. Outcome:
       ``floor_readback`` passes in runs 12 and 14, with an
       APB reset swept over the write so that both outcomes occur.
   * - E4
     - The change was confined to ``u_output`` and ``u_command`` in the east
       strip, but the APB decode, op, ``apb_pslverr`` and read data cones sit
       in ``u_apb``, and ``u_command`` is far from the east strip; the
       87.6 ps figure is the write-enable path, not the new path from
       ``FLOOR`` to the output.
     - moderate
     - ``u_apb`` and ``u_command`` are listed as touched; each new cell is
       placed beside the registers of its own logic, ``FLOOR`` and the
       select beside ``u_output``; the new paths are timed on their own.
     - The ECO's placement report of the new cells by module, and the
       sign-off timing of ``pcc_top_eco1`` with the new paths quoted in the
       run record. Outcome: the 135 patch cells stand beside their own
       registers, 59 by ``u_apb`` and ``u_command`` (the decode, the ops,
       the response select, ``FLOOR`` with its clock gate and input logic)
       and 76 by the output register (the compares and selects); four are
       copies of inverters, one in each group of their loads. ``FLOOR``
       departs from this mitigation: it stands by ``u_command``, beside the registers that
       write it, because by ``u_output`` its payload, strobe, readback and
       scan crossed the die and the ECO added 277 cells against its goal
       of 250 (run 12). Its eight outputs now cross to the compares, and
       the path from ``FLOOR`` through the select to ``res_data`` is timed
       on its own, as are the head path and ``u_command`` to ``FLOOR``
       (record "ECO 1").
