.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and behaviour at the boundary
.. ----------------------------------------------------------------------------

======================
Digenite-DOP Interface
======================

1. Overview
===========

Digenite-DOP takes range-FFT samples on a valid/ready stream, reconstructs
Doppler for each bin and returns the extracted targets as detection words on a
second valid/ready stream. Both streams are synchronous to ``clk``. A
request/acknowledge register port on its own clock, ``c_clk``, loads the
twiddles, the point-spread function (PSF) and the thresholds, and enables the
engine. The arithmetic behind the detections is specified in the Digenite-DOP
Specification, sections 4 to 6. This document gives everything that is seen at
the ports and registers.

2. Ports
========

The ports are listed below. Every input is sampled on the rising edge of its
clock. Every output is driven from a register and changes only after a rising
edge of its clock, except ``scan_out``, which passes an AND with ``scan_mode``.

=================  ====  =====  ===========  =====================================================
Port               Dir   Width  Clock        Function
=================  ====  =====  ===========  =====================================================
``clk``            in    1                   Main clock, 7.8 ns (base) or 7.5 ns (ECO revision)
``rst_n``          in    1      async        Main reset, active low
``s_valid``        in    1      ``clk``      Sample valid
``s_ready``        out   1      ``clk``      Sample ready
``s_data``         in    32     ``clk``      Sample, I in bits 31:16 and Q in bits 15:0
``s_bin``          in    12     ``clk``      Virtual channel in bits 11:8, range bin in bits 7:0
``s_chirp``        in    6      ``clk``      Chirp index 0 to 63
``d_valid``        out   1      ``clk``      Detection valid
``d_ready``        in    1      ``clk``      Detection ready
``d_data``         out   64     ``clk``      Detection word
``c_clk``          in    1                   Control clock, 50 MHz, asynchronous to ``clk``
``c_rst_n``        in    1      async        Control reset, active low
``c_req``          in    1      ``c_clk``    Access request
``c_we``           in    1      ``c_clk``    1 for a write, 0 for a read
``c_addr``         in    12     ``c_clk``    Word address
``c_wdata``        in    32     ``c_clk``    Write data
``c_ack``          out   1      ``c_clk``    Access acknowledge
``c_rdata``        out   32     ``c_clk``    Read data
``scan_en``        in    1      both         Scan shift enable and the clock gates' test enable
``scan_mode``      in    1      static       Scan mode, 0 in functional use
``scan_in``        in    8      both         Scan chain inputs, chain 7 on ``c_clk``
``scan_out``       out   8      both         Scan chain outputs, low while ``scan_mode`` is 0
=================  ====  =====  ===========  =====================================================

3. Sample stream
================

3.1 Transfer
------------

A sample transfers at a rising ``clk`` edge where ``s_valid`` and ``s_ready`` are
both high. The block places no other rule on the source, so ``s_valid`` may fall
and ``s_data``, ``s_bin`` and ``s_chirp`` may change while ``s_ready`` is low.
``s_ready`` comes from a register, and it is low while any of the conditions
below holds.

* The main domain is in reset, or the 3rd ``clk`` edge after ``rst_n`` rises
  has not yet come.
* CONTROL.ENABLE is 0.
* The writer has no room for one more sample. This happens when the other
  snapshot still holds a closed segment and the samples already accepted fill
  the open one.

Every accepted sample is written and counted. No accepted sample is lost, so
``s_ready`` can be held high by a source that delivers one sample every cycle.
The testbench measures this rate in its workload run as the figure
``samples_per_cycle``, which is 1 while a snapshot is free.

While ENABLE is 1, a segment whose first sample has transferred waits at most
one cycle for ``s_ready``. While ENABLE is 1 and the main domain is out of reset,
``s_ready`` is high in every cycle in which the open segment holds at least 1 and
at most 510 samples, and in the cycle after its 511th sample transferred. After
that, while the open segment holds 511 samples and the other snapshot a closed
segment, ``s_ready`` is high in every second cycle. This holds whether the other
snapshot is free or not, so a source that holds ``s_valid`` high delivers a
started segment at one sample per cycle, with a wait of at most one cycle before
its 512th sample.

3.2 Segments
------------

The tags of a sample are decoded as given below.

=================================  ===============================================================
Field                              Use
=================================  ===============================================================
``s_bin[11:3]``                    Segment number (virtual channel and range bins 8k to 8k + 7)
``s_bin[2:0]``                     Bin within the segment
``s_chirp[5:0]``                   Chirp within the bin
{``s_bin[2:0]``, ``s_chirp``}      Position of the sample in the segment (0 to 511)
=================================  ===============================================================

