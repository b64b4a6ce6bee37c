.. ----------------------------------------------------------------------------
.. plan.rst  Specification, floorplan and clocking
.. ----------------------------------------------------------------------------

==========================
Digenite-DOP Specification
==========================

1. Design
=========

Digenite-DOP reconstructs Doppler for a staggered-chirp radar on IHP SG13G2.
Staggered chirp intervals unfold velocity ambiguity but make slow time
nonuniform. For each bin (one virtual channel at one range bin) the block takes a
nonuniform DFT of 64 chirps over 64 velocity hypotheses, placed symmetrically
about zero. It then runs CLEAN, which subtracts the strongest hypothesis's
complex amplitude, times the stagger pattern's point-spread function (PSF), from
all 64 hypotheses and searches the spectrum again. Every extracted target leaves
the block as a 64-bit detection word.

One instance serves 16 virtual channels by 256 range bins, which is 4,096 bins a
frame. At the worst case of 16 CLEAN iterations a bin takes 1,168 cycles, so a
frame takes 37.3 ms at 128.2 MHz (7.8 ns) and 35.9 ms at 133.3 MHz (7.5 ns). The
base revision signs off at 7.8 ns and meets the 40 ms frame. The B stepping is
raised to 7.5 ns by a timing ECO on the frozen routed database.

The block is implemented flat as one level, ``digenite_dop``. The base revision
is configured in ``signoff/digenite_dop.toml`` and the ECO revision in
``signoff/digenite_dop_eco.toml``. Metal revision 1 of each (section 15), which
adds STATUS.DET_STALL on spare cells, is configured in
``signoff/digenite_dop_m1.toml`` and ``signoff/digenite_dop_eco_m1.toml``. About 30,000 cells and ten SRAMs route flat in
minutes, and a partition would add abstract and boundary work without helping
the clock or the CLEAN loop.

Everything seen at the ports and registers is specified in the Digenite-DOP
Interface. This document covers the function's arithmetic, the schedule, the
floorplan and the clocking.

2. Units and memories
=====================

Data enters on the west edge, flows east through the snapshot buffers, the
transform lanes and the spectrum buffers, and leaves as detections on the east
edge. The control port on the south edge loads the coefficient memories and the
registers. The units are listed below, one module per file.

=================  ===========================================  ==================================================
Unit               Module                                       Contents
=================  ===========================================  ==================================================
Segment writer     ``dop_segment_writer``                       Input register, write register, tag decode,
                                                                512-sample count, written map, ping-pong ownership
Snapshot buffers   ``dop_snapshot_store``                       Snapshots 0 and 1 with their capture registers
Twiddle store      ``dop_twiddle_store``                        Banks 0 to 3, per-bank capture registers, bank mux
Transform          ``dop_transform``, ``dop_lane``              Sequencer, ``LANES`` lanes and the first peak search
Spectrum buffers   ``dop_spectrum_store``                       Buffers 0 to 2 in rotation, capture registers,
                                                                read mux
CLEAN engine       ``dop_clean``, ``dop_clean_datapath``        PSF memory, complex multiply, subtract, power,
                                                                peak search and iteration control
Detection output   ``dop_detect_out``                           Packing, a four-word FIFO and the output register
Control            ``dop_ctrl_port``, ``dop_ctrl_regs``         Control-clock handshake, register file and memory
                                                                access in the main domain
Wrappers           ``dop_sram_*``, ``dop_clock_gate``,          One wrapper per macro type, clock gate, two-flop
                   ``dop_sync``, ``dop_reset_sync``             synchronizer, reset synchronizer
=================  ===========================================  ==================================================

The ten memories are single-port SRAM macros of the kit, each behind its
wrapper. Their sizes are taken from the kit's LEF views and are given below.

=============================  ===================================  =====  ================  ==========
Memory                         Macro                                Count  Size (um)         Area (um2)
=============================  ===================================  =====  ================  ==========
Snapshot 0, 1                  ``RM_IHPSG13_1P_256x64_c2_bm_bist``  2      784.48 x 118.78   186,361
Twiddle bank 0 to 3            ``RM_IHPSG13_1P_256x48_c2_bm_bist``  4      596.48 x 118.78   283,400
Spectrum buffer 0 to 2, PSF    ``RM_IHPSG13_1P_64x64_c2_bm_bist``   4      784.48 x 64.36    201,957
Total                                                               10                       671,720
=============================  ===================================  =====  ================  ==========

Every macro's instance path contains ``snapshot0``, ``snapshot1``, ``bank0`` to
``bank3``, ``buffer0`` to ``buffer2`` or ``psf``, so that the floorplan finds each
one by query. The SRAMs' delay inputs are tied to 1 and their test inputs to 0.

3. Operation
============

A snapshot holds one segment, which is 8 consecutive bins by 64 chirps. The
segment writer fills one snapshot while the transform reads the other. When the
512th sample of a segment has been written, the snapshot is closed and handed to
the transform, and the writer moves to the other snapshot. The sample stream and
the segment rules are specified in the Digenite-DOP Interface, section 3.

The transform takes the 8 bins of a closed snapshot in order. For each bin it
writes the 64-hypothesis spectrum X0 into its target buffer and finds the first
peak on the way. The three spectrum buffers rotate between three roles: the
transform's target, CLEAN's source and CLEAN's destination. At each bin boundary
the finished target becomes CLEAN's source, and the two buffers that CLEAN
released become the new destination and the next target. Source and destination
swap after every pass. The transform of one bin therefore overlaps the CLEAN of
the previous bin.

CLEAN emits one detection per pass and ends after ``MAX_ITER`` passes or at the
first peak below the threshold of the bin's range zone. Detections leave through
a four-word FIFO and the output register.

4. Number formats
=================

All arithmetic is exact two's complement and bit-exact with the reference model.
Rounding and saturation occur only where the table below says so.

=====================  ===================================================================
Quantity               Format
=====================  ===================================================================
Sample x(n)            I and Q are 16-bit integers (I in ``s_data[31:16]``, Q in
                       ``s_data[15:0]``).
Twiddle w(n, p)        I and Q are 12-bit, with value integer / 2,048 (one sign bit and
                       11 fraction bits).
Lane product           Four real 16 x 12 products of 28 bits each, exact.
Accumulator            36 bits per component, the exact sum over 64 chirps.
Spectrum X(h)          I and Q are 24-bit. X = sat24((acc + 2^9) >>> 10), that is the
                       accumulator divided by 1,024, rounded half up and saturated to
                       [-2^23, 2^23 - 1].
