Interface of the pixel color classification engine
===================================================

This document specifies release 2.0. Release 2.0 is release 1.4's function
with the core clock ``clk`` at 870 ps (1.15 GHz) instead of 943 ps
(1.06 GHz), for sorting lines that deliver up to 4.26 G pixels per second
(design plan, section "Release 2.0: 1.15 GHz speed grade"). The ports,
registers, formats and rules are those of release 1.4, and the latency is
given in "Flow and throughput".

Two functional changes have been made since release 1.0, both in register
``FLOOR`` (section "Confidence floor"): release 1.1 added the confidence
floor, and release 1.4 the class remap. In release 1.0 the offset 0x018 is
unlisted, so a transfer to it ends with ``apb_pslverr``. Up to release
1.3.1, bits 23:16 of ``FLOOR`` are ignored on write and read 0, so software
written for those releases must write 0 there, or it sets a remap. Releases
1.2 and 1.3 changed only the inside of the partitions and the layout, which
the top's ports do not show (see "Macro clocks and coefficient reuse" at the
end).

The engine classifies four pixels per cycle on the core clock ``clk``. Pixels
arrive on a 128-bit valid/ready stream, each result leaves on a 32-bit
valid/ready stream, and software loads the lookup table and the ellipsoid
coefficients through a 32-bit APB slave on ``pclk``. This document gives what
is seen at the ports and registers, in enough detail to verify from. The
partitions' own ports are listed at the end for integration of the levels.

Top-level ports
---------------

All ports of ``pcc_top`` are synchronous to the clock named in the table. The
stream ports follow the usual valid/ready rule: a transfer happens on a rising
edge of ``clk`` where valid and ready are both high, and a source that raises
valid keeps it and its data unchanged until the transfer.

================  =====  ======  =====  ==================================================
Port              Dir    Width   Clock  Function
================  =====  ======  =====  ==================================================
``clk``           in     1       --     Core clock, 870 ps
``rst_n``         in     1       --     Core reset, active low, asynchronous to both clocks
``pclk``          in     1       --     APB clock, 10 ns, asynchronous to ``clk``
``presetn``       in     1       --     APB reset, active low, asynchronous to both clocks
``pix_valid``     in     1       clk    A beat of four pixels is offered
``pix_data``      in     128     clk    Four pixels, slot ``n`` in bits ``32n+31:32n``
``pix_ready``     out    1       clk    The engine takes the beat (from registers)
``res_valid``     out    1       clk    A beat of four results is offered (from registers)
``res_data``      out    32      clk    Four results, slot ``n`` in bits ``8n+7:8n`` (registered)
``res_ready``     in     1       clk    The ejector controller takes the beat
``apb_psel``      in     1       pclk   APB select
``apb_penable``   in     1       pclk   APB enable (access phase)
``apb_pwrite``    in     1       pclk   APB write
``apb_paddr``     in     12      pclk   Byte address; bits 1:0 are ignored
``apb_pwdata``    in     32      pclk   Write data
``apb_prdata``    out    32      pclk   Read data, valid with ``apb_pready`` (registered)
``apb_pready``    out    1       pclk   Transfer ends (from registers)
``apb_pslverr``   out    1       pclk   Transfer ends in error, valid with ``apb_pready`` (registered)
``scan_en``       in     1       --     Scan shift enable; held low in functional mode
``scan_in``       in     16      --     Scan chain inputs
``scan_out``      out    16      --     Scan chain outputs
================  =====  ======  =====  ==================================================

Either clock may run slower than rated, provided that the period of ``clk``
is at most that of ``pclk``.

An output marked "from registers" is its register gated by the synchronized
reset of its domain, which is a register too, so no input reaches it in the
same cycle.

Result slot ``n`` always belongs to pixel slot ``n`` of the same beat, and
beats leave in the order in which they arrived.

Data formats
------------

Pixel (slot ``n`` of ``pix_data``)

=========  ==========================================
Bits       Field
=========  ==========================================
7:0        R, unsigned
15:8       G, unsigned
23:16      B, unsigned
29:24      Belt zone, 0 to 63
31:30      Ignored
=========  ==========================================