A segment is 8 bins by 64 chirps, which is 512 samples in any order. After reset
the writer fills snapshot 0 first, and the two snapshots then alternate. The
first sample into a free snapshot fixes the segment number. After the 512th
accepted sample the snapshot is closed and handed to the transform, and the next
sample opens a segment in the other snapshot. The transform takes the 8 bins of a
closed snapshot in the order ``s_bin[2:0]`` = 0 to 7. The bin number reported
with a detection is {segment number, ``s_bin[2:0]``}.

3.3 Irregular segments
----------------------

A segment whose samples do not carry one segment number, or do not cover every
position once, is still closed after 512 samples and processed. The outcome of
each case is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Sample with another segment number than the open segment's
     - Written into the open segment at its position, counted, and
       STATUS.SEG_MISMATCH is set. Its bin is reported with the open segment's
       number.
   * - Sample at a position already written in this segment (duplicate)
     - Written again (the last write wins), counted, and STATUS.DUPLICATE is
       set.
   * - Sample that is both
     - Both outcomes apply and both flags are set.
   * - Position that no sample covered
     - Holds the value that this snapshot held at that position before, which is
       unknown after power-up and after a main reset. Because 512 samples are
       counted, such a position exists if and only if a duplicate occurred.

A flag caused by a sample is set within 8 ``clk`` cycles of the sample's
transfer.

4. Detection output
===================

A detection word transfers at a rising ``clk`` edge where ``d_valid`` and
``d_ready`` are both high. ``d_valid`` and ``d_data`` come from the output
register. Once ``d_valid`` is high it stays high, and ``d_data`` stays unchanged,
until the word transfers. ``d_ready`` may change in any cycle and may be high
without ``d_valid``. When ``d_valid`` is low or ``d_ready`` is high, the output
register loads the head of the four-word FIFO (or a word arriving in this
cycle), so the stream can move one word every cycle. The fields are given below.

=======  ==========  ======================================================================
Bits     Field       Contents
=======  ==========  ======================================================================
63:52    Bin         {segment number, bin within the segment}, the channel in bits 63:60
51:46    h*          Hypothesis index 0 to 63 of the peak
45:42    Iteration   CLEAN iteration k, 0 to 15
41:21    A_I         Peak amplitude I, the 24-bit value shifted right arithmetically by 3
20:0     A_Q         Peak amplitude Q, the 24-bit value shifted right arithmetically by 3
=======  ==========  ======================================================================

Words leave in the order in which they were emitted. Bins enter CLEAN in the
order in which their segments closed and, within a segment, in bin order. The
words of a bin have iterations 0, 1, 2 and so on without a gap. CLEAN emits a
word only when the FIFO or the output register has room for it, so no word is
ever dropped, however long ``d_ready`` is low. In metal revision 1 a wait for
room is recorded in STATUS.DET_STALL (section 6.3).

5. Control port
===============

5.1 Handshake
-------------

The control port is a four-phase handshake on rising ``c_clk`` edges, with one
access outstanding at a time. The sequence is given below.

1. The master raises ``c_req`` with ``c_we``, ``c_addr`` and ``c_wdata`` valid,
   and holds all four unchanged until it samples ``c_ack`` high.
2. The block raises ``c_ack`` once the access has been carried out. At the same
   edge ``c_rdata`` is loaded, with the read data on a read and with 0 on a
   write.
3. The master lowers ``c_req`` after it has sampled ``c_ack`` high.
4. ``c_ack`` stays high, with ``c_rdata`` unchanged, until the block samples
   ``c_req`` low. If ``c_req`` is low at edge e, ``c_ack`` is low after edge
   e + 1.
5. The master raises ``c_req`` again only after it has sampled ``c_ack`` low.

``c_rdata`` changes only at an edge where ``c_ack`` rises, and holds its value
at every other edge, through a reset of the main domain too. A control reset
clears it to 0 (section 8.1). The block samples ``c_we``, ``c_addr`` and
``c_wdata`` once, at an edge of its choosing while ``c_req`` is high, which is
why the master holds them.

5.2 Timing
----------

The request is registered at the input and, while the block is idle, captured
into held words on the next ``c_clk`` edge. A level request then crosses into
the ``clk`` domain through a two-flop synchronizer. The access runs there once,
with a read capturing its data into a held word, and a level acknowledge returns
through a two-flop synchronizer in the ``c_clk`` domain. ``c_rdata`` and
``c_ack`` are loaded on the edge after that. The latency from ``c_req`` to
``c_ack`` therefore depends on the clock phases and the access. It is about ten
``c_clk`` cycles at the nominal clocks, and it is not part of the interface. A
master waits for ``c_ack`` without a time-out of its own. ``c_clk`` may be
stopped between accesses, outside a reset. After ``c_ack`` falls, the block
accepts the next request only when its acknowledge has returned low through the
synchronizer, so a request raised early is simply held.

