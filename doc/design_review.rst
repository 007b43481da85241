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
       730. The skew share became 143 ps, and the partition constraints
       took 693 ps on inputs and 733 ps on outputs. At 870 ps in release
       2.0 they take 620 and 660 ps (D3).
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

The plan of ECO 1 (the confidence floor, in the plan's section "Release
1.1: confidence floor") was reviewed the same way, against the requirements,
the plan and the released specification and RTL, before its RTL was
written. The outcomes come from run 14, which signed off release 1.1. In
release 1.2 the floor is part of the RTL, and the floor runs named below are
runs of the bench at every level.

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

Release 1.2: power recovery
---------------------------

The power plan of release 1.2 (the plan's section "Release 1.2: power") was
reviewed the same way, through ordinary operation, limits, mode changes and
budgets, before its RTL was written. The outcomes come from run 15, the
clean sign-off of release 1.2, and from the gating tests of the same
commit.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, outcome
   * - P1
     - A leakage target of half of release 1.1's at every level, by swapping
       cells to slower flavors, cannot be met: of the front end's 1.07 mW of
       leakage, 1.03 mW is the eight macros' (0.129 mW each), and of the
       lane's 0.30 mW, 0.26 mW.
     - serious
     - The leakage stage and its target are dropped; the plan states the
       standard cells' leakage (under 0.05 mW per level at TT).
     - The power run of each level, with the macros' and the standard
       cells' leakage quoted in the run record. Outcome: in run 16 each macro leaks 0.129 mW (1.03 of
       the front end's 1.06 mW, 0.26 of the lane's 0.29 mW) and the
       standard cells 0.033 to 0.037 mW per partition; no cell was swapped.
   * - P2
     - With the word held in the lane's coefficient register and loaded with
       the read's own enable, the register loads before the synchronous
       read's data appears. For zone Z followed by A, pixels 0 to 6 of A are
       scored with Z's word.
     - serious
     - The coefficient registers load in the cycle after a read (the read
       flag delayed by one stage), and the specification states where the
       word is held and why.
     - Release 1.1's workload and latency runs; directed runs with zones
       changing every pixel and a zone held for one pixel; the mutant that
       loads with the read. Outcome: the workload and latency runs pass at every
       level in run 16 (3.809 pixels per cycle, 21 cycles), the directed
       runs ``first`` and ``zones`` (zones changing every pixel, a zone held
       for one pixel, a line end from 63 to 0) pass, and the mutant that
       loads the coefficient registers with the read is caught by both
       benches.
   * - P3
     - A load readback reads a macro, but the enables named only lookups and
       load writes: in load mode no queue head asks for a bank, the gate
       stays shut and the readback returns the last word read. A readback of
       a coefficient word also replaces the word that reuse relies on.
     - moderate
     - Both enables include the load readback, and every load-port transfer
       clears the lane's reuse bit.
     - Release 1.1's register and load runs; directed run with traffic, a
       readback of another zone and traffic of the held zone; mutants that
       drop the readback from either enable. Outcome: the register and load runs and the directed
       ``readback`` run pass; the mutants that drop the readback from the
       lane's or the bank's enable are caught by both benches, and the one
       whose reuse bit clears on reads only by the directed bench.
   * - P4
     - If the grant were registered beside the bank, a gate enabled by the
       grant stage's request would open one edge early, and the last read of
       each run of requests to a bank would be lost.
     - moderate
     - In that variant the enable comes from the grant register beside the
       bank.
     - Directed run with a bank asked for in single cycles, in runs, every
       cycle and never; release 1.1's conflict run. Outcome: the RTL reads each bank in the grant stage
       without a registered grant, so the variant does not arise and each
       gate's enable is its bank's chip enable. The directed ``banks`` run
       and the conflict run pass, and the mutant whose bank gates open on
       lane 0's request alone is caught by both benches.
   * - P5
     - The locked pending row ``*`` would let any item, the bench's
       included, stay open without a figure, so a change that broke the
       workload run could still land.
     - moderate
     - Each miss is listed on the pending list with its own figure, and the
       bench's items never are.
     - Lock check and bench in CI on every landing. Outcome: ``tb/pending`` holds one row, the front end's
       utilization with its figure and cause, and the bench's items none;
       the lock check and both benches pass in CI.
   * - P6
     - The top's power includes the partitions: with lanes at 10.0 mW and
       the front end at 40.0 mW every partition passes and the top reaches
       81.5 mW against 80.
     - minor
     - Lane goal 9.5 mW, so that the partitions' goals and the top's own
       1.45 mW add up to 79.45 mW.
     - The power goals in each level's sign-off configuration. Outcome: run 16 gives the lane 8.36 mW, the front end
       28.36 mW and the top 63.27 mW, and every goal passes.

Hold between a gated macro and the registers around it at FF was left open
by the review as a risk for layout. Outcome: in run 16 the worst hold into a macro at FF is
+24.5 ps in the lane and +11.1 ps in the front end (bank 2), and out of a
macro +165.2 and +203.4 ps (record "Release 1.2", with run 14's beside
them).

Release 1.3: pin tables and spare cells
---------------------------------------

The plan of release 1.3 (the plan's section "Release 1.3: pin tables and
spare cells") was reviewed the same way, against the budgets, the layout,
scan and the metal-only change that is to follow, with the released layout
scripts at hand. The outcomes come from run 18, the clean sign-off run of
release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, outcome
   * - B1
     - The scan stitch, after global placement, moved every ``scan_in`` and
       ``scan_out`` pin under its chain's end flop, so the final pins would
       differ from any table. Dropping only the move leaves a fixed pin far
       from the chain's first flop, and the front end's ``scan_in[2]``
       path, +0.6 ps in release 1.2 with the pin under the flop, then fails
       setup.
     - serious
     - The tables fix every scan pin on the south edge. The stitch moves no
       pin and starts and ends each chain at the flops nearest its two pins.
     - The pin comparison at every level, and the setup of every
       ``scan_in`` path in ``func``. Outcome: in run 18 no pin moves after the floorplan
       (``make check-pins``: 0 differences at every level), the partitions'
       chains start and end within 6.5 um of their pins, and the routed
       repair gives every ``scan_in`` path at least +20.9 ps of setup at SS
       (the front end's ``scan_in[2]`` +25.7 ps). That took a second
       change: a scan input must hold at FF with a minimum delay of 0, and
       with a quarter of the period its hold cells left ``scan_in[2]`` 1 ps
       short of a 3 ps margin in a development build, so each partition now
       keeps 30% of the period between a scan pin and its flop.
   * - B2
     - ECO 1 added 210 cells, ten registers, a clock gate and logic on
       ``pclk``. About 200 spares at the top, one flop a cluster, all on
       ``clk`` and no spare clock gate, could not carry a change of that
       size in metal alone.
     - serious
     - Every cluster has four flops and one clock gate. The top has 250
       spares in ten clusters, with clusters beside ``u_apb``,
       ``u_command`` and ``u_output``, and its north-west clusters on
       ``pclk`` and chain 15.
     - The count and mix per level and cluster in the run record.
       Outcome: run 18 has 350 spares in 14 clusters per lane,
       200 in 8 in the front end and 250 in 10 at the top, each cluster
       with four scan flops and one clock gate; the top's clusters beside
       ``u_apb`` (on ``pclk``), ``u_command`` and ``u_output`` and four on
       ``pclk`` in the north-west, 20 spare flops on chain 15 in all (record
       "Release 1.3"). Release 1.4's metal-only change has not been made.
   * - B3
     - Spares on a regular grid land under the lane's soft blockages and in
       the front end's bank gaps, and, being ``dont_touch``, take the
       tracks that the blockages keep.
     - serious
     - Clusters only at free spots outside every blockage, macro halo,
       pin-field room, channel and port strip, found from the database.
     - Global-route overflow and the congestion map of each level, before
       and after the spares, and routed DRC. Outcome: the routing stage's global route ends without
       overflow at every level, before (run 16) and after (run 18), its
       first routes over by 7,450 tracks against 8,223 in the lane, 32,180
       against 30,613 in the front end and 1,398 against 1,121 at the top;
       on release 1.2's commit the spares alone took the placement's
       global route from 6 to 8 tracks over in the lane and from 499 to
       557 in the front end. The lane's router left one marker at
       coefficient macro 0's pins until its pin-field room grew from 1.5 to
       2.5 um. Routed DRC passes at every level.
   * - B4
     - The lanes are one master, so their west pins stand at one local
       height. Facing lane 1's pins with the front end's lane 1 group would
       put that group beside bank 7 and its port registers in the bank gap.
     - serious
     - The front end's lane groups stay at its band heights. Lane 0 runs
       straight, and lanes 1 to 3 keep their group's south-to-north order.
     - Flat timing of the paths from the front end to each lane and the
       top's wire length between partitions, before and after. Outcome:
       the top's routed wire from the front end to the
       lanes falls from 11,972 to 9,497 um, lane 0's from 26.6 to 12.1 um a
       wire, and the worst flat setup from the front end to lanes 0 to 3 is
       +504.1, +432.1, +370.1 and +368.2 ps at SS (run 16: +504.7, +369.5,
       +443.6, +224.3), hold +61.4 to +118.4 ps at FF.
   * - B5
     - A start DEF of the outline and pin centres alone has no rows, so the
       outline comparison fails against a core 0.54 um inside the die, and
       its pin shapes match ``place_pin``'s only by chance.
     - serious
     - Each table holds every pin's width and depth, which the floorplan
       passes to ``place_pin -pin_size``, and the generator writes the die,
       the core rows and every pin's rectangle.
     - The pin comparison on the layout of every level. Outcome: the floorplan places every pin with its table's
       size and stops on a differing box; ``make check-pins`` finds 0
       differences at every level in run 18 and fails on a copy with one
       pin moved by one track. The sign-off's own frozen check, pointed at
       the table's DEF, stops before it compares (``start.v holds no cell``),
       and stays pending with a ``tool:`` reason.

Release 1.3.1 and release 1.4: the start, the top's spares and the class remap
------------------------------------------------------------------------------

The plans of release 1.3.1 and release 1.4 (the plan's sections "Release
1.3.1" and "Release 1.4") were reviewed through ordinary operation, the
resets and the mode changes, and the budgets of the spares and the clock.
C1 to C4 close with release 1.4. The outcome of release 1.3.1's part comes
from run 19, its clean sign-off run, and the trial on run 19's top;
release 1.4's from run 20.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, outcome
   * - C1
     - The remap's compare and select, in series after the floor's select,
       add about six unsized cells to the head path (``read_pointer``
       through the 32-entry multiplexer into ``res_data``). ECO 1's select
       added 224 ps there in release 1.1, and without sizing a class equal
       to ``from`` would miss setup by about 100 ps.
     - serious
     - Each class bit is one select among ``code``, ``to`` and the class; a
       trial on release 1.3.1's placed top first; if the head path cannot
       close with 3 ps, the remap goes where each lane's result is written
       into the buffer and the specification states the wider window.
     - The trial's head path in the record "Release 1.3.1", and the
       sign-off of ``pcc_top_eco2``. Release 1.3.1's part: on run 19's top
       after its clock tree, with placement parasitics at SS, the head path
       reads +55.2 ps before the remap and -160.6 ps with it (XOR2, NAND2,
       NOR2, AND2 and AOI22 after the floor's select, 186 ps on the worst
       path). At the buffer's write side the entries read +57.8 ps with the
       remap (+332.9 before). Release 1.4 therefore remaps at the write
       side. Release 1.4: ``pcc_top_eco2`` signs off with +82.5 ps of setup,
       the remapped write into the entries at +115.4 ps, and the head path
       untouched at +207.5 ps; every new net's slack is in the record.
       Release 2.0 folds the write-side remap into the RTL.
   * - C2
     - Release 1.3's top has ten XOR2, ten AOI22 and ten OAI22 in all, from
       clusters 100 to 380 um from the output register. Four 4-bit compares
       and sixteen selects need about 32 of them.
     - serious
     - Size the top's spares from a trial mapping of release 1.4's logic.
     - The count and mix per cluster and the trial in the record
       "Release 1.3.1". Release 1.3.1's part: 383 spares in 11 clusters
       (plan, "Release 1.3.1"), with 16 XOR2, 16 AOI22 and 16 inverters
       beside the output register, 4 XOR2 and 4 OAI22 beside each lane's
       result pins, 9 flops, a clock gate, 20 NOR2 and 9 OR2 for the data
       and the readback beside ``u_command``'s registers, and 20 buffers
       in two clusters along the route, with 12 more at its west end and
       26 at its east end.
       The trial takes 185 cells at the write side, each from its own
       cone's cluster. Release 1.4 took 193 spares and 3 spare hold buffers,
       each from its group's own cluster but one inverter of lane 1's
       select, from the output cluster 5.8 um away. In release 2.0 the
       remap is placed as ordinary logic and takes no spares, and the
       clusters stay for a later change.
   * - C3
     - New bits behind a spare clock gate enabled by the FLOOR write alone
       see no edge in a core reset, and spare flops have no reset: after
       FLOOR = 0x0052_0000 and ``rst_n`` low, class 2 still leaves as 5 and
       a read returns 0x0052_0000. At power-up ``from`` and ``to`` are
       random.
     - serious
     - The new bits' gate takes FLOOR's own enable (the write or the core
       reset), and their data pins are gated by the core reset; hold of
       their inputs at FF in both modes.
     - Directed runs of each reset with a remap set, scan shift through the
       chain with the new flops, hold of the new paths. Release 1.3.1's
       part: the command cluster holds the clock gate and the NOR2 gates
       for it; the trial's new flops read -2.3 ps of hold at FF on
       placement parasitics, so release 1.4 must repair that hold with
       spare buffers. Release 1.4: the gate takes the net of FLOOR's own
       gate enable, the data the core reset through a buffer, and
       ``remap_resets`` passes (after FLOOR = 0x0052_0000 and ``rst_n``
       low, a read returns 0 and class 2 leaves as 2). Three spare buffers
       took the new flops' hold at FF to +6.3 ps in both modes (+4.5 ps at
       sign-off), and scan shift passes through the ECO's 16 chains.
       Release 2.0's RTL keeps the gate's enable and the reset through the
       data, and ``remap_resets`` runs on it.
   * - C4
     - Holding ``from`` and ``to`` by ``u_output`` puts sixteen nets of
       about 233 um across the die, where no spare buffer stands.
     - serious
     - Hold them beside ``u_command``, so that only their eight outputs
       cross, with buffers at both ends of the route.
     - The wire length, setup and hold of each new net in the release 1.4
       record. Release 1.3.1's part: ``u_command``'s command and response
       registers stand in the channel beside the front end (211, 37), and
       the route to the east strip has spare buffers at both ends and at
       two points in the channel between lanes 0 and 1. The trial's eight
       fields reach the copy in the east strip with +703.4 ps of setup.
       Release 1.4: the eight fields run 83, 58 and 70 um between their
       buffers and the copy's trunks 74 and about 135 um; the fields, copy
       and gate hold +437.2 ps of setup and +6.3 ps of hold.
       Release 2.0's RTL keeps them beside ``u_command``, with the copy
       beside the buffer.
   * - C5
     - "The clock of most flops within its reach" would put the cluster
       beside ``u_apb``, 9 um from ``u_command``'s, on ``clk``, which was
       run 17's failure.
     - serious
     - Keep release 1.3's rule: a cluster beside a unit takes the clock of
       most of that unit's flops, any other that of its region.
     - The clock of each top cluster, and scan shift through chain 15.
       Outcome in run 19: the cluster beside ``u_apb`` is on ``pclk`` with
       its four flops on chain 15 (105 flops), every other cluster on
       ``clk``, and scan shift passes through all 22 chains. The clusters
       and their clocks stay in release 2.0.

Release 2.0: 1.15 GHz speed grade
---------------------------------

The plan of release 2.0 (the plan's section "Release 2.0: 1.15 GHz speed
grade") was reviewed through ordinary operation, limits and mode changes,
and the budgets at 870 ps, with the released design's documents, records
and RTL at hand. The outcomes so far come from the trial at 870 ps (record
"Speed grade trial"). The layout and sign-off runs of release 2.0 are still
to come, and the rows say which part is open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, outcome
   * - D1
     - The plan's fallback for a slow grant registered it beside each bank,
       but the grant is a loop of one cycle: a lane's head and the
       priority, the pairwise compares, the winner, the grant, the head's
       load and the head again. With a register in the loop a lane sees its
       grant a cycle late (h1 granted in cycle 3, masked in cycle 4, h2 out
       in cycle 5), so a lane looks up every other cycle at best, 2 pixels
       per cycle against 3.8.
     - serious
     - The loop stays one cycle. If it cannot close, the compares of each
       lane pair's next-cycle candidates are registered a cycle early with
       a one-hot priority (look-ahead), so that only the winner, the grant
       and a small select stay in the loop. Only the macro's address and
       enable may be registered, outside the loop.
     - The loop's timing at 870 ps; the workload run at 3.8 pixels per
       cycle or more; the bank-conflict runs. Outcome so far: after the
       front end's clock tree the loop closes at 870 ps with +48.8 ps in
       the trial and +73.7 ps with release 2.0's RTL (run 22), so the
       look-ahead is not built and no register is put in the loop. The
       workload (3.809 pixels per cycle) and the conflict runs pass on
       release 2.0's RTL. Sign-off of the routed front end is still to
       come (open).
   * - D2
     - A carry-save cut of the lane's 24 products adds about 500 flops
       (about 180 um2): (2,945 + 180) / 5,424 um2 = 57.7%. The plan widened
       the lane at the front end's expense, but no front end narrower than
       192 um has closed timing (run 10: 3.0 ps short at 172.8 um in
       another arrangement, overflow with the committed one), bank 7 ends
       3 um from the east edge, and the front end's new registers need the
       pin-field gaps that narrowing shrinks.
     - serious
     - The lane's new registers are kept to the paths that need them. The
       width comes from a routed 870 ps trial of the front end's committed
       row at the narrower width, with its new registers in, before any pin
       table is rewritten. Without it the lane keeps its outline and its
       utilization stands with its figure and cause.
     - The front end's width trial; the floorplan check of the lane's
       utilization; the integration notes if a pin table changes. Outcome
       so far: no width trial of the front end was run, so the lane keeps
       160 x 55 um and no pin table changes. Release 2.0's lane adds 176
       flops (row sums in carry-save form) and stands at 56.7% at the
       floorplan and 58.2% after placement, inside the floorplan check's 5
       points; the two cuts of the products that were measured took it to
       60.6% and 61.8% and were not taken (run 22).
   * - D3
     - A first cut gave each partition 160 ps at its ports, 20 ps less. The
       front end's port paths signed off at 943 ps with +8.0 ps
       (``ld_data[18]``), +9.3 ps (``lane2_data[36]``) and +15.7 ps
       (``pix_ready``) within 180 ps, so they would stand near -12, -11 and
       -4 ps, and the repair cannot move a port register. The top's wire
       meanwhile had +368.2 ps on its worst path between partitions (run
       18).
     - serious
     - 180 ps for each partition and 295 ps for the top's wire, with 215 ps
       set aside as before.
     - Each level's sign-off with its port budgets; flat timing and the
       budget sum. Outcome so far: the constraints and the partitions'
       sign-off limits hold 180, 295 and 180 ps (620 ps in, 660 ps out),
       and in the trial the front end's port paths stand at +6.6 to
       +10.3 ps after its clock tree. With release 2.0's RTL the lane
       output ports fall to -38.4 ps after the tree and -2.7 ps after the
       routed repair (run 22), on a gated port register and a port buffer
       placed far from its pin. Each level's sign-off and flat timing at
       870 ps are still to be run (open).
   * - D4
     - A partition's ``scan_in`` path has a minimum delay of 0, so its hold
       cells, sized at FF, set its delay at SS whatever the period. At 30%
       of 870 ps (261 ps instead of 283) lane 0's chain falls from +20.9 to
       about -1.0 ps and the front end's chain 3 from +21.9 to 0.0 ps, and
       four of the six partition chains miss the 3 ps goal.
     - serious
     - A partition's ``scan_in`` path keeps a fixed 283 ps (32.5% of
       870 ps), and the top's wire to a partition's scan pin gets 27.5%
       (its worst path, +84.1 ps at 943 ps, comes to about +40 ps).
     - Setup of every ``scan_in`` path in ``func`` at SS on the routed
       repair; each level's sign-off. Outcome so far: the partitions'
       constraints keep 283 ps and their sign-off limits 67.5% of the
       period outside. On run 22's routed repair of the partitions, every
       ``scan_in`` path in ``func`` has +26.4 and +34.8 ps in the lane and
       +16.4 to +24.9 ps in the front end at SS. The top's wire to the
       scan pins and each level's sign-off are still to come (open).