Result (slot ``n`` of ``res_data``) and table cell use the same layout.

=========  ==========================================
Bits       Field
=========  ==========================================
3:0        Class code
7:4        Confidence, 0 (lowest) to 15
=========  ==========================================

Lookup table
~~~~~~~~~~~~

Each channel is quantized to its top five bits (``q = c[7:3]``). The cell for
``(qr, qg, qb)`` is held in bank ``4*qr[0] + 2*qg[0] + qb[0]``, at word
``16*qr[4:1] + qg[4:1]``, in byte ``qb[4:1]`` (bits ``8*qb[4:1]+7`` down to
``8*qb[4:1]``) of the 128-bit word. There are eight banks of 256 words. Two
pixels with the same quantized color always read the same cell, and pixels one
quantization step apart in any channel always fall in different banks.

Coefficient word
~~~~~~~~~~~~~~~~

Each lane holds a 512-bit coefficient word for each of the 64 zones, across
two macros of 256 bits. Class slot ``k`` (0 to 3) sits in coefficient macro
``k/2``, bits ``128*(k%2)+127`` down to ``128*(k%2)``. Slots at and above the
lane's ``CLASSES`` parameter take no part in classification. Both macros are
written and read back at every ``CLASSES``. A slot holds:

=========  ========  ===========================================================
Bits       Name      Meaning
=========  ========  ===========================================================
7:0        mean_r    Class mean of R, unsigned
15:8       mean_g    Class mean of G, unsigned
23:16      mean_b    Class mean of B, unsigned
35:24      u00       Factor of the inverse covariance, signed, value ``u/256``
47:36      u01       Signed, value ``u/256``
59:48      u02       Signed, value ``u/256``
71:60      u11       Signed, value ``u/256``
83:72      u12       Signed, value ``u/256``
95:84      u22       Signed, value ``u/256``
119:96     limit     Distance limit, unsigned, in units of 1/256 of ``d^2``
123:120    code      Class code returned for this ellipsoid
124        valid     The slot takes part in classification
127:125    --        Stored and read back, otherwise ignored
=========  ========  ===========================================================

Classification
--------------

Each lane scores its pixel against ``CLASSES`` ellipsoids (4 in this design)
and merges the result with the table cell. All arithmetic is on integers and
is exact.

For each slot ``k`` with ``dr = R - mean_r``, ``dg = G - mean_g`` and
``db = B - mean_b``::

    s0 = u00*dr + u01*dg + u02*db
    s1 =          u11*dg + u12*db
    s2 =                   u22*db
    yi = clamp(floor(si / 16), -4095, 4095)       for i = 0, 1, 2
    d2 = min(y0*y0 + y1*y1 + y2*y2, 16777215)

``d2`` is the squared Mahalanobis distance ``|U(x - mean)|^2`` in units of
1/256. It saturates at the largest 24-bit value and never wraps.

Slot ``k`` is a candidate when ``k < CLASSES``, its ``valid`` bit is set and
``d2 <= limit``. Among the candidates, ``k*`` is the one with the smallest
``d2``, and the lowest slot wins a tie. Then:

- With no candidate, the result is the table cell unchanged.
- Otherwise the class is ``code`` of slot ``k*``, and the ellipsoid confidence
  is ``c = max(0, 15 - n)``, where ``n`` is the number of ``j`` in 1 to 16 with
  ``j*limit <= 16*d2``. For a nonzero limit this equals
  ``15 - floor(16*d2/limit)``, clamped at 0: 15 at the mean, falling to 0 at
  the limit. A zero limit gives ``c = 0``.
- When the table cell's class equals the ellipsoid class, the confidence is
  raised to ``min(15, c + floor(table_confidence / 2))``; otherwise it is ``c``.

Worked examples
~~~~~~~~~~~~~~~

All use ``u00 = u11 = u22 = 256`` and the other factors 0 (the identity), so
that ``d2 = 256 * (dr^2 + dg^2 + db^2)``.