The port budgets against ``c_clk`` are 8 ns of input and output delay in a 20 ns
period, as the Digenite-DOP Specification, section 9.2, derives.

6. Registers
============

6.1 Register map
----------------

The address is a 32-bit word address. The map is given below.

===============  ============  =======  ============  ================================================
Address          Name          Access   Reset         Contents
===============  ============  =======  ============  ================================================
0x000 to 0x7FF   TWIDDLE[e]    RW       none (SRAM)   I in bits 23:12, Q in bits 11:0. Bits 31:24 are
                                                      ignored on a write and read as 0.
0x800 to 0x83F   PSF[d]        RW       none (SRAM)   I in bits 31:16, Q in bits 15:0
0xC00            CONTROL       RW       0             Bit 0 ENABLE. Other bits are ignored and read
                                                      as 0.
0xC01            STATUS        R, W1C   0             Busy and sticky flags (section 6.3). Bits 6
                                                      and 7 exist on some levels only.
0xC02            MAX_ITER      RW       16            Iteration limit 1 to 16 in bits 4:0. Other bits
                                                      read as 0.
0xC08 to 0xC0F   THRESHOLD[z]  RW       0xFFFFFFFF    Power threshold of zone z, range bins 32z to
                                                      32z + 31
===============  ============  =======  ============  ================================================

Every other address is unmapped. TWIDDLE[e] holds the twiddle w(n, p) of chirp n
and pair p, with e = 64p + n. PSF[d] holds P(d) for d = 0 to 63. Their number
formats are those of the Digenite-DOP Specification, section 4. The SRAM
contents are not reset, so both tables must be loaded after power-up.

6.2 Register fields
-------------------

CONTROL.ENABLE allows the engine to accept samples. Setting it lets ``s_ready``
rise. Clearing it lowers ``s_ready`` one ``clk`` cycle after the write, so at most
one further sample transfers, and none after the write's ``c_ack`` has risen.
Closed segments, bins in flight and queued detections all complete and are
delivered. A partly filled segment stays open and continues when ENABLE is set
again.

MAX_ITER is the number of passes, and so the largest number of detections, of a
bin. A write whose 32-bit value is 0 or above 16 is ignored, leaving the register
unchanged, and sets STATUS.CFG_ERR.

THRESHOLD[z] applies to the bins whose range bin (bin bits 7:0) lies in zone
z = bin[7:5]. A peak is detected while its power bits 47:16 are at or above the
threshold. The reset value lies above every possible power, so the block emits no
detection until the thresholds are programmed. A threshold of 0 makes every bin
run ``MAX_ITER`` passes.

A bin enters CLEAN when CLEAN has ended the previous bin and the bin's transform
has finished. It latches MAX_ITER and its zone's threshold then. A write to
either register therefore takes effect from the next bin that enters CLEAN, and
a bin never runs with a mix of old and new values.

6.3 STATUS
----------

STATUS holds BUSY and the sticky flags, which are given below. Writing 1 to a
sticky bit clears it, and writing 0 leaves it unchanged. Writes to BUSY and to
the bits that read as 0 are ignored.

====  ==============  ==================================================================
Bit   Name            Meaning
====  ==============  ==================================================================
0     BUSY            Read only. High while a closed snapshot is waiting or being
                      transformed, a bin is in CLEAN, or the detection output holds a
                      word (FIFO or output register). A partly filled open segment
                      does not count.
1     SEG_MISMATCH    A sample carried another segment number than the open segment's.
2     DUPLICATE       A sample was written to a position already written in its
                      segment.
3     ACCESS_ERR      TWIDDLE or PSF was accessed while ENABLE was 1 or BUSY was high.
4     ADDR_ERR        An unmapped address was accessed.
5     CFG_ERR         MAX_ITER was written with 0 or a value above 16.
6     DET_STALL       CLEAN had a detection to emit while the detection output had no
                      room for it.
7     RES_SAT         A CLEAN update was clipped to 24 bits in I or Q.
====  ==============  ==================================================================

Bits 6 and 7 exist on some levels only, as the table below gives. On every
level the bits above its highest flag read as 0.