PSF P(d), d = 0..63    I and Q are 16-bit, with value integer / 2^14 (1.0 is 0x4000).
                       P(-d) = conj(P(d)).
Amplitude A            The 24-bit value X(h*) of the current residual at its peak h*.
Product A x P          re = Ai Pi - Aq Pq and im = Ai Pq + Aq Pi, each exact in 41 bits.
CLEAN update           X'(h) = sat24((X(h) x 2^14 - A x P(h - h*) + 2^13) >>> 14) per
                       component, at full width with no intermediate rounding or wrap.
Power                  pow = I^2 + Q^2 of a 24-bit value, exact and unsigned in 48 bits
                       (at most 2^47).
Threshold test         pow[47:16] >= THRESHOLD[zone], a 32-bit unsigned compare, with
                       zone = bin[7:5].
Detection amplitude    A_I >>> 3 and A_Q >>> 3 in 21 bits each (arithmetic shift, which
                       truncates toward minus infinity).
=====================  ===================================================================

Hypothesis h (0 to 63) has the frequency (h - 31.5) times the hypothesis
spacing. Pair p (0 to 31) holds h = 32 + p with the twiddle w(n, p) and
h = 31 - p with conj(w(n, p)). The two sums of a pair are as follows.

* X(32 + p) = sum of x(n) w(n, p), with re = xi wi - xq wq and
  im = xi wq + xq wi.
* X(31 - p) = sum of x(n) conj(w(n, p)), with re = xi wi + xq wq and
  im = xq wi - xi wq.

In CLEAN, d = h - h*. For d >= 0 the PSF word d is used as it is. For d < 0 the
PSF word -d is used with Q negated. Negating a Q of -32,768 gives +32,768, so
the conjugated Q is kept in 17 bits.

Both peak searches, the transform's first search and CLEAN's running search,
select the hypothesis of highest power. On equal power the lowest hypothesis
index wins, so the result depends neither on the order in which hypotheses are
visited nor on ``LANES``. A peak carries h*, A = X(h*) and its power.

5. Transform
============

The lanes share one sample each cycle and each lane takes its own pair. Group g
runs from 0 to ceil(32 / ``LANES``) - 1, and lane l of group g takes pair
p = ``LANES`` x g + l. For each group the sequencer sweeps n from 0 to 63, and the
2 x ``LANES`` sums are then written to the target buffer in any order and fed to
the first peak search. The sums move to output registers at the end of a sweep,
so their writes overlap the next group's sweep. With three lanes the last group
holds pairs 30 and 31 only, and the idle lane makes no writes and no peak
updates.

Twiddle entry e = 64p + n is stored in bank q[1:0], at word {q[3:2], n}, where
q = p >> 1. Half p[0] = 0 is bank word bits 23:0, and half 1 is bits 47:24. With
two lanes one bank word feeds both lanes each cycle. With three lanes the pairs
of a group span two consecutive values of q, which are always in different
banks. Every bank output is captured at the macro, and the bank mux follows in
the next cycle. Spectrum word h holds I in bits 47:24 and Q in bits 23:0, and
bits 63:48 are written as 0. The transform needs a free target buffer to start a
bin.

The transform's cycles per bin are derived below for each lane count. The drain
(snapshot and twiddle reads, bank mux, multiply, accumulate, round and the last
write) is about ten cycles.

=========  ======  ===========================  ============  =============
``LANES``  Groups  Multiply-accumulate cycles   With drain    Against 1,168
=========  ======  ===========================  ============  =============
1          32      2,048                        about 2,058   890 over
2          16      1,024                        about 1,034   134 spare
3          11      704                          about 714     454 spare
=========  ======  ===========================  ============  =============

One lane misses the bin rate by 76%, and a frame would take 65.8 ms. It stays
legal for the parameter but is never built. With two or three lanes the transform
finishes inside CLEAN's worst case, so CLEAN sets the rate.

6. CLEAN engine
===============

6.1 Sequence
------------

The transform hands over the spectrum X0 with its peak (h0, A0, pow0). When the
bin enters CLEAN, CLEAN latches ``MAX_ITER`` and the threshold of the bin's zone,
so a register write takes effect from the next bin that enters CLEAN. With the
iteration k starting at 0, the loop below runs.

1. If k equals ``MAX_ITER``, the bin ends.
2. If pow_k[47:16] is below the threshold, the bin ends without a detection.
3. CLEAN waits until the detection output has room for one word.
4. The detection (bin, h*_k, A_k, k) is emitted, and pass k + 1 runs. It reads
   X_k(h) for h = 0 to 63, writes the CLEAN update X_k+1(h) with (h*_k, A_k) to
   the destination, and tracks the peak of X_k+1, which gives
   (h*_k+1, A_k+1, pow_k+1).
5. k is incremented, and the loop returns to step 1.

A bin therefore gives at most ``MAX_ITER`` detections, with iterations 0 to
``MAX_ITER`` - 1, and runs one pass for each. The residual of the last pass is
not read. Because CLEAN waits for room before it starts a pass, a stalled
``d_ready`` never drops a word and never stops a pass in the middle.

Step 3 is the only place where CLEAN waits. The detection output has room while
its four-word FIFO is not full. A full FIFO means that the output register holds
a word as well, five words in all. Because a pass emits at most one word in 72
cycles, the output fills only when ``d_ready`` stays low for long stretches. A
bin that waits at step 3 can take longer than its 1,168-cycle budget. Metal
revision 1 of both revisions (levels ``digenite_dop_m1`` and
``digenite_dop_eco_m1``) records the wait in STATUS.DET_STALL (Digenite-DOP
Interface, section 6.3). The flag is set in every cycle in which CLEAN is at
step 3 with k below ``MAX_ITER``, pow_k[47:16] at or above the threshold and the
FIFO full. A bin that ends at step 1 or 2 sets no flag, however full the output
is. Release 1.2's levels have no such flag.

6.2 Loop stage plan
-------------------

The loop from the last spectrum read of one pass to the first spectrum and PSF
reads of the next is fixed at 9 cycles. It runs from the spectrum SRAMs through
the 24 x 16 complex multiply, the subtract, the power and the compare, and back to
the PSF address. The stage plan below fits it, and every stage must close at
7.5 ns.

======  ==================================================================
Cycle   Stage
======  ==================================================================
0       Spectrum and PSF reads issued (addresses registered into the SRAMs)
1       Both outputs captured in registers at the macros
2       Spectrum 3:1 read mux registered, and the PSF word conjugated where
        h < h* and registered