1. Slot 0: mean (100, 50, 50), limit 4096 (radius 4), code 3, valid. Pixel
   (102, 51, 50), table cell class 7, confidence 9. ``d2 = 1280``,
   ``16*d2 = 20480``, and ``j*4096 <= 20480`` for ``j`` up to 5, so ``n = 5``
   and the result is class 3, confidence 10.
2. The same with table cell class 3, confidence 9: confidence
   ``min(15, 10 + 4) = 14``.
3. Overlap. Slot 0: mean (100, 100, 100), limit ``4*256`` (radius 2), code 1.
   Slot 1: mean (103, 100, 100), limit ``16*256`` (radius 4), code 2. Pixel
   (101, 102, 101): slot 0 has ``d^2 = 6``, over its limit of 4, and slot 1 has
   ``d^2 = 4 + 4 + 1 = 9``, within 16. Slot 1 is the only candidate although
   slot 0 is nearer: class 2, ``n = floor(16*9/16) = 9``, confidence 6.
4. Tie. Slots 0 and 1 identical but for their codes: slot 0 wins.
5. No candidate: the pixel lies outside every limit, or every slot is
   invalid. The result is the table cell as stored.

Flow and throughput
-------------------

The engine takes one beat per cycle while ``pix_ready`` is high. Without bank
conflicts it sustains four pixels per cycle.

Latency is counted from the cycle of the ``pix_valid`` handshake (cycle 0) to
the cycle in which ``res_valid`` first shows the beat, with the pipeline
empty, no bank conflicts and ``res_ready`` high. It is 21 cycles, against a
limit of 26.

Every beat taken holds a place in the 32-beat output buffer until it leaves on
``res_*``, so ``res_ready`` held low stops ``pix_ready`` after at most 34
further beats and no result is ever lost. ``pix_ready`` never depends on
``pix_valid`` in the same cycle, and ``res_valid`` never depends on
``res_ready`` in the same cycle.

Bank conflicts
~~~~~~~~~~~~~~

Each of the eight banks reads one word per cycle. Every lane offers the table
request of its oldest pixel not yet looked up. Per bank, one lane wins among
the lanes whose oldest request needs that bank: the winner is the first
requesting lane at or after a priority pointer that advances by one lane every
cycle (lane 0, 1, 2, 3, 0 ...). Every other lane whose request needs the same
bank and the same word is granted in the same cycle (same-word merge). A lane
whose request is not granted keeps it. A request therefore waits at most
three cycles, and four pixels of one beat that need four different words of
one bank take four cycles. Pixels that need the same word of one bank cost no
extra cycle. Which lane is served first among conflicting lanes is not visible
at the ports: results always leave in beat order.

The front end holds up to 16 beats between its input and its output, and
deasserts its ready while fewer than three entries are free. Conflicts slow the
stream (``pix_ready`` falls), and never reorder or drop a beat.

APB registers
-------------

The slave follows APB3: a transfer is a setup cycle (``apb_psel`` high,
``apb_penable`` low) and one or more access cycles (``apb_psel`` and
``apb_penable`` high) that end when ``apb_pready`` is high. ``apb_pready`` is
low in the first access cycle of every transfer. Bits 1:0 of the address are
ignored. Bits that a register's row does not name are ignored on write and
read 0. A transfer to an address not listed below ends with
``apb_pslverr`` and has no effect. Writes to read-only registers end with
``apb_pslverr``. Reads of write-only registers return 0 without error and have
no effect.

=======  =============  ====  ========================================================
Offset   Name           Type  Function
=======  =============  ====  ========================================================
0x000    ID             R     Bits 31:4 read ``0x5043431``, bits 3:0 give ``CLASSES``
0x004    STATUS         R/W   Bit 0 ``load_mode``, bit 1 ``drained`` (no beat in the
                              front end or the lanes, in load mode or not), bit 2
                              ``core_reset_seen`` (write 1 to clear; a write while
                              ``core_in_reset`` is 1 leaves it set), bit 3
                              ``core_in_reset``