===========================  =========  =======  =============
Level                        DET_STALL  RES_SAT  Bits read as 0
===========================  =========  =======  =============
``digenite_dop``             no         no       31:6
``digenite_dop_eco``         no         no       31:6
``digenite_dop_m1``          yes        no       31:7
``digenite_dop_eco_m1``      yes        no       31:7
``digenite_dop_lp``          yes        no       31:7
``digenite_dop_fast``        yes        no       31:7
``digenite_dop_compact``     yes        no       31:7
``digenite_dop_compact_m1``  yes        yes      31:8
===========================  =========  =======  =============

``digenite_dop`` and ``digenite_dop_eco`` are the levels of release 1.2. An
access that sets ACCESS_ERR, ADDR_ERR or CFG_ERR sets it before its own
``c_ack`` rises. The engine is idle when BUSY is low. Every sticky flag is
cleared by a main reset, a control reset alone leaves it unchanged, and a set
wins over a clear in the same cycle (section 7).

DET_STALL is set in every ``clk`` cycle in which CLEAN waits at step 3 of its loop
(Digenite-DOP Specification, section 6.1). That is a cycle in which CLEAN has a
detection to emit and the detection output, the four-word FIFO and the output
register, holds five words. A bin that waits can take longer than its budget of
1,168 cycles, and the flag lets software see it. A bin that ends with the output
full does not set the flag, because it has no detection left to emit. The output
never fills while ``d_ready`` is high in every cycle, so the flag then stays 0.

RES_SAT is set when a CLEAN update, the residual X'(h) that a pass writes for
each hypothesis (Digenite-DOP Specification, section 4), had to be saturated
because its I or Q value lay outside -2^23 to 2^23 - 1. The update of hypothesis
h is computed in cycle 5 + h of the pass and written to the destination buffer
in cycle 6 + h (Digenite-DOP Specification, section 6.2). The flag is set in
every write cycle, 6 to 69, whose update was clipped, and it reads as 1 from the
next cycle on. A clip in the last pass of a bin counts, although that residual
is never read. Only these 64 writes of a pass can set the flag, whatever the
datapath computes on held values between passes or while CLEAN waits at step 3.
An update that lands exactly on -2^23 or 2^23 - 1 is not clipped and does not
set the flag. Neither does the saturation of the transform's own spectrum X0.

Software reads STATUS once a frame and then writes 1 to the flags that it found
set. A set RES_SAT means that a CLEAN update was clipped, so the detections that
followed it in the same bin, whose amplitudes come from clipped residuals, are
suspect. The flag does not say which bin clipped.

7. Requests that meet
=====================

The control port carries one access at a time, so two control accesses never
meet. The cases in which a control access meets the engine, or samples meet each
other, are given below with their outcome. Where the order is free, the table
says so and gives what holds in either order.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - TWIDDLE or PSF access while ENABLE is 1 or BUSY is high
     - A write is ignored and a read returns 0. ACCESS_ERR is set and the
       transfer is acknowledged. The engine and the control port therefore never
       meet on a coefficient memory.
   * - TWIDDLE or PSF access while ENABLE is 0 and BUSY is low
     - Carried out. No engine access can start, because no sample is accepted
       while ENABLE is 0.
   * - Write to MAX_ITER or THRESHOLD while a bin is in flight
     - The bin in CLEAN keeps the values it latched. The order against a bin
       entering CLEAN in the same cycle is free, and that bin takes either the
       old or the new values, whole. Every bin that enters CLEAN after the write's
       ``c_ack`` has risen takes the new values.
   * - Clearing ENABLE while a bin is in flight
     - Sample acceptance stops (section 6.2). Everything already accepted
       completes and is delivered.
   * - Register read while the engine runs
     - Carried out at once. STATUS returns the flags of the cycle of the read.
   * - STATUS write of 1 to a flag that is set in the same cycle
     - The set wins and the flag stays 1. DET_STALL is set in every cycle of a
       wait, so a write of 1 while CLEAN still waits for room leaves it 1.
       RES_SAT is set in the write cycle of every clipped update, so a write of
       1 in such a cycle leaves it 1, and any later clipped update of the pass
       sets it again.
   * - STATUS read in the cycle in which a flag is set
     - The order is free. The read returns the flag as 0 or 1, and the flag
       is 1 for every later read. This applies to DET_STALL and RES_SAT as
       well.
   * - Access to an unmapped address (0x840 to 0xBFF, 0xC03 to 0xC07, 0xC10 to
       0xFFF)
     - A write is ignored and a read returns 0. ADDR_ERR is set and the transfer
       is acknowledged.
   * - MAX_ITER written with 0 or above 16
     - Ignored, and CFG_ERR is set.
   * - Sample with another segment number, or a duplicate (bin, chirp)
     - Section 3.3.
   * - ``d_ready`` held low
     - The output register and the FIFO fill, and CLEAN waits before its next
       pass. The transform then waits for a free target buffer, the snapshots
       stay closed and ``s_ready`` falls. BUSY stays high, so coefficient
       accesses set ACCESS_ERR. Register accesses go on. No word is lost, and
       the flow resumes when ``d_ready`` rises. In metal revision 1, DET_STALL
       is set once the output holds five words and CLEAN has a further
       detection to emit.