3, 4    Complex multiply A x P, kept at full width
5       Subtract, round and saturate to 24 bits, X' registered
6       X' written to the destination, power stage 1
7       Power stage 2 (I^2 + Q^2 exact)
8       Compare and update of the running peak (h*, A, power)
9       The next pass's first spectrum and PSF reads issued, the PSF at
        address h*
======  ==================================================================

The first read of a pass is at cycle 0 and the last at cycle 63. The last
hypothesis reaches the compare at cycle 71, and the next pass's first reads are
issued at cycle 72, which is 9 cycles after the last read. The destination's last
write at cycle 69 comes before the next pass reads that buffer at cycle 72.

6.3 Cycle budget
----------------

A pass takes 72 cycles, so 16 passes take 1,152 cycles. The bin switch (the end
test, the buffer rotation and the first reads of the next bin) must take at most
16 cycles, so that a sustained workload at 16 iterations measures at most 1,168
cycles per bin. The transform of the next bin, at about 1,034 cycles with two
lanes, is finished before that point. The workload run of the testbench measures
the figure, which is also the sign-off goal ``bench_cycles_per_bin``.

7. Size and lane count
======================

The planned size is about 30,000 cells with ``LANES`` = 2. ``LANES`` is a
parameter of the top, from 1 to 3. The lanes, the CLEAN multiplier and the power
unit are most of the logic. The cells are counted on the first synthesized
netlist for two and three lanes, and the area A_c is taken after the scan flops
are swapped in, as the floorplan places it. ``LANES`` is then set to
2 or 3, whichever count comes nearer 30,000. A third lane also shortens bins that
need fewer CLEAN passes. If 3 is chosen, three lanes are simulated against the
model bin by bin before the choice is frozen. A count far from 30,000 at both
lane counts corrects the planned size here, never the function.

The results of the first synthesis are entered in the table below. The
standard-cell area A_c of the chosen row sizes the outline in section 10.1.

.. table:: First synthesis

   ===============  ===============================  ======================================  ===================================
   Netlist          Cells (measured at first         Standard-cell area A_c (um2, measured   Core size (um, derived from A_c)
                    synthesis)                       at first synthesis)
   ===============  ===============================  ======================================  ===================================
   ``LANES`` = 2    43,225                           612,843                                 2,008.3 x 1,255.0
   ``LANES`` = 3    49,718                           691,983                                 about 2,070 x 1,294
   ===============  ===============================  ======================================  ===================================

Both counts lie well above 30,000, so the planned size is corrected here to about
43,000 cells, with the function unchanged. The difference comes from the
register-keeping synthesis policy, the pipeline registers that the 7.5 ns target
needs around every multiplier, and the 512-bit written map of the segment
writer. ``LANES`` is set to 2, whose count is the nearer one. The spectra of
one, two and three lanes were compared bin by bin with a bit-exact model in an
uncommitted smoke run of the front end. The committed testbench runs two lanes
only, so three lanes are not verified to the standard of the signed-off design.

8. Clocks, resets and modes
===========================

The clocks are ``clk`` (main) and ``c_clk`` (control, 50 MHz), which are
asynchronous to each other. Their SDC names equal their port names. The
registers and memories all lie in the ``clk`` domain except the control port's
handshake side. The two modes are given below.

==========  =========================  ===========  ===================================
Mode        ``clk``                    ``c_clk``    Case analysis
==========  =========================  ===========  ===================================
``func``    7.8 ns base, 7.5 ns ECO    20 ns        ``scan_en`` = 0, ``scan_mode`` = 0
``shift``   40 ns                      40 ns        ``scan_en`` = 1, ``scan_mode`` = 1
==========  =========================  ===========  ===================================

The uncertainty is 250 ps for setup and 50 ps for hold, with 5% OCV derates on
cells and nets. Setup is timed at the slow corner (1.08 V, 125 C) and hold at
the slow and fast corners (1.32 V, -40 C). The only crossings are the control
handshake's level signals, its held request and read words, and the reset
synchronizers. They are bounded with
``set_max_delay -ignore_clock_latency`` and released for hold, and each carries
its reason in the SDC.

Each reset (``rst_n``, ``c_rst_n``) asserts asynchronously and is released
through a two-flop reset synchronizer in its own domain. Each domain also takes
the other domain's reset through a synchronizer of its own, and uses it only to
clear its handshake state. In scan mode the synchronized resets are bypassed.
What each reset does, and its minimum length, are specified in the Digenite-DOP
Interface, section 8.

Clock gates are ``sg13g2_slgcp_1`` behind ``dop_clock_gate``, with the test
enable on ``scan_en``. Each lane, the CLEAN datapath, the writer, the threshold
table and the control registers have their own gate.

9. Timing budgets
=================

9.1 Memory outputs
------------------

Every SRAM output is captured by a register with no logic between. At the slow
corner the SRAMs' clock-to-output delay is 5.2 to 5.4 ns. With 5% derate,
250 ps of uncertainty and the register's setup, about 1.3 ns is left for the
wire at 7.5 ns, so the capture registers sit in the channel that faces the
macro's pin edge. Global placement put all 48 capture registers of spectrum
buffer 2 behind the macro, where the wire from the pin runs round the macro's
end (0.125 ns of setup slack left at 7.5 ns). The placement stage therefore
moves every capture register that lies behind its SRAM to 12 um in front of
its pin before legalization. Inputs to the SRAMs have about 5 ns to spare.

9.2 Port budgets
----------------

Every input is registered before any logic and every output is driven from a
register. The one exception is ``d_ready``, which drives the load enable of the
detection output register and the FIFO pop in the same cycle, as valid/ready
needs. ``s_ready`` comes from a register that is raised only while the writer's
snapshots have room for every sample already in flight, so every accepted sample
is written without a wait and no skid buffer is needed. The budgets are given
below, and the control budgets are against ``c_clk``.

=========  ===================  ================  ================  =========================================
Ports      External delay       Inside at 7.8 ns  Inside at 7.5 ns  Source or destination
=========  ===================  ================  ================  =========================================
``s_*``    45% of the period    4.29 ns           4.13 ns           Radar cube memory across the subsystem
``d_*``    40% of the period    4.68 ns           4.50 ns           Adjacent detection-list block
``c_*``    8 ns of 20 ns        12 ns             12 ns             Control master
=========  ===================  ================  ================  =========================================