0x008    MODE           W     Command: bit 0 set enters load mode, clear leaves it
0x00C    SNAPSHOT       W     Command: copy all class counters; bit 0 set also clears them
0x010    COMMIT         W     Command: write the staged word. Bits 3:0 target, bits 15:8 word
0x014    READ_SEL       R/W   Readback target: bits 3:0 target, bits 15:8 word, bits 17:16 lane
0x018    FLOOR          R/W   Command, both ways: bits 3:0 ``floor``, bits 11:8 ``code``, bits
                              19:16 ``from`` and bits 23:20 ``to`` (see Confidence floor)
0x020    SLICE0..7      W     Command: stage slice ``i`` (at 0x020 + 4i), bits ``32i+31:32i`` of the word
0x040    READ0..7       R     Command: read slice ``i`` (at 0x040 + 4i) of the word chosen by READ_SEL
0x100    COUNT_LO0..15  R     Command: bits 31:0 of counter snapshot ``k``, at 0x100 + 8k
0x104    COUNT_HI0..15  R     Command: bits 47:32 of counter snapshot ``k`` in bits 15:0, at 0x104 + 8k
=======  =============  ====  ========================================================

Targets are 0 to 7 for table banks 0 to 7 and 8 or 9 for coefficient macro 0
or 1. A coefficient commit writes the same word into all four lanes; a
coefficient readback reads the lane that READ_SEL names. Table words use word
addresses 0 to 255 and slices 0 to 3. READ4 to READ7 of a table target end
without error and return undefined data. Coefficient words use addresses 0 to
63 (bits 15:14 of the field are ignored) and slices 0 to 7. A COMMIT or READ
with a target of 10 or more ends with ``apb_pslverr`` and does nothing.
READ_SEL resets to 0. The staged word is held in the core and resets to 0 with
the core.

Commands
~~~~~~~~

The registers marked "command" act in the core clock domain. The APB slave
passes the command and its payload to the core through a request and
acknowledge handshake that carries a sequence bit, and ``apb_pready`` stays
low until the core acknowledges. A command therefore takes a few ``pclk``
cycles. The local registers, unlisted offsets and refused commands end in the
second access cycle. At the rated clocks, a command that is not held for the
drain ends within six access cycles. The core takes the payload when it sees
the request, and only one command is ever outstanding.

- MODE, SNAPSHOT and SLICE are acknowledged as soon as the core has acted.
- COMMIT and READ act on a macro. They end with ``apb_pslverr`` and do nothing
  outside load mode. In load mode the core holds them until the front end and
  the lanes have drained (at most 100 ``clk`` cycles after the MODE write that
  entered load mode ends), so a command never meets a lookup in a macro. The
  transfer's wait is therefore bounded.
- COUNT reads return the last snapshot. After a core reset the snapshot
  reads 0.
- FLOOR writes and reads are acknowledged as soon as the core has acted; a
  read returns the core's register.
- A command is refused (it ends with ``apb_pslverr`` and does nothing) while
  the core is in reset or while ``core_reset_seen`` is set. A command that is
  waiting for the core when the core is reset ends the same way.

Load mode
~~~~~~~~~

Tables and coefficients are written only in load mode. Like a FLOOR write, a
MODE write acts at one instant between its setup edge ``S`` and its end ``E``
(see "Window of a write" under "Confidence floor"). From the instant that it
enters load mode, no beat moves from the input buffer into the front end, so
``pix_ready`` falls once the two-beat input buffer is full. Beats already in
the front end and lanes run to the output buffer, and ``drained`` (STATUS bit
1) rises when none is left. The output buffer is not drained, so ``res_ready``
held low never holds up a load. From the instant that a MODE write leaves load
mode, the stream resumes. Slices may be staged at any time; a commit writes
the whole staged word, which stays staged for the next commit.

Class counters
~~~~~~~~~~~~~~