8. Resets
=========

8.1 Behaviour
-------------

Each reset is active low, asserts asynchronously and is released through a
two-flop reset synchronizer in its own domain. Each domain also takes the other
domain's reset through a two-flop synchronizer of its own, on both edges, and
uses it only as a synchronous clear of its handshake state. The held request and
read words carry no reset, so a reset of one side never changes a word that the
other side is sampling. No port accepts a transfer while the logic behind it is
in reset. What each reset does is given below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every main-domain register, flag, pipeline and the FIFO take their reset
       values. Both snapshots become free and an open segment is discarded. The
       TWIDDLE and PSF contents are kept. A reset during a coefficient write
       leaves the addressed word either as it was or with the written value, and
       no other word changes. ``s_ready`` and ``d_valid`` are low. A control
       transfer in flight is not acknowledged from the 3rd ``c_clk`` edge after
       ``rst_n`` falls until the main domain is out of reset. At the first two,
       ``c_ack`` can still rise for a transfer carried out before the reset,
       which then finishes normally. An assertion close to a ``c_clk`` edge may
       be counted from the following edge. Once the main domain is out of reset,
       the transfer is carried out (a second time if it had already taken
       effect) and acknowledged. A transfer whose ``c_ack`` has already risen
       finishes normally. Other ``c_clk``-domain state is unchanged.
   * - ``c_rst_n`` alone
     - The ``c_clk`` domain is cleared (``c_ack`` = 0, ``c_rdata`` = 0, the
       request dropped), and requests are ignored. Main-domain registers and
       memories are unchanged, except that a transfer whose request had already
       reached the main domain may have taken effect without an acknowledge.
       The master is expected to be in the same reset.
   * - Both
     - Both domains take their reset values. The TWIDDLE and PSF contents are
       kept.

8.2 Length and release
----------------------

Each of ``rst_n`` and ``c_rst_n`` must stay low for at least 4 cycles of ``clk``
and 4 cycles of ``c_clk``, which is 80 ns at the nominal clocks. Four cycles
cover the asynchronous assertion falling between two edges, the other domain's
two-flop synchronizer and the cycle in which its synchronous clear acts. The
same length applies to both resets together.

After ``rst_n`` rises, ``s_ready`` may rise, and the control port may complete a
transfer, from the 3rd ``clk`` edge on.

After ``c_rst_n`` rises, the rising ``c_clk`` edges are counted from the first
one after the release. The first request taken is one with ``c_req`` high at
edge 4, and it is captured into the held words at edge 5. Two edges release the
control reset synchronizer, and two more bring the main domain's reset state
through its synchronizer in the ``c_clk`` domain, which the control reset also
clears. The level of ``c_req`` at edges 1 to 3 is not used, so a request that is
high only there is ignored, and a request raised earlier and held is taken at
edge 4. A release close to a ``c_clk`` edge may be counted from the following
edge. These edges apply when ``rst_n`` has risen no later than ``c_rst_n``.
Otherwise the request is also held until the main domain is out of reset.

A request raised in the first cycle after either reset ends is valid. It is
held until the block can take it, and the master only waits for ``c_ack``.

9. Scan and modes
=================

The block has two modes, which are given below. Other settings of ``scan_en``
and ``scan_mode`` are not supported.

=========  ===========  =============  ================================================================
Mode       ``scan_en``  ``scan_mode``  Clocks and use
=========  ===========  =============  ================================================================
``func``   0            0              ``clk`` at 7.8 ns (7.5 ns in the ECO revision), ``c_clk`` at 20 ns
``shift``  1            1              Both clocks at 40 ns (25 MHz), scan shift
=========  ===========  =============  ================================================================

Full scan uses eight chains. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
``c_clk``, so each chain shifts on one clock. While ``scan_mode`` is 1 the
synchronized resets are bypassed and each domain takes its reset pin directly.
``scan_en`` is also the test enable of every clock gate. ``scan_out`` is driven
through an AND with ``scan_mode``, so it is low in functional use. The chains are
inserted by the flow, so in the RTL ``scan_out`` is tied low and ``scan_in`` is
not read.