The SoC balances ``clk`` with the range-FFT block and the other neighbours, so
their registers are clocked at the same time as ours. The port delays are
therefore set against the mean clock arrival at the block's registers
(``at_mean_arrival`` of the sign-off command's SDC procedures), which takes the external
clock as balanced with ours at every corner and in both revisions. This keeps
the block's own insertion delay of up to 3.0 ns out of the port paths, where an
ideal external clock would have given it to every input path as false credit.
What remains inside is the budget above, less the uncertainty and the
difference between each port register's arrival and the mean. The sign-off
checks that difference at every port register against its bound for a block
with macros (3% of the period or 500 ps).

The ``d_ready`` path is the tightest port path. It runs from the pin through a
buffer tree to 64 data enables and the FIFO pointer, in 4.43 ns at 7.8 ns and
4.25 ns at 7.5 ns after uncertainty. Its registers are placed in channels E1 and
E2 next to the detection pins.

9.3 Base layout margin for the ECO
----------------------------------

After RTL freeze the ECO may only resize, buffer or move standard cells, at most
3% of instances, which is about 1,500 instances at the 51,000 of the routed
layout (fill cells aside). The frozen design must
therefore already be within reach of 7.5 ns. The RTL is frozen only when placed
timing at the slow corner, with scan flops, clock gates, OCV and uncertainty in,
meets 7.5 ns with a WNS of zero or better.

The base layout is repaired with a setup margin of 0.30 ns below the 7.8 ns
period, at placement, after the clock tree and after global routing. Every path
is thus repaired to 7.5 ns, and the base revision is still signed off at 7.8 ns.
At 7.5 ns the ECO then has only the loss between the repair's estimate and the
extracted, detailed-routed layout to recover. A repair at 7.8 ns alone would
leave every wide-datapath endpoint between 7.5 and 7.8 ns to the ECO, far more
than 3% of instances. A fixed endpoint changes one to three instances (an
upsized driver, a buffer on a long net), so the routed base layout may leave at
most about 300 endpoints failing at 7.5 ns. Hold is repaired with a margin of
0.1 ns at the fast corner after the clock tree, and of 0.18 ns on the global
routes, because hold into the SRAMs needs it and the sign-off extraction puts
the tree later at the fast corner. A last slew and load repair follows the
last hold pass. The failing
endpoint count at 7.5 ns on the routed base layout and the ECO's changed-instance
count are recorded with the runs.

On the routed base layout no endpoint fails at 7.5 ns (+0.517 ns at the slow
corner by the ECO round's timing on the sign-off parasitics, run r25). The base
keeps 61 ps of hold at the fast corner on those parasitics, less than the
0.1 ns that the ECO round aims for. The sign-off extraction makes the clock tree 0.04 to 0.08 ns later
at the fast corner, and the SRAM inputs need 0.28 to 0.42 ns of hold there.
The ECO round therefore repairs hold to 0.1 ns at every corner on the sign-off
parasitics, with the clock tree held, and repairs setup under a guard band of
0.1 ns, which nothing reaches. Each short endpoint gets one buffer or delay
cell right in front of its own pin, so that no path to another endpoint is
slowed. The round adds 10 cells (6 delay cells and 4 buffers), 0.02% of the
base's instances, and moves none (101 in release 1.1).

Synthesis maps the RTL for 6.5 ns while every later stage uses the real period.
Mapped at 7.5 ns, the peak search's 48-bit compare came out as a ripple chain
that placement wires pushed 0.056 ns over 7.5 ns. At 6.5 ns synthesis builds
fast adders and comparators for 1.9% more cells, and the frozen RTL places
with 1.27 ns to spare at 7.5 ns.

9.4 Transition limit
--------------------

Every data, scan and reset net is held to a maximum transition of 1.0 ns at
the slow corner, in both modes and both revisions. The cells' characterized
tables reach about 2.5 ns at that corner, so every delay and power figure stays
well inside them, and edges keep their noise margin. Clock nets keep the tree's
own target, which is far tighter: sign-off holds the register clock pins to
150 ps at the typical corner. A constraints file that both modes read sets the
limit, and sign-off judges it on the extracted layout with maximum RC at the
slow corner.

The placement and clock tree stages repair slew to the cells' own limits, so
the tree's cells stay as built for release 1.0. The routing stage then repairs
every net to 1.0 ns with a margin of 30%, which covers sign-off's maximum RC
and the detours of detailed routing. Each reroute detours a few nets around
the macros afresh, so the repair runs three times. Two kinds of net were left
over 1.0 ns in release 1.0 because the layout tool's timer takes them for
constants, and both are mended in the routing stage.

* ``scan_mode`` is held by case analysis in both modes, so its net to the eight
  ``scan_out`` gates (2.48 ns at the slow corner) was never repaired. It is
  freed from case analysis for the slew repair.
* Synthesis ties the reset pin of each of the 4,009 flops without a reset to
  one tie cell, and the placement stage's fanout repair buffered that net into
  a tree of 731 buffers and inverters across the die, with reset pins at up to
  1.9 ns. The tree is taken out, and its loads are tied again in groups of at
  most eight within a 40 um square, each group to a tie cell of its own.

9.5 Timing libraries
--------------------

Every stage times the design with the Liberty files that sign-off reads, at each
corner. These are the flow platform's standard-cell library (release 0.1.3) and
the kit's SRAM models. The kit's SRAM files are byte-identical to the copy of
the platform's SRAM files that sign-off reads, which writes ``max_capacitance``
as a number. Synthesis maps with the slow corner of the same files. This holds
for the layout stages, the ECO round, the clock tree check, the hand-off views
and their checks. The kit's own standard-cell Liberty (release 0.1.4) is not
read. It differs by 5 to 49 ps at the short hold endpoints of the ECO round,
where releases 1.0 and 1.1 timed with it.

10. Floorplan
=============

10.1 Outline
------------

The outline is a rectangle whose core is 1.6 times as wide as it is tall, sized
so that standard cells and macros fill 54% of it. With A_c the standard-cell
area of the first synthesis (section 7), the core follows from the relations
below.

* Core area: A_core = ((A_c + A_s) x 1.08 + 671,720 um2) / 0.54.
* Core height: H = sqrt(A_core / 1.6), rounded up to whole rows of 3.78 um.
* Core width: W = 1.6 H, rounded up to whole sites of 0.48 um.

A_s is the growth from the scan swap (each flop at its scan twin's area, and
the eight ``scan_out`` gates). The factor 1.08 allows for the clock tree, port
buffers and repair, which added about 10% to the standard-cell area of the
first routed layout, so that the final layout fills 54%.

The die adds a margin of 9.60 um on the west and east and 7.56 um (two rows) on
the north and south, which holds the pins. At the planning estimate of
A_c = 550,000 um2 the core would be 2.26 mm2, about 1,903 um by 1,189 um.

The outline is frozen at RTL freeze with the values in the table below, from
A_c = 619,091 um2 and A_s = 76,669 um2 of the frozen RTL's synthesis.

.. table:: Frozen outline

   ===========  ====================  =====================
   Item         Size (um)             Area (um2)
   ===========  ====================  =====================
   Core         2,056.8 x 1,285.2     2,643,399
   Die          2,076.0 x 1,300.3     2,699,423
   ===========  ====================  =====================

The final layout of the freeze fills 53.9% of the core (754,241 um2 of
standard cells without fill and 671,717 um2 of macros). From the freeze on, the
floorplan builds this core and die directly. It computes the fill that the
netlist will reach by the relation above, and stops when that lies outside 52
to 56%, because such a netlist needs another outline. After the skid buffer was
removed from the segment writer the netlist projects to 53.4%, and the final
layouts fill 53.7% (base) and 54.0% (ECO).

10.2 Macro columns
------------------

The macros are placed in two columns along the data flow, against the west and
east core edges. Every macro is R0 or MX, so that its Metal4 supply pins run north
to south under horizontal Metal5 straps. Its pin edge (the bottom edge in R0)
faces a logic channel of its own unit, and no pin edge faces the back of another
macro. Both columns are 784.48 um wide, and they are given below from north to
south.

===========  ==========================================  ==========================================
Column       Macros, north to south                      Channels
===========  ==========================================  ==========================================
West         Snapshot 0 (R0, north edge), snapshot 1     W1 writer and snapshot capture, W2 lane 0,
             (MX), twiddle bank 0 (R0), bank 1 (MX),     W3 lane 1
             bank 2 (R0), bank 3 (MX, south edge)
East         Spectrum buffer 0 (R0, north edge),         E1 spectrum capture and detection output,
             buffer 1 (MX), buffer 2 (R0), PSF (MX,      E2 CLEAN datapath and PSF capture
             south edge)
===========  ==========================================  ==========================================

Each channel lies between an R0 macro above and an MX macro below, so both pin
edges face it. The twiddle banks are 188 um narrower than the column and are
placed against the west edge, so the strip beside them joins the corridor.
Between channels two macro backs meet across a gap of 20 um. Every macro has a
placement keep-out of 5 um. The gaps are blocked whole and carry only routing and
the grid, because the 10 um of rows left in them would get no tap cells.

10.3 West column stack
----------------------

The west column holds six macros and three channels, so it is the densest region
and the first place to look at congestion. Its height is derived below.

=========================================================  ===========
Item                                                       Height (um)
=========================================================  ===========
Six macros of 118.78 um                                    712.7
W1 (writer, written map, snapshot capture)                 90
W2 and W3 (one lane each)                                  150 + 150
Two back-to-back gaps                                      20 + 20
Stack                                                      1,143
=========================================================  ===========

The core must be at least 1,150 um tall to hold the stack with the core edges.
By section 10.1 this holds for A_c of 470,920 um2 or more. Height above the stack
widens W1, W2 and W3 in proportion to these minimums. A lower core stops the
floorplan script, and the floorplan is then changed before placement. The
written map of 512 flags is the largest part of the writer, and it may extend
into the corridor beside W1.

10.4 East column and corridor
-----------------------------

The east column holds 257.4 um of macros and one 20 um gap. Channels E1 and E2
share the rest of the height equally, about 456 um each at the estimated core.
The CLEAN datapath sits in E2 beside buffer 2 and the PSF. The 3:1 read mux is
registered in stage 2, so a capture register in E1 has a full cycle to reach it.

The corridor between the columns is the rest of the width, W - 1,569 um, which is
about 334 um at the estimated core. It takes the control block at its south end,
the spectrum write path, the third lane if ``LANES`` = 3, and logic that the
channels cannot hold. A corridor of 300 um or more needs A_c of at least
507,200 um2. A narrower corridor is accepted while its placement density stays
below that of the west channels.

10.5 Pins
---------

Signals use Metal1 to Metal5. Pins on the west and east edges use Metal3, and
pins on the south edge use Metal2. The pin sides are given below.

=====================  =======  ===============================================================
Ports                  Edge     Position
=====================  =======  ===============================================================
``clk``, ``rst_n``     West     Height of channel W3, about 125 um above the southwest corner
``s_*``                West     Facing W1
``d_*``                East     Facing E1 and E2
``c_*``, ``scan_*``    South    Under the corridor and the control block
=====================  =======  ===============================================================

The floorplan is redrawn to scale at the first synthesis and compared with an
alternative at placement. A check in CI holds the placed design and the flow's
settings to this section (utilization, keep-outs, pin sides, macro orientation,
core height against the stack, scan chains and routing layers).

11. Clock tree
==============

``clk`` enters on the west edge at the height of channel W3, about 125 um above
the southwest corner, with the first buffer at the pin. Twiddle bank 3 covers the
corner itself, and a trunk from the corner would cross 596 um of Metal5 before its
first buffer. The tree must reach every register and all ten macro clock pins
within 3.0 ns of insertion delay and 0.6 ns of skew at the slow corner, in both
revisions.

The tree is designed, not stock. A trunk runs east along W3 to the corridor and
north to the middle of the core on Metal4 and Metal5, with a non-default rule of
twice the width and spacing. A balanced tree then feeds each channel and the
corridor. The unit clock gates sit at the root of their channel's branch. The
macro clock pins hang on the same tree as the registers, and each macro shares a
branch with its capture registers, so that the 1.3 ns wire budget of section 9.1
is not spent on skew. Leaf clusters hold at most eight sinks, because the
library's fanout limit of 8 binds the tree too. The insertion delay is shared
out as given below.

===========================================  ==========================
Part of the tree                             Budget at the slow corner
===========================================  ==========================
Pin buffer and trunk to the core middle      1.0 ns
Branches into the channels and the corridor  1.0 ns
Clock gate and leaf level                    0.7 ns
Reserve                                      0.3 ns
Insertion delay                              3.0 ns
===========================================  ==========================

The clock nets keep the routes of the first global route. The global router
routes again only the nets whose pins an edit touches, so every cell on a clock
net, sinks included, is held in place from that route until detailed routing
ends. The routing stage's repairs then place their new cells around the tree,
and no clock net is routed again on the crowded die. In release 1.1 the repairs'
legalization moved clock buffers aside, and one upper net of the tree came out
462 um longer.

``c_clk`` enters on the south edge under the control block and drives only the
control port's handshake side and its synchronizers. The tree is frozen with the
base revision, so the ECO inherits it unchanged. A script of the project reads
the insertion delay and skew of ``clk`` on each routed layout and fails where
either is over its cap.

12. Power grid and IR drop
==========================

The supply nets are ``VDD`` and ``VSS`` at 1.2 V nominal. The SRAMs' ``VDD!`` and
``VDDARRAY!`` pins join ``VDD``, and ``VSS!`` joins ``VSS``. The grid layers are
given below as built.

==========  ===========  ==============================================================
Layer       Direction    Use
==========  ===========  ==============================================================
Metal1      East-west    Cell rails (followpins), 0.44 um
Metal5      East-west    Straps of 2 um at 37.8 um pitch over the cell rows, each
                         centred between two rails, and at 15 um pitch over every
                         macro, crossing its Metal4 supply pins
TopMetal1   North-south  Straps of 4 um at 75 um pitch
TopMetal2   East-west    Straps of 4 um at 75 um pitch, which are the supply pins
==========  ===========  ==============================================================

The static IR drop is at most 3% per rail, which is 36 mV at 1.2 V. The drop is
fed at the block's TopMetal2 supply pins, which lie across the whole block, so
every cell is within half a strap pitch of a feed point on the top layer. The
drop is analysed with the workload run's activity. The limit is shared out
between the levels of the block as given below.

=================================  ==================
Level                              Share of the drop
=================================  ==================
TopMetal2 and TopMetal1 straps     8 mV
Metal5 straps and their vias       12 mV
Metal1 rails and via stacks        16 mV
Total per rail                     36 mV
=================================  ==================

The strap pitches are tightened at the first power run where a level's drop is
over its share. The SoC's own grid drop to the block's pins adds to this, so it is
budgeted by the SoC.

The drop is solved with each instance's power on the workload at the typical
corner, fed at the 51 TopMetal2 pin shapes of each net. The base revision's
drops in the last two releases are given below.

==========================  =====================  =====================
Figure                      Release 1.1 (run r23)  Release 1.2 (run r25)
==========================  =====================  =====================
Power on the workload       30.82 mW               32.66 mW
Worst drop, ``VDD``         0.998 mV (0.083%)      0.635 mV (0.053%)
Worst drop, ``VSS``         0.527 mV (0.044%)      0.562 mV (0.047%)
Average drop, ``VDD``       0.125 mV               0.131 mV
Average drop, ``VSS``       0.121 mV               0.128 mV
==========================  =====================  =====================

The grid, the feed points, the layer resistances and the corner and Liberty of
the power figures are the same in both releases. The average drops and the
``VSS`` worst drop rose by 5 to 7%, as the power did. The worst drop is one
point of one rail, so it follows the placement. In release 1.1 the worst point
was the west end of the Metal1 rail at y = 1,062.18 um, where sample input
buffers sit between the core edge and the rail's first via stack, 56 um east.
The solver takes the current of that rail end through the power pin of a
16.8 um scan flop placed on the rail instead of along the rail, and with that
flop left out of the solver's model the point reads 0.561 mV. Release 1.2
places other cells there, the same point reads 0.579 mV, and the worst point is
the clock trunk buffer ``clkbuf_5_0_0_clk_trunk_5_out`` (run r27). Both worst
drops are below 1 mV, against the limit of 36 mV.

13. Scan
========

Full scan uses eight chains. Chains 0 to 6 hold the ``clk`` registers and chain 7
the ``c_clk`` registers, so no chain crosses a clock and no lockup latch is
needed. Scan flops are swapped in after the floorplan, and the chains are
stitched by location after the first global placement, each ``clk`` chain taking
one region so that its wiring stays local. Chains 0 to 6 are balanced to within
one flop. No chain ends on a synchronizer's first stage. ``scan_out`` is driven
through an AND with ``scan_mode``, so it is low in functional mode. ``scan_en``
gets a buffer tree of its own and drives the clock gates' test enable. The shift
time is the longest chain times 40 ns. The chain lengths are taken from the
stitched netlist and entered below.

.. table:: Scan chains

   ============  ==========  ======================================
   Chain         Clock       Flops (measured after stitching)
   ============  ==========  ======================================
   0 to 6        ``clk``     720 or 721 each, 5,042 in all
   7             ``c_clk``   133
   ============  ==========  ======================================

The spare flops of section 14 are scan flops but stay out of the chains while
they are idle.

Metal revision 1 takes one spare flop (``spare_18_sdfrbpq_1_0``) into use as the
register of STATUS.DET_STALL. Its ``SCE`` is connected to ``scan_en``, and it is
linked into chain 0 between ``u_ctrl_regs.flags[4]`` and
``u_ctrl_regs.g_zone[6].value[4]``, which lengthens the chain by 7.6 um of
wire. Chain 0 was one of the shorter chains, so chains 0 to 6 stay within one
flop. The patch writes the level's own chain list, and the floorplan check and
the scan shift simulation of each metal-revision level read that list. A spare
flop whose ``Q`` drives a net is checked as every other scan flop: ``scan_en`` on
``SCE``, exactly one chain, and a clock from ``clk``. The chain lengths of both
metal-revision levels (``digenite_dop_m1`` and ``digenite_dop_eco_m1``) are given
below.

.. table:: Scan chains of metal revision 1

   ============  ==========  ======================================
   Chain         Clock       Flops (measured on the patched layout)
   ============  ==========  ======================================
   0             ``clk``     721, the spare flop included
   1 to 6        ``clk``     720 or 721 each, 4,322 in all
   7             ``c_clk``   133
   ============  ==========  ======================================

14. Spare cells
===============

Both revisions carry spare cells, so that a functional change after the base
layers are committed can be made in the metal layers alone. The cells stand in
groups. Every group holds the same kinds from the kit's library, listed below.

.. table:: One spare group

   ======================  =====  ============  ==============================================
   Cell                    Count  Area (um2)    Use
   ======================  =====  ============  ==============================================
   ``sg13g2_sdfrbpq_1``    2      127.0         Scan flip-flop with reset
   ``sg13g2_nand2_1``      2      14.5          Two-input NAND
   ``sg13g2_nor2_1``       2      14.5          Two-input NOR
   ``sg13g2_a21oi_1``      1      9.1           AND-OR-invert
   ``sg13g2_o21ai_1``      1      9.1           OR-AND-invert
   ``sg13g2_xor2_1``       1      14.5          Exclusive OR
   ``sg13g2_xnor2_1``      1      14.5          Exclusive NOR
   ``sg13g2_mux2_1``       1      18.1          2:1 multiplexer, also a hold mux for a flop
   ``sg13g2_inv_1``        2      10.9          Inverter
   ``sg13g2_inv_4``        1      10.9          Inverter, drive 4
   ``sg13g2_buf_1``        1      7.3           Buffer
   ``sg13g2_buf_4``        1      14.5          Buffer, drive 4
   ``sg13g2_tielo``        4      29.0          Ties of the low inputs
   ``sg13g2_tiehi``        1      7.3           Tie of the flops' ``RESET_B``
   Group                   21     301.2
   ======================  =====  ============  ==============================================

The groups follow the standard cells' density. After the first global
placement the placed cells are counted in bins of 20 um, and one group per
1,000 cells is sited by weighted k-means over the bins. Every standard cell of
the logic must have a whole group within 200 um of its centre, measured to the
centre of each cell of the group. The sites are therefore planned within 165 um
of every bin, which leaves 35 um for the group's own extent and for
legalization. Where a bin is out of that reach, a group is added at the
heaviest such bin until none is. The sites keep clear of the macros with their
5 um halo, of the blockages between macro backs and of the clock trunk (by
20 um plus half a group), and each group is set in three rows around its site
before legalization. On the full-size netlist this gives the groups below.

.. table:: Spare groups on the full-size layout

   ==================================  ================
   Item                                Value
   ==================================  ================
   Groups by density                   47
   Groups added for reach              25
   Groups in all                       72
   Spare cells, ties included          1,512
   Spare area                          21,686 um2, 0.82% of the core
   Farthest cell from a whole group    165.2 um
   ==================================  ================

Four points of the spare cells are set as follows.

* Clock. Each spare flop's ``CLK`` joins ``clk`` before the tree is built, so
  the tree builder hangs it on a leaf net of the ungated tree and balances it
  with the other sinks. A change that takes a flop into use adds no clock sink,
  and the tree stays as built. Where the change needs a register with an
  enable, the group's mux holds the flop's own output on its ``D``.
* Scan. The spare flops are scan flops with ``SCE`` and ``SCD`` tied low, and
  they stay out of the chains. A stitched spare's ``Q`` would drive the chain,
  so its output would not be open, and the chain lengths would change with the
  spare plan. A change that takes a flop into use connects ``SCE`` to
  ``scan_en`` and links ``SCD`` and ``Q`` into the nearest chain, in metal, so
  that the flop is covered by scan again.
* Ties. ``RESET_B`` is tied high, so a spare flop is out of reset. Every other
  input is tied low, and every output is left open. Each group has its own
  ties, with at most eight inputs on each, within the library's fanout limit.
  A change cuts an input from its tie net and wires it to its new source.
* Flow. The gates and ties are held (dont_touch) from placement on, and the
  flops from the moment the tree has taken their clock pins, because the tree
  builder cannot connect a held flop. After the first legalization every spare
  is firmly placed, so no later legalization moves one. Repairs pass them by,
  the routing stage's regrouping of tie cells leaves their ties alone, and fill
  goes only into empty sites. The ECO round adds its cells in front of its own
  endpoints and locks every other cell, so it never uses, moves or resizes a
  spare.

A script of the project reads each final layout. It lists the spare cells by
group and kind with their places, and it checks the mix of each group, that
every input is on a tie cell (the flops' ``CLK`` on a driven clock net), that
no output drives a net, that every standard cell of the logic has a whole
group within 200 um, and, for the ECO revision, that the spares are the base's
cells in the base's places. Fill, decap and antenna cells are not counted as
logic. The check is shown failing on a copy of the layout with one spare input
left open, and on one with every group near the farthest cell removed. On the
routed base layout the nearest group alone is not enough, because a second
group lies within 197 um of that cell.

On a metal revision the spare cells stay in release 1.2's places, and the patch
wires some of them into use. The check then reads the patch plan, which lists
each spare in use with its group, kind and role. A listed spare must be in the
layout with that group and kind. Every input of it must be on a driven net, and
one of its outputs must drive a load. Every other spare is held to the rules
above, and a spare wired in the layout but not listed by the plan fails the
check. A tie may be left without loads in a group in use, where the patch took
every input off it. The check is shown failing on copies of the layout with one
idle spare input left open, and with an idle gate of a group in use wired onto a
net of the patch.

A group counts as whole while none of its cells is in use. A group in part in
use still serves the kinds that it has left. The 200 um reach is a rule of the
base layers' spare plan, and it is judged on release 1.2's levels. On a metal
revision the reach that the whole groups still have is reported as a figure and
is not a failure, because the spare plan can no longer change. For each kind the
check also reports the farthest logic cell from a group with a cell of that kind
left, measured to the group's centre plus its radius. A spare flop in use adds
no clock sink, and the clock tree check times it as every other sink of
``clk``.

Metal revision 1 takes the spare cells below into use. The two metal-revision
levels use the same cells.

.. table:: Spare cells in use in metal revision 1

   ======================  =====  ======================  ==================================================
   Cell                    Count  Groups                  Role
   ======================  =====  ======================  ==================================================
   ``sg13g2_sdfrbpq_1``    1      18                      Register of STATUS.DET_STALL
   ``sg13g2_o21ai_1``      3      18, 19, 28              Gates of the register's and the read data's cones
   ``sg13g2_nand2_1``      2      18, 19                  Gates of the register's and the read data's cones
   ``sg13g2_inv_1``        3      18 (2), 19              Gates of the register's and the read data's cones
   ``sg13g2_buf_4``        6      5, 11, 18, 30, 31, 32   Taps of existing nets for the cones
   In all                  15     8 groups
   ======================  =====  ======================  ==================================================

The reach of the spare cells on metal revision 1 is compared with release 1.2's
in the table below. The figures are the same on both levels.

.. table:: Reach of the spare groups

   ============================================  ============  ==================
   Item                                          Release 1.2   Metal revision 1
   ============================================  ============  ==================
   Whole groups                                  72            64
   Farthest logic cell from a whole group        165.2 um      293.8 um
   Logic cells beyond 200 um of a whole group    0             2,527
   Farthest cell by kind, ``sg13g2_o21ai_1``     165.2 um      255.1 um
   Farthest cell by kind, ``sg13g2_buf_4``       165.2 um      249.8 um
   Farthest cell by kind, ``sg13g2_inv_1``       165.2 um      215.2 um
   Farthest cell by kind, every other kind       165.2 um      165.2 um
   ============================================  ============  ==================


The spare flops draw power on the workload, because their clock pins toggle
with ``clk``. Their outputs are open and never switch, so their own power is
almost all the internal power of the clock pin. They also load the leaf nets of
the tree. No part of the tree drives them alone, so their share of each leaf
net's switching power is estimated by the capacitance of their ``CLK`` pins over
the net's total capacitance, pins and wire. ``scripts/spare_power.tcl`` takes
these figures from the final layout, the sign-off parasitics and the
workload's activity that sign-off's power check reads, whose corner is the
typical one. The figures of release 1.2 are given below (run r27).

.. table:: Spare flop power on the workload, release 1.2

   ======================================  ===========  ===========  ===========  ===========
   Figure                                  Base, typ    ECO, typ     Base, slow   ECO, slow
   ======================================  ===========  ===========  ===========  ===========
   Instance power of the 144 spare flops   794.8 uW     826.6 uW     634.6 uW     660.0 uW
   Of it, switching of their outputs       0.0 uW       0.0 uW       0.0 uW       0.0 uW
   Of it, leakage                          0.1 uW       0.1 uW       0.4 uW       0.4 uW
   Switching of their 74 leaf nets         534.9 uW     556.3 uW     447.3 uW     465.2 uW
   Spare share of those nets (estimate)    79.2 uW      82.4 uW      60.1 uW      62.6 uW
   Spare flops in all (estimate)           874.0 uW     908.9 uW     694.8 uW     722.5 uW
   ======================================  ===========  ===========  ===========  ===========

The other 1,368 spare cells draw 0.15 uW of leakage at the typical corner. From
release 1.1 to release 1.2 the base revision's power rose by 1.84 mW (30.82 to
32.66 mW) and the ECO revision's by 1.90 mW, so the spare flops with their
share make up 47% and 48% of the rise. In the base revision sign-off's
sequential power rose by 0.81 mW, nearly all of it the spare flops, and its
clock power by 0.93 mW, of
which the spare share above is 0.08 mW. The tree was rebuilt around the 144
added sinks with 975 clock cells instead of 856, and how much of that growth
the spare sinks caused is not separated.

15. Metal revision 1
====================

15.1 Levels
-----------

Release 1.2's two layouts are committed in their base layers. Metal revision 1
adds STATUS.DET_STALL (section 6.1 and the Digenite-DOP Interface, section 6.3)
to both of them in the metal layers alone, on spare cells. The four levels of
release 1.3 are given below.

.. table:: Levels of release 1.3

   =======================  ==========================================  =======  ===========================
   Level                    Layout                                      Clock    Configuration
   =======================  ==========================================  =======  ===========================
   ``digenite_dop``         Base revision, release 1.2                  7.8 ns   ``digenite_dop.toml``
   ``digenite_dop_eco``     B stepping (ECO revision), release 1.2      7.5 ns   ``digenite_dop_eco.toml``
   ``digenite_dop_m1``      Metal revision 1 of the base revision       7.8 ns   ``digenite_dop_m1.toml``
   ``digenite_dop_eco_m1``  Metal revision 1 of the B stepping          7.5 ns   ``digenite_dop_eco_m1.toml``
   =======================  ==========================================  =======  ===========================

The frozen RTL, bench and model stay as they are, so that make rebuilds release
1.2's layouts. The change to all three is the patch ``eco/det_stall.patch``,
which make applies to a copy (``make m1-sources``). The copy is synthesized
with the base's script and settings (``make m1-synth``), and
``design_m1.json`` names it for the sign-off command. Each metal revision's
configuration starts its frozen check from release 1.2's final layout of the
same revision, as make rebuilds it in the same build folder, and keeps the base
layers, the clock tree, the pins, their order, the outline and the ports, with
no exception.

15.2 Patch stage
----------------

One scripted stage (``eco/metal_patch.py`` and ``eco/metal_patch.tcl``)
patches each revision. No connection is written by hand. It works on the
synthesized netlists of the frozen and the patched RTL and on the frozen
layout, as follows.

1. The two netlists are compared register by register, with a free stand-in
   flop for each register that only the patched netlist has. Every register
   pin whose function differs is a point of the patch.
2. Each point's function is taken back to nets that the layout already has.
   Gate and net names differ between two syntheses, so nets are matched by
   function. All nets are simulated on 2,048 shared patterns, three quarters
   of them near the comparison's own witnesses so that rare decodes toggle.
   A changed register first keeps its old input net and looks for the
   fewest nets to add. A new register takes the smallest set of layout nets
   that equal nets of its patched cone, or else the cone cut at its first
   such nets.
3. The function over those nets is mapped onto the spare kinds. A mapping
   that needs more of a kind than a group holds is mapped again without that
   kind.
4. Each point is proved equal to the patched netlist's cone by the
   equivalence checker, with the cone's registers and ports as free inputs.
   A counterexample settles a row that no pattern reached, and the point is
   mapped and proved again.
5. The cells go onto free spares. The new flop takes the spare flop nearest
   its sources and loads, and each point's gates the nearest group that holds
   its kinds. An existing net that lies more than 150 um from its patch cell
   is tapped through a spare buffer next to its driver, so that the branch
   does not load the net's own wire.
6. The spares' inputs are cut from their ties and wired, and only the nets
   whose pins changed are routed again, by incremental global and detailed
   routing on Metal2 to Metal5. The stage fails if any cell of the base
   layers, fill and antenna diodes included, differs afterwards.

The new flop takes ``RESET_B`` from the net that the other flags' reset
pins take, the main domain's synchronized reset behind its scan bypass, and
``SCE`` from the nearest buffer of ``scan_en`` with room for a load. It is
stitched into the ``clk`` chain of 720 flops whose link it lengthens least,
so chains 0 to 6 still differ by one flop at most, and the stage writes the
metal revision's chain list. The patch found for both revisions is given
below.

.. table:: Patch of metal revision 1, both revisions

   ========================================  ===================================================
   Point                                     Patch
   ========================================  ===================================================
   ``u_ctrl_regs.flags[6]`` (new), ``D``     5 gates on 5 existing nets and the flop's own output
   ``u_ctrl_regs.flags[6]``, ``RESET_B``     wire to the flags' synchronized reset net
   ``u_ctrl_regs.read_value[6]``, ``D``      3 gates on its old ``D`` net, 2 existing nets and
                                             the new flop
   Spares in use                             1 flop, 8 gates, 6 buffers for far taps
   Scan                                      chain 0, 720 to 721 flops
   ========================================  ===================================================

The existing nets are the STATUS write decode, the inverted write data bit 6,
the CLEAN state decode, the decision that a bin goes on, and the FIFO count
decode on the flag's side, and the STATUS read decode and the access decode
on the read side. Both revisions give the same patch on the same spares,
because the ECO round left these cells and nets as they were.