Sixteen 48-bit counters count results by class code as they leave on
``res_*``: each transfer adds, for each slot, one to the counter of that
slot's class. A counter wraps to 0 after ``2^48 - 1`` (about 20 hours of
full-rate results of one class). SNAPSHOT copies all sixteen counters
together. Like a FLOOR write, a SNAPSHOT write acts at one instant between its
setup edge ``S`` and its end ``E`` (see "Window of a write" under "Confidence
floor"). Results handed over before ``S`` fall into that snapshot, those after
``E`` into the next, and those between into one of the two, never both and
never neither. With bit 0 set, the counters restart from zero at the same
instant, so every result is in exactly one snapshot. Counters and snapshots
are cleared by a core reset.

Confidence floor
~~~~~~~~~~~~~~~~

The ejector controller must not act on weak decisions, and after a product
changeover a line may have to eject two trained classes as one without
retraining. ``FLOOR`` serves both with four fields:

=======  ========  =======  ====================================================
Bits     Field     Release  Meaning
=======  ========  =======  ====================================================
3:0      floor     1.1      Confidence floor, 0 to 15
11:8     code      1.1      Replacement class, which the SoC treats as "no
                            decision"
19:16    from      1.4      Class to be remapped
23:20    to        1.4      Class reported in place of ``from``
=======  ========  =======  ====================================================

Rule. Each of the four results of a beat, with class ``k`` (bits 3:0) and
confidence ``c`` (bits 7:4), leaves on ``res_data`` as follows:

- if ``c < floor``, as class ``code`` with confidence 0 (release 1.1's rule),
- otherwise, if ``k = from``, as class ``to`` with confidence ``c``,
- otherwise unchanged.

A replaced result is never remapped, even when ``code`` equals ``from``. With
``floor`` at 0 nothing is replaced, and with ``from`` equal to ``to`` nothing
is remapped. All four fields reset to 0, so after a reset results leave as
the lanes give them, as in release 1.0. With ``floor`` of 1 or more,
confidence 0 on ``res_data``
marks exactly the replaced results, since a result whose own confidence is 0
is replaced too.

The two parts of the rule are applied at different places. The remap is
applied as a beat's results are written into the 32-beat output buffer, and
the floor as a beat moves from the buffer's head into the output register. A
beat waiting while ``res_ready`` is low is therefore judged by the floor when
it is first presented, but it already carries the remap that was in force
when it was written.

Examples, with results written as bytes (confidence, then class):

- ``0x0052_0000`` (from 2, to 5): ``0x92`` leaves as ``0x95`` and ``0x73``
  leaves unchanged.
- ``0x0052_0908`` (floor 8, code 9, from 2, to 5): ``0x92`` leaves as
  ``0x95``, and ``0x73`` is replaced and leaves as ``0x09``.
- ``0x0052_0208`` (floor 8, code 2, from 2, to 5): ``0x73`` is replaced and
  leaves as ``0x02``, not as class 5.

Write and read. Both are core commands (see Commands). A write takes bits 3:0,
11:8 and 23:16 of ``apb_pwdata`` together. A read returns ``floor`` in bits
3:0, ``code`` in bits 11:8, ``from`` in bits 19:16 and ``to`` in bits 23:20
from the core's registers, and 0 in the other bits.

Window of a write, in port events. Let a FLOOR write have its setup cycle
(``apb_psel`` high, ``apb_penable`` low) at ``pclk`` edge ``S`` and end with
``apb_pready`` high at ``pclk`` edge ``E``. A beat is presented at the first
``clk`` edge at which it stands on ``res_data`` with ``res_valid`` high. The
value by which a beat is judged depends on when it is presented:

==============================  =====================  =====================
Beat presented                  ``floor``, ``code``    ``from``, ``to``
==============================  =====================  =====================
before ``S``                    old                    old
between ``S`` and ``E``         old or new             old or new
among the first 32 after ``E``  new                    old or new
after those                     new                    new
==============================  =====================  =====================

The remap's window is wider by the buffer's depth, because a beat written
into the buffer before the write took effect keeps the old remap. Each beat
is judged wholly by one value of ``floor`` and ``code`` and wholly by one
value of ``from`` and ``to``. Along the stream each of the two pairs changes
once, so once a beat is judged by a new value, every later beat is. The two
pairs may change at different beats, and a beat can be judged by the new
floor and the old remap.

Example: the floor is 0, the stream runs at one beat a cycle with
``res_ready`` high, and software writes ``0x0000_0F05`` (floor 5, code 15).
Beats presented up to ``S`` leave as the lanes gave them. From some beat
presented between ``S`` and ``E`` on, every result with confidence 0 to 4
leaves as class 15, confidence 0. A result of class 3 with confidence 5 leaves
unchanged. If ``res_ready`` was low from before ``S`` to after ``E``, the beat
standing on ``res_data`` during the write was presented before ``S`` and
leaves judged by the old value. Every beat behind it in the buffer is
presented after ``E`` and is judged by the new floor. Had the write set a
remap instead, those buffered beats would leave with the old remap, and only
beats written into the buffer after the write would carry the new one.

Class counters. The counters count the classes as they leave on ``res_*``, so
a replaced result counts under ``code`` and a remapped result under ``to``. A
``code`` that no slot or table cell uses makes its counter the count of
replaced results. A ``code`` or ``to`` equal to a trained class makes that
counter count both.

Resets. ``rst_n`` clears all four fields of ``FLOOR``, and ``presetn`` alone
leaves them. A FLOOR write or read while the core is in reset, or while
``core_reset_seen`` is set, ends with ``apb_pslverr`` and does nothing, as
every command does. A write cut short by ``presetn`` has either taken effect
in all four fields or in none. A read after the reset, once software has
cleared ``core_reset_seen``, tells which.

Resets
------

``rst_n`` and ``presetn`` are asynchronous and each passes through a
two-stage synchronizer in its own domain. Each must be held low for at least
64 cycles of ``clk`` and 8 cycles of ``pclk``, whichever is longer, with both
clocks running. That length covers the synchronizers of both domains, the
handshake between them, and the deepest pipeline. They may be asserted
alone or together, at any time.

Core reset alone (``rst_n``):

- Every core register returns to its reset value: input buffer, credits,
  front end and lanes, output buffer (``res_valid`` low), staged word,
  counters and snapshots, and all four fields of ``FLOOR``. The core leaves
  reset in load mode with ``pix_ready`` low, and ``pix_ready`` stays low until
  software leaves load mode. Beats in flight are lost.
- The contents of the table and coefficient macros are undefined after a
  core reset. Software reloads them before leaving load mode.
- The APB side sees the reset through a synchronizer: ``core_in_reset`` reads
  1 while it lasts, and ``core_reset_seen`` is set. A command waiting for the
  core ends with ``apb_pslverr``; later commands end the same way until
  software clears ``core_reset_seen``.

APB reset alone (``presetn``):

- Every APB register returns to its reset value, and ``core_reset_seen`` is
  set (the APB side cannot know whether the core was reset meanwhile).
- The core's command receiver is reset. A command that the core had not yet
  performed is dropped, and one that it had performed stays done. The stream,
  load mode, the staged word, the counters and ``FLOOR`` are unaffected.
- While the APB domain is in reset, and for up to three ``pclk`` cycles after
  ``presetn`` rises, ``apb_pready`` stays low; an access waits and is then
  served.

No port accepts a transfer while the logic behind it is in reset.
``pix_ready`` and ``res_valid`` are low from the third ``clk`` edge after
``rst_n`` falls, and ``apb_pready`` from the third ``pclk`` edge after
``presetn`` falls. A beat taken at the first two edges is lost with the beats
in flight. APB commands end with ``apb_pslverr`` while the core is in reset.

Scan
----

In scan shift mode (``scan_en`` high) every register shifts on its own chain
at 100 MHz. Chains never cross a clock domain. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``: chains 0 to 7 run through lanes 0 to 3 (two
each), 8 to 11 through the front end, 12 to 14 through the top's core-clock
registers and 15 through its APB registers. ``scan_en`` is held low in
functional mode.

Partition ports
---------------

Each partition registers every port beside its pin. ``rst_n`` of a partition
is a synchronous active-low reset driven from a register in the top. A
partition acts on ``rst_n`` one cycle after its pin, so it takes pixels and
load operations from the second cycle after ``rst_n`` rises.

``pcc_frontend``

===================  =====  =====  ================================================
Port                 Dir    Width  Function
===================  =====  =====  ================================================
``clk``, ``rst_n``   in     1      Clock and synchronous reset
``pix_valid``        in     1      A beat enters (the top has already checked ready)
``pix_data``         in     128    Four pixels
``pix_ready``        out    1      At least three entries free, counting the beat in the input register
``laneN_valid``      out    1      A beat leaves to lane ``N`` (N = 0 to 3, all four together)
``laneN_data``       out    38     Pixel in bits 29:0 (pixel format), table cell in bits 37:30
``ld_*``             --     --     Load port, below
``scan_en``          in     1
``scan_in``          in     4
``scan_out``         out    4
===================  =====  =====  ================================================

``pcc_lane`` (parameter ``CLASSES``, 2 to 4)

===================  =====  =====  ================================================
Port                 Dir    Width  Function
===================  =====  =====  ================================================
``clk``, ``rst_n``   in     1      Clock and synchronous reset
``pix_valid``        in     1      A pixel enters
``pix_data``         in     38     As ``laneN_data``
``res_valid``        out    1      A result leaves, a fixed 12 cycles after it entered
``res_data``         out    8      Result (class, confidence)
``ld_*``             --     --     Load port, below
``scan_en``          in     1
``scan_in``          in     2
``scan_out``         out    2
===================  =====  =====  ================================================

Load port, the same on both partitions:

===============  =====  =====  =====================================================
Port             Dir    Width  Function
===============  =====  =====  =====================================================
``ld_valid``     in     1      One load operation in this cycle
``ld_op``        in     2      0 stage a slice, 1 commit, 2 read, 3 none
``ld_sel``       in     4      Target: 0 to 7 table bank, 8 or 9 coefficient macro
``ld_addr``      in     8      Word address (a lane ignores bits 7:6)
``ld_slice``     in     3      Slice index
``ld_data``      in     32     Slice data
``ld_rvalid``    out    1      Read data is valid (a single-cycle pulse)
``ld_rdata``     out    32     Read data, 0 when ``ld_rvalid`` is low
===============  =====  =====  =====================================================

A partition ignores commits and reads whose target is not its own, and stages
slices at any time (the front end keeps slices 0 to 3). A read answers with
``ld_rvalid`` exactly once, four cycles after the operation at the pin. A
pixel may follow any load operation in the next cycle. The
top issues a commit or read only in load mode after the partitions have
drained, so a load operation never meets a lookup.

Macro clocks and coefficient reuse
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every macro sits behind a clock gate in its wrapper, and the gate's enable is
the macro's chip enable. A macro therefore sees a clock edge only at the end
of a cycle that uses it, and every edge in scan shift:

===================  =======================================================
Macro                Edge at the end of a cycle with
===================  =======================================================
table bank ``N``     a lane's request queue head asking for bank ``N``, or
                     a commit or read of bank ``N`` on the load port
coefficient macro    a pixel read of a new zone (below), or a commit or
                     read of that macro on the load port
===================  =======================================================

A lane reuses the coefficient word of an unchanged zone. It keeps the zone of
its last pixel and a reuse bit. A pixel whose zone equals the kept zone, with
the bit set, reads neither coefficient macro and is scored with the word that
the distance stages' coefficient registers still hold. Those registers load
only in the cycle after a macro read, when the word stands at the macros' read
ports, so a word is never taken from a macro whose clock was stopped and the
macros need not hold their read data. The reuse bit is cleared by the lane's
reset and by every transfer on its load port (``ld_valid`` high, any op and
any target), in the cycle after the transfer reaches the pin. The top sends a
transfer with op 3 (none) to every partition on each MODE command, so every
change of load mode clears the bit as well as every commit and read. A
pixel's result is the same with or without reuse, and so is the lane's
latency.

