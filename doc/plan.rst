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
``signoff/digenite_dop_m1.toml`` and ``signoff/digenite_dop_eco_m1.toml``.
The low-power revision of release 1.4 (section 16), a new layout of the B
stepping with metal revision 1's function, is configured in
``signoff/digenite_dop_lp.toml``. About 30,000 cells and ten SRAMs route flat in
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

The transform's cycles per bin are given below for each lane count. When the
transform sets the rate (``MAX_ITER`` = 1), the design takes the cycles between
bins in the table, every bin alike. The figure for one lane, which is never
built, is an estimate with a drain (snapshot and twiddle reads, bank mux,
multiply, accumulate, round and the last write) of about ten cycles.

=========  ======  ===========================  ==============  =============
``LANES``  Groups  Multiply-accumulate cycles   Between bins    Against 1,168
=========  ======  ===========================  ==============  =============
1          32      2,048                        about 2,058     890 over
2          16      1,024                        1,045           123 spare
3          11      704                          727             441 spare
=========  ======  ===========================  ==============  =============

One lane misses the bin rate by 76%, and a frame would take 65.8 ms. It stays
legal for the parameter but is never built. With two or three lanes the transform
finishes inside CLEAN's worst case, so CLEAN sets the rate.

6. CLEAN engine
===============

6.1 Sequence
------------

The transform hands over the spectrum X0 with its peak (h0, A0, pow0). A bin
enters CLEAN when CLEAN has ended the previous bin and the bin's transform has
finished. CLEAN then latches ``MAX_ITER`` and the threshold of the bin's zone,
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
cycles per bin. The transform of the next bin, whose cycles section 5 gives,
is finished before that point. The workload run of the testbench measures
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

The twiddle banks and the PSF keep their words through a main reset, so no
register with an asynchronous clear may reach a pin that decides their writes
(enable, write, read, address, bit mask and data). Otherwise a reset asserted
in the setup window of a coefficient write would change those pins at an
arbitrary time against the macro's clock edge, and the macro could corrupt a
word. The registers in that fan-in, and the PSF request beside the twiddle
request, are therefore cleared synchronously by the main reset, which the
minimum reset length of 4 ``clk`` cycles allows. They are listed below. Every other main-domain register keeps its asynchronous clear.

==========================  ===========================================  =================
Unit                        Registers                                    Macros
==========================  ===========================================  =================
``u_ctrl_regs``             ``tw_req``, ``psf_req``                      Twiddle banks
``u_transform``             ``seq_valid``, ``seq_chirp``, ``seq_base``   Twiddle banks
``u_clean``                 ``access``, ``state``, ``cycle``,            PSF
                            ``iteration``, ``max_iter``, ``peak_above``
``u_detect``                ``count``                                    PSF
==========================  ===========================================  =================

The project's coefficient reset check (``make check-coef-reset``) holds every
level's synthesized and final netlists to this rule.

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
3% of instances, which is about 1,550 instances at the 51,758 of the routed
base layout of run r40 (fill cells aside). The frozen design must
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

On the routed base layout no endpoint fails at 7.5 ns, and the ECO revision
signs off with +0.624 ns of setup at the slow corner (run r40). The base keeps
73 ps of hold at the fast corner on the sign-off parasitics, less than the
0.1 ns that the ECO round aims for. The sign-off extraction makes the clock tree
0.04 to 0.08 ns later at the fast corner, and the SRAM inputs need 0.28 to 0.42
ns of hold there. The ECO round therefore repairs hold to 0.1 ns at every
corner on the sign-off parasitics, with the clock tree held, and repairs setup
under a guard band of 0.1 ns, which nothing reaches. Each short endpoint gets
one buffer or delay cell right in front of its own pin, so that no path to
another endpoint is slowed. In run r40 the round adds 8 cells (6 buffers and
2 delay cells), 0.015% of the base's instances, and moves none.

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

The placement stage's repair also gives every tied SRAM input (the BIST ports
and ``A_DLY``) a tie cell of its own, about 1,600 cells of 7.3 um2 each on
the base layout, 0.44% of the core, which the frozen outline has no room
for. The routing stage therefore packs every tie net outside the spare
groups in the same way, grouping the loads by the square that holds each pin,
and holds the new tie cells and nets (dont_touch), since a later repair would
split them again. On the base layout 1,115 tie cells outside the spare groups
remain (run r40). The spare groups' ties stay as they are.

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

The final layout of the freeze fills 53.9% of the core (754,241 um2 of standard
cells without fill and 671,717 um2 of macros). From the freeze on, the
floorplan builds this core and die directly. It computes the fill that the
netlist will reach by the relation above, and stops when that lies outside 52
to 56%, because such a netlist needs another outline. The netlist of the
current RTL projects to 53.4%. The final layouts of run r40 fill 54.8% of the
core, both the base (775,799 um2 of standard cells) and the ECO revision
(775,872 um2), within the 52 to 55% that the floorplan check accepts on a
final layout.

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
corner, fed at the 51 TopMetal2 pin shapes of each net. On the layouts of
run r40 the base revision draws 32.90 mW on the workload, and the worst drop
on the worse rail is 0.537 mV (0.045%). The ECO revision draws 33.79 mW, and
its worse rail drops 0.557 mV (0.046%). The base revision's drops in releases
1.1 and 1.2 are given below.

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
the power figures are the same in both releases and in run r40. From release
1.1 to release 1.2 the average drops and the ``VSS`` worst drop rose by 5 to
7%, as the power did. The worst drop is one point of one rail, so it follows the
placement. In release 1.1 the worst point was the west end of the Metal1 rail
at y = 1,062.18 um, where sample input buffers sit between the core edge and
the rail's first via stack, 56 um east. The solver takes the current of that
rail end through the power pin of a 16.8 um scan flop placed on the rail
instead of along the rail, and with that flop left out of the solver's model
the point reads 0.561 mV. Release 1.2 places other cells there, the same point
reads 0.579 mV, and the worst point is the clock trunk buffer
``clkbuf_5_0_0_clk_trunk_5_out`` (run r27). Every worst drop is below 1 mV,
against the limit of 36 mV.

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

Metal revision 1 takes one spare flop (``spare_18_sdfrbpq_1_0``) into use as
the register of STATUS.DET_STALL (run r40). Its ``SCE`` is connected to
``scan_en``, and it is linked into the ``clk`` chain of 720 flops whose link it
lengthens least (section 15.2), so chains 0 to 6 stay within one flop. The
patch writes the level's own chain list, and the floorplan check and the scan
shift simulation of each metal-revision level read that list. A spare flop whose ``Q`` drives a net is checked as every other scan
flop: ``scan_en`` on ``SCE``, exactly one chain, and a clock from ``clk``. The
chain lengths of both metal-revision levels (``digenite_dop_m1`` and
``digenite_dop_eco_m1``) follow from the base's chains and are given below.

.. table:: Scan chains of metal revision 1

   ============  ==========  ======================================
   Chain         Clock       Flops
   ============  ==========  ======================================
   0 to 6        ``clk``     720 or 721 each, 5,043 in all, the
                             spare flop included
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
legalization. The later stages add cells wherever the rows have room (the
routing stage's slew and hold buffers among them), so the bins of row sites
that hold no placed cell must be within that reach too. Where a bin is out of
it, a group is added at the heaviest such bin, and among the empty bins at the
one farthest from the groups, until none is. The sites keep clear of the
macros with their 5 um halo, of the blockages between macro backs and of the
clock trunk (by 20 um plus half a group), and each group is set in three rows
around its site before legalization. On the base revision's final layout this
gives the groups below (run r40).

.. table:: Spare groups on the full-size layout

   ==================================  ================
   Item                                Value
   ==================================  ================
   Groups by density                   47
   Groups added for the cells' reach   28
   Groups added for empty rows         6
   Groups in all                       81
   Spare cells, ties included          1,701
   Spare area                          24,397 um2, 0.92% of the core
   Farthest cell from a whole group    157.1 um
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
left open, and on one with every group near the farthest cell removed.
Removing the nearest group alone is not enough where a second group also lies
within 200 um of that cell.

On a metal revision the spare cells stay in the places of the layout that it
patches, and the patch wires some of them into use. The check then reads the
patch plan, which lists each spare in use with its group, kind and role. A
listed spare must be in the layout with that group and kind. Every input of it
must be on a driven net, and one of its outputs must drive a load. Every other
spare is held to the rules above, and a spare wired in the layout but not
listed by the plan fails the check. A tie may be left without loads in a group
in use, where the patch took every input off it. The check is shown failing on
copies of the layout with one idle spare input left open, and with an idle gate
of a group in use wired onto a net of the patch.

A group counts as whole while none of its cells is in use. A group in part in
use still serves the kinds that it has left. The 200 um reach is a rule of the
base layers' spare plan, and it is judged on every level that is not a metal
revision. On a metal revision the reach that the whole groups still have is
reported as a figure and is not a failure, because the spare plan can no longer
change. For each kind the check also reports the farthest logic cell from a
group with a cell of that kind left, measured to the group's centre plus its
radius. A spare flop in use adds no clock sink, and the clock tree check times
it as every other sink of ``clk``.

Metal revision 1 takes the spare cells below into use, in groups 6, 17, 18,
19, 33, 34 and 35 (run r40). The two metal-revision levels use the same cells.

.. table:: Spare cells in use in metal revision 1

   ========================  =====  ==================================================
   Cell                      Count  Role
   ========================  =====  ==================================================
   ``spare_18_sdfrbpq_1_0``  1      Register of STATUS.DET_STALL
   Spare gates               9      Gates of the register's and the read data's cones
   Spare buffers             6      Taps of existing nets for the cones
   In all                    16     7 groups
   ========================  =====  ==================================================

The reach of the spare cells on metal revision 1 is compared with that of the
base revision's final layout in the table below (run r40). The figures are the
same on both metal-revision levels.

.. table:: Reach of the spare groups

   ============================================  ============  ==================
   Item                                          Base layout   Metal revision 1
   ============================================  ============  ==================
   Whole groups                                  81            74
   Farthest logic cell from a whole group        157.1 um      292.2 um
   Logic cells beyond 200 um of a whole group    0             2,914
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

The frozen RTL, bench and model stay as they are, so that make rebuilds the two
layouts that the metal revision starts from. The change to all three is the
patch ``eco/det_stall.patch``, which make applies to a copy
(``make m1-sources``). The copy is synthesized with the base's script and settings
(``make m1-synth``), and ``design_m1.json`` names it for the sign-off command.
Each metal revision's configuration starts its frozen check from the final
layout of the same revision, as make rebuilds it in the same build folder, and
keeps the base layers, the clock tree, the pins, their order, the outline and
the ports, with no exception.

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

The new flop takes ``RESET_B`` from a buffered copy of the signal that the
other flags' reset pins take, the main domain's synchronized reset behind its
scan bypass, and ``SCE`` from the nearest buffer of ``scan_en`` with room for a
load. It is stitched into the ``clk`` chain of 720 flops whose link it
lengthens least, so chains 0 to 6 still differ by one flop at most, and the
stage writes the metal revision's chain list. The patch found for both
revisions in run r40 is given below.

.. table:: Patch of metal revision 1, both revisions

   ========================================  ===================================================
   Point                                     Patch
   ========================================  ===================================================
   ``u_ctrl_regs.flags[6]`` (new), ``D``     6 gates on 6 existing nets and the flop's own output
   ``u_ctrl_regs.flags[6]``, ``RESET_B``     wire to a buffered copy of the flags' synchronized
                                             reset
   ``u_ctrl_regs.read_value[6]``, ``D``      3 gates on its old ``D`` net, 2 existing nets and
                                             the new flop
   Spares in use                             1 flop, 9 gates, 6 buffers for far taps
   Nets routed again                         42, of which 16 are new
   Scan                                      one ``clk`` chain, 720 to 721 flops
   ========================================  ===================================================

The existing nets are the STATUS write decode, the inverted write data bit 6,
the CLEAN state decode, the decision that a bin goes on, and bit 2 of the FIFO
count with the decode of its bits 1 and 0 on the flag's side, and the STATUS
read decode and the access decode on the read side. The stage found no set of
three existing nets for the flag's ``D``, so it cut that cone at these six.
Both revisions give the same patch on the same spares, because the ECO round
left these cells and nets as they were.

16. Low-power revision
======================

16.1 Level and drop-in frame
----------------------------

Release 1.4 adds a fifth level, ``digenite_dop_lp``. It is a full-layer
revision of the B stepping at 7.5 ns with the function of metal revision 1,
STATUS.DET_STALL included, and it is laid out anew from synthesis. Its only aim
beyond the B stepping's is lower power in operation. It closes 7.5 ns without
an ECO round. The four levels of release 1.3 stay as they are and rebuild byte
for byte. The levels of release 1.4 are given below.

.. table:: Levels of release 1.4

   =======================  ==========================================  =======  ===========================
   Level                    Layout                                      Clock    Configuration
   =======================  ==========================================  =======  ===========================
   ``digenite_dop``         Base revision, release 1.2                  7.8 ns   ``digenite_dop.toml``
   ``digenite_dop_eco``     B stepping (ECO revision), release 1.2      7.5 ns   ``digenite_dop_eco.toml``
   ``digenite_dop_m1``      Metal revision 1 of the base revision       7.8 ns   ``digenite_dop_m1.toml``
   ``digenite_dop_eco_m1``  Metal revision 1 of the B stepping          7.5 ns   ``digenite_dop_eco_m1.toml``
   ``digenite_dop_lp``      Low-power revision, new base layers         7.5 ns   ``digenite_dop_lp.toml``
   =======================  ==========================================  =======  ===========================

The level's sources are the frozen RTL, bench and model with
``eco/det_stall.patch`` applied to a copy, as for metal revision 1. Any RTL
change for power is a patch of its own in eco/ (``power_*.patch``), applied
after that one, and it may touch RTL files only, which CI checks.
``design_lp.json`` names the patched RTL, bench and model. ``tb/`` and
``eco/det_stall.patch`` are locked, so the workload run that defines the power
figure cannot change.

The SoC takes the level in place of the B stepping. The items that must stay
the B stepping's, and what holds each of them, are given below.

=====================================  ===================================================
Item                                   Held by
=====================================  ===================================================
Outline (die and core)                 Sign-off's frozen check against the B stepping's
                                       final layout
Pins, their shapes and order           The pin stage, which copies them from the B
                                       stepping's final layout, and sign-off's frozen
                                       check
Ports                                  Sign-off's frozen check
Macro places and orientations          The floorplan script at the frozen core, and the
                                       drop-in check against the B stepping's layout
Supply pins                            The grid script, with the B stepping's straps,
                                       and the drop-in check
Port budgets                           The locked limits, equal to the B stepping's
Mean clock arrival                     The targets of section 16.4
=====================================  ===================================================

The frozen check starts from the B stepping's final layout as make rebuilds it,
and keeps its pins, pin order, outline and ports with no exception. The cells,
the base layers and the clock tree are the level's own.

The netlist with clock gates has 14% fewer cells than metal revision 1's, and
it is placed in the B stepping's outline, so its projected fill lies below the
54% of section 10.1 (51.5% at the first synthesis). The floorplan accepts a
projected fill of 48 to 56% for this level, and the final fill is 53.8%
(run r40).

The level runs the base's stages in its own build folder with the make
variables below. The released levels leave every one of them empty, and the
stages then behave as before. ``make check-released-defs`` holds the final
DEFs of all eight levels, built with these stages, to the hashes recorded in
run r40.

===========================  ===========================================  ===============================================
Variable                     Low-power value                              Use
===========================  ===========================================  ===============================================
``SYNTH_CLOCK_GATE``         ``sg13g2_slgcp_1``                           Register clock gates inferred from the enables
``SYNTH_CLOCK_GATE_BITS``    ``4:8``                                      Least and most bits behind one inferred gate
``SYNTH_SDC_EXTRA``          ``constraints/digenite_dop_lp_synth.sdc``    Constraints read by synthesis alone
``SPARE_CLOCK_GATE``         ``sg13g2_slgcp_1``                           A clock gate ahead of each spare group's flops
``UTILIZATION_BAND``         ``0.48 0.56``                                Accepted projected fill of the core
``REPAIR_SLEW_MARGIN``       ``45``                                       Slew margin of the routing stage's repair
                                                                          (30 in the released levels)
``CONTROL_TREE_BUFFERS``     ``sg13g2_buf_8 sg13g2_buf_16``               Cells of the second ``c_clk`` tree build
``ROUTE_SLEW_LIMIT``         ``0.65``                                     Slew aim of the repair on detailed routes (ns)
``CLOCK_ROUTING_LAYERS``     ``Metal3-Metal5``                            Layers of the clock nets (Metal4 and Metal5 in
                                                                          the released levels)
``TRUNK_STEP``               ``440``                                      Step between trunk buffers in um (350 in the
                                                                          released levels)
``PIN_REFERENCE_DEF``        the B stepping's final DEF                   Layout whose pin shapes and places are copied
``SPARE_SITE_REACH``         ``155``                                      Reach that spare sites are planned with in um
                                                                          (165 in the released levels)
===========================  ===========================================  ===============================================

``make lp`` builds the level to GDS. The first routed layout left three pins
at 1.019 ns at the slow corner against the transition limit of 1.0 ns, on
nets whose detailed routes ran far longer than their global routes. The
routing stage therefore repairs slew with a margin of 45% on the global
routes and, for this level, once more on the extracted detailed routes, to
0.65 ns with the flow's nominal extraction and to a hold margin of 0.1 ns,
until that extraction is clean. Only new and resized cells move there, and
only the nets on their pins are routed again. The aim is no net above 0.9 ns
at the slow corner on sign-off's extraction. Run r31 records the layouts
that led to these settings.

The level's sign-off timing is given below. The first layout is that of run
r31, and the final layout that of run r40.

=========================================  ==============  ==============
Figure                                     First layout    Final layout
=========================================  ==============  ==============
Setup, slow corner (sign-off)              +0.247 ns       +0.574 ns
Hold, fast corner (sign-off)               +0.065 ns       +0.117 ns
Worst transition, slow corner (sign-off)   1.019 ns        0.826 ns
=========================================  ==============  ==============

The worst transition of the final layout, 0.826 ns at ``_37012_/A`` in both
modes (``make worst-transition`` on sign-off's extraction), holds the aim of
0.9 ns.

16.2 Power window and goal
--------------------------

The workload run first loads the coefficients over the control port, with the
engine idle, for 64% of its length, and then runs 32 bins. In the product the
coefficients are loaded once, and the engine then runs frame after frame. The
operating figure is therefore the power in the traffic window, from the bench's
``traffic_start_ns`` figure to its ``traffic_end_ns`` figure. In the workload
at 7.5 ns the window runs from 551,852 to 841,012 ns, which is 38,555 ``clk``
cycles. The locked limits set the window for sign-off's power check, which
runs at the typical corner.

The whole-run average is not the goal, because it is mostly the loading phase.
Units that are idle while the coefficients load could be gated to cut the
whole-run figure by 15% without any change to the power drawn in operation.
The whole-run figure is reported beside the window's. The figures are given
below.

====================================  ========================  ==================
Figure                                B stepping, metal         Low-power revision
                                      revision 1
====================================  ========================  ==================
Power in the traffic window           69.25 mW                  59.84 mW
Power over the whole run              33.79 mW                  24.70 mW
Goal in the traffic window            none                      at most 62.0 mW
====================================  ========================  ==================

The low-power revision's figures and the B stepping's over the whole run come
from run r40. The B stepping's figure in the traffic window comes from run
r30, on release 1.3's layout.

The goal of 62.0 mW is 10% below the B stepping's 69.25 mW and stands as a
goal on ``power_mw`` in the locked limits. Every other limit is the B
stepping's. Run r30 splits the B stepping's window by group, unit, register
bank and tree level, and estimates the saving of the levers below at about
7.5 mW for the register gates, 2.3 mW for a tree built for them and 0.9 mW for
the spare flops behind gates. The first layout read 59.944 mW in the window.
Ideas are compared on sign-off's power check of routed layouts, because before
the clock tree is built the flow's power estimate takes ``clk`` as one ideal
net and leaves out the tree.

16.3 Register clock gating
--------------------------

Synthesis turns the load enables of register banks into clock gates
(``sg13g2_slgcp_1``), and the feedback multiplexers in front of the flops go
with them. The inferred gates are nested under the seven unit gates of the RTL
(section 8), so a register inside a gated unit has its inferred gate on the
unit gate's output. Synthesis ties the inferred gates' test enable, and the
layout connects it (see below).

A gate serves 4 to 8 bits. The least width of 4 comes from the measured enable
activity of run r30, section 6. It keeps all but 0.02 mW of the saving of
gating every bank, with fewer gates, and so with fewer enable paths to time
against an early clock. A least width of 8 would lose 0.34 mW, because the
transform's peak and write index registers and the CLEAN index, PSF address
and ``MAX_ITER`` copies are 4 to 7 bits wide and load in at most 6% of the
cycles. The most width of 8 is the library's fanout limit, so a gate's flops
need no more than the one buffer that the tree builder puts behind it. A
closed gate then stops its whole leaf.

The first synthesis with clock gating is compared with metal revision 1's
below.

=========================================  =====================  ==================
Item                                       Metal revision 1       Low-power revision
=========================================  =====================  ==================
Cells                                      43,193                 36,956
Unit clock gates                           7                      7
Inferred clock gates                       none                   385
Bits behind inferred gates                 none                   2,965
Bits with an enable in sets under 4 bits   none                   553
=========================================  =====================  ==================

The inferred gates of the first synthesis are split by unit below. Gates under
``clk`` hang on the free tree, and the others on the output of a unit gate.

=========================  =========  =====  =========  ===========================================
Unit                       Registers  Gates  Bits       Parent clock
=========================  =========  =====  =========  ===========================================
Lanes (two)                960        122    960        Lane gates (61 each)
``u_transform``            896        105    799        ``clk``
``u_ctrl_regs``            390        48     372        Control and threshold gates (16 and 32)
``u_clean``                1,181      47     358        ``clk`` (21), CLEAN gate (26)
``u_detect``               328        40     320        ``clk``
``u_writer``               660        13     77         ``clk`` (6), writer gate (7)
``u_twiddle``              286        9      72         ``clk``
``u_spectrum``             210        1      7          ``clk``
=========================  =========  =====  =========  ===========================================

Of the 385 gates, 302 drive 8 flops, 67 drive 7 and 16 drive 4 to 6.

Synthesis turns no enable into a gate where it lies behind a timing exception
or behind an untimed asynchronous reset. In the functional mode the reset and
crossing paths carry exceptions, and the reset synchronizers' bypass
multiplexer (``scan_mode`` ? ``rst_n`` : second stage) leaves the asynchronous
resets untimed. Synthesis alone
therefore reads ``constraints/digenite_dop_lp_synth.sdc`` after the functional
mode. It replaces the reset and crossing exceptions by plain port timing and
asynchronous clock groups, and times ``scan_mode`` as an input of ``clk``.
Layout and sign-off read the functional mode alone, so every gate's enable is
judged against the constraints that the other levels sign off with.

An inferred gate's enable must arrive before the gate's clock edge, which comes
earlier than its registers' edge by the gate's delay, and earlier still for a
unit gate that feeds a subtree. The gate's latch has setup and hold arcs on its
enable in the library, so these checks are part of setup and hold in every
mode and at every corner. On an early layout the clock reached the CLEAN unit
gate 1.26 ns before the registers that drive its enable, at the slow corner.

The scan swap stage after the floorplan connects the test enable (``SCE``) of
every clock gate to ``scan_en``. A tie cell left without loads is removed with
its net. In shift every gate is open, so every flop behind it shifts. The first
layout rewired 385 test enables.

Synthesis writes gating hints beside its stages. The equivalence of the
synthesized and final netlists with the RTL reads them, and each gate is
compared as the enable that it replaces.

16.4 Clock tree built for gating
--------------------------------

The tree is built from ``clk`` through the unit gates, with the trunk and the
leaf clusters of section 11. Each inferred gate is placed beside its
registers, where placement pulls it by its connections. The tree builder puts
one buffer behind every gate, which drives the gate's flops, so an idle bank
stops its flops' clock pins, that buffer and its leaf net, and an idle unit
stops its whole subtree. The gated tree has 1,491 clock nets against the B
stepping's 989, and on Metal4 and Metal5 alone some of them detoured by up to
2 mm, so this level's clock nets route on Metal3 to Metal5. The buffer behind
each gate makes a gated branch deeper, so this level's trunk takes a step of
440 um, five buffers instead of the released levels' six. The insertion delay
and skew caps of section 11 (3.0 ns and 0.6 ns at the slow corner) hold for
this level too.

The SoC balances ``clk`` to the block's mean register arrival, so the new tree
is built to the B stepping's mean arrival of both clocks within 50 ps at each
corner. The first build of the ``c_clk`` tree came out 0.118 ns late at the
slow corner, so the ``c_clk`` tree is built a second time from
``sg13g2_buf_8`` and ``sg13g2_buf_16`` buffers. Where a target cannot be met,
the integration notes give the new arrivals and state that the SoC rebalances.
The mean arrivals at the registers are taken from sign-off's clocks check and
given below (ns), for the B stepping's and this level's layouts of run r40.

=========  =======  ==========  ======================  ==============
Clock      Corner   Target      Accepted                Final layout
=========  =======  ==========  ======================  ==============
``clk``    Slow     1.928       1.878 to 1.978          1.935
``clk``    Typical  1.234       1.184 to 1.284          1.237
``clk``    Fast     0.845       0.795 to 0.895          0.846
``c_clk``  Slow     0.405       0.355 to 0.455          0.375
``c_clk``  Typical  0.258       0.208 to 0.308          0.240
``c_clk``  Fast     0.172       0.122 to 0.222          0.161
=========  =======  ==========  ======================  ==============

The targets above are the B stepping's arrivals of run r40. On the final
layout the ``clk`` arrival comes 7, 4 and 1 ps after them at the slow, typical
and fast corners, and the ``c_clk`` arrival 29, 17 and 11 ps before them, so
every arrival lies within the window, and the SoC balances the level to the B
stepping's arrivals. The ``clk`` arrival can move by up to 0.14 ns between
layouts whose placement differs.

The gated tree spreads the arrivals more than the B stepping's. Sign-off's
skew figures are given below for the slow corner. The first layout is that of
run r31, and the B stepping's and the final layout's figures are those of run
r40.

=========================================  ==========  ==============  ==============
Figure                                     B stepping  First layout    Final layout
=========================================  ==========  ==============  ==============
Clock skew over all ``clk`` sinks          0.229 ns    0.543 ns        0.324 ns
Port register skew, ``clk`` (limit 0.5)    0.092 ns    0.260 ns        0.121 ns
Clock pins in the tree                     5,347       5,186           5,186
=========================================  ==========  ==============  ==============

On the first layout the latest port registers were those of
``u_detect.out_data``, behind their inferred gates, 0.260 ns after the mean.
Run r31 traces this to clock nets that detoured on Metal4 and Metal5 alone and
to the buffer that the tree builder puts behind every gate, and the final
layout's clock nets route on Metal3 to Metal5. The tree holds 161 fewer clock
pins than the B stepping's, because the spare flops stand behind spare gates
(section 16.5).

16.5 Spare clock gates
----------------------

Each spare group carries one more cell, an ``sg13g2_slgcp_1``, ahead of its two
flops. Its enable (``GATE``) is tied low on the group's low tie net, its test
enable (``SCE``) is on ``scan_en``, its ``CLK`` is on the tree, and its output
drives the two flops' clock pins and nothing else, through the buffer or the
pair of inverters that the tree builder puts behind every gate. The group's
low inputs grow from 32 to 33, so a fifth low tie is added, and a group holds
23 cells. The repair on detailed routes adds and moves cells after the groups
stand, so this level plans its groups with a site reach of 155 um instead of
165 um. The final layout of run r40 has 88 groups, 41 by density, 38 for the
cells' reach and 9 for empty rows, and its farthest logic cell lies 160.5 um
from a whole group.

The spare flops are therefore unclocked in functional mode, and their clock
pins no longer draw power. In shift the gate is opened by ``SCE``, and the flops
are clocked. Run r30 estimated the saving at about 0.9 mW. The spare gates and
flops stay free until the tree has taken their clock pins, and are then held as
the other spare cells are (section 14). The placement stage's check of the
constraints accepts exactly these flops as unclocked.

A metal change that takes a spare flop into use runs the steps below.

1. The flop is chosen as in section 15.2. Its group's clock gate comes with it.
2. The gate's ``GATE`` is cut from the group's low tie net and wired to the
   group's high tie net, which also holds the flops' ``RESET_B``. Where the new
   register loads only in some cycles, ``GATE`` can take the functional enable
   instead, and the group's mux is not needed as a hold mux.
3. The flop's ``D``, ``RESET_B`` and ``Q`` are wired as in section 14, and its
   ``SCE`` and ``SCD`` link it into the ``clk`` chain of 720 flops whose link
   it lengthens least, as in section 15.2. Two new flops go into two different
   chains, so chains 0 to 6 still differ by one flop at most.
4. The other flop of the group is clocked from then on, with its inputs still
   tied.
5. The metal revision's sign-off times the flop with a clock that arrives
   through the gate, one gate delay after the gate's clock pin.

The spare check holds each group's gate to these rules. Every other rule of
section 14 stands, the 200 um reach included.

16.6 Checks of the level
------------------------

The level gets the checks of the released levels, on its own chain list, RTL
and spare plan, and the checks below for its gates. ``make signoff-checks-lp``
runs them on the final layout, and the clock gate and scan shift checks on the
placed layout too. The clock gate and spare checks are run on faulty copies of
the layout, listed below, and the target fails unless each copy fails. The
clock gate check was seen failing on both of its copies.

.. table:: Checks of the low-power revision

   ===========================  =========================================================  ====================================
   Check                        Rule                                                       Faulty copies
   ===========================  =========================================================  ====================================
   Clock gates                  Every ``sg13g2_slgcp_1`` has its ``SCE`` on ``scan_en``,   A copy with one gate's test enable
   (``check-clock-gates``)      through buffers or pairs of inverters. The layout holds    moved to its enable net, and one
                                every gate of synthesis, and no other gate but one spare   with a gate removed
                                gate for each spare group.
   Spare cells                  The rules of section 14. Each group's gate has ``GATE``    A copy with one input left open,
   (``check-spares``)           on a low tie, ``SCE`` on ``scan_en`` and ``CLK`` on a      one with a group removed, and one
                                driven clock net, and drives the group's two flops and     with a spare gate's enable on the
                                nothing else.                                              group's high tie net
   Clock tree                   Every flop's clock pin is reached from ``clk`` or          Seen failing once on a copy with
                                ``c_clk`` through buffers and gates, but spare flops       one flop's clock pin taken off
                                behind spare gates, which are counted apart. Insertion     its net (run r31)
                                delay and skew at the slow corner are within 3.0 and
                                0.6 ns.
   Drop-in frame                The ten macros' places, orientations and statuses, and     A copy with a macro moved by one
   (``check-dropin``)           the ``VDD`` and ``VSS`` pin shapes, equal the B            site, and one with a supply pin
                                stepping's final layout.                                   shape moved
   Scan shift                   A shift through all eight chains on the placed and on      None
                                the final netlist, with the level's chain list.
   Equivalence                  The synthesized and the final netlist against the RTL,     None
                                with synthesis's gating hints, gates as enables.
   ===========================  =========================================================  ====================================

Sign-off adds its own checks of the level. Its power check averages over the
traffic window, its slack check includes the gates' enable setup and hold, its
clocks check gives the mean arrivals of section 16.4, and its frozen check
holds the drop-in frame of section 16.1. Its equivalence and RTL checks prove
the gates as enables independently of synthesis's hints, and its gate-level
simulation runs the bench through the gates themselves. On the layout of run
r40, sign-off runs with ``--record`` of the groups design, bench, size,
placement, slack, power, exceptions, constrained, routing, clocks, ir,
electrical, corners and mutants pass every group, the release run (run r41)
gives SIGNOFF PASS on the whole command, and the project's spare check finds
every logic cell within 200 um of a whole group.

17. 150 MHz grade
=================

17.1 Level and frame arithmetic
-------------------------------

Release 1.5 adds a sixth level, ``digenite_dop_fast``, the 150 MHz grade. It
carries metal revision 1's function with the low-power revision's register
clock gating and is laid out anew at 6.667 ns in the B stepping's frame. The
five released levels stay as they are and rebuild byte for byte, held by
``make check-released-defs`` to the hashes of run r40.

A radar mode at 30 frames a second has a frame of 33.3 ms. One instance
serves 4,096 bins a frame at up to 1,168 cycles each, which is 4,784,128
cycles. The frame times at each clock are given below.

===============  ==========  ==========================
Clock            Period      Time for 4,096 bins
===============  ==========  ==========================
133.3 MHz        7.5 ns      35.9 ms (misses the frame)
142.9 MHz        7.0 ns      33.5 ms (misses the frame)
150.0 MHz        6.667 ns    31.9 ms
===============  ==========  ==========================

The lowest clock that fits is 143.5 MHz, and 150 MHz leaves 1.4 ms of the
frame for its start and the control traffic. No pass gains a cycle, since a
73-cycle pass gives 16 x 73 + 2 = 1,170 cycles a bin. The workload measures
1,154 cycles a bin on the grade, the same as on the other levels (run r40).

The level's sources are those of the low-power revision: the frozen RTL,
bench and model with ``eco/det_stall.patch`` applied to a copy. An RTL change
for speed would be a patch of its own in eco/ (``speed_*.patch``), applied
after that one and touching RTL files only, which CI checks with the power
patches. The grade needs none. ``design_fast.json`` names the patched RTL,
bench and model, with the workload at ``+period_ns=6.667``. The drop-in frame
of section 16.1 holds unchanged: the outline, pins, pin order and ports by
sign-off's frozen check against the B stepping's final layout, the macro
places and supply pins by the drop-in check. The port budgets are the same
fractions of the period, so the inside budgets at 6.667 ns are 3.67 ns on
``s_*`` and 4.00 ns on ``d_*``, and 12 ns on ``c_*`` against ``c_clk``. Scan
shift stays at 40 ns.

17.2 Path analysis
------------------

Before any lever, the low-power revision's netlist and flow were run at
6.667 ns as they stood, through placement and the clock tree and on to
sign-off (run r33, trial a0). The setup endpoints were grouped by pipeline
stage with ``make fast-paths`` after each stage and with
``scripts/path_groups.py`` from sign-off's timing, using one table of groups
for both (``scripts/path_groups.tsv``).

The plan had taken the low-power revision's sign-off slacks at 7.5 ns less
0.833 ns. The flow repairs toward the layout's own period, so at 6.667 ns it
works harder on exactly these paths, and the CLEAN stages closed without a
change of RTL. The expected and the measured figures are given below, the
grade's from its layout of run r33.

================================================  ===============  ===============  ===============
Path                                              Expected at      Low-power        Grade, layout
                                                  6.667 ns         flow at 6.667    of run r33
================================================  ===============  ===============  ===============
CLEAN multiply, cycle 3 (from ``peak_amp``)       -0.419 ns        +0.261 ns        +0.396 ns
CLEAN subtract, cycle 5                           not given        +0.140 ns        +0.246 ns
CLEAN power, cycle 6 (``residual_s6`` to          -0.39 ns         +0.118 ns        +0.240 ns
``square_*``)
Twiddle SRAM output to its capture register       +0.239 ns        +0.379 ns        +0.367 ns
``d_ready`` to the detection count                +0.444 ns        +0.937 ns        +1.169 ns
``d_ready`` to inferred gate enables              +0.670 ns        +0.988 ns        above +0.8 ns
Into the SRAMs                                    +1.293 ns        +1.161 ns        +0.720 ns
================================================  ===============  ===============  ===============

On every group's worst path after the tree, logic takes 5.2 to 5.6 ns, wire at
most 0.3 ns, and the launch clock comes 0.04 to 0.11 ns after the capture
clock. The CLEAN loop's worst path lies within about 150 um, between spectrum
buffer 0 and the PSF. No macro is the cause of a miss, so the macro places
and orientations are the B stepping's.

17.3 Closure
------------

The plan's levers were taken in order, each judged on routed sign-off slack
with the clock gate checks in (run r33). Placed slack screens an idea only:
the screen of +0.8 ns on every group cannot be reached at placement, where
the SRAM captures stand at +0.511 ns because the macros' clock to output takes
5.5 ns of the 6.667.

1. Synthesis at 5.667 ns, 1.0 ns below the layout period, which adds 2.5% of
   cells and 0.5% of area (37,889 cells, 1,240,518 um2, against 36,956 and
   1,234,110 um2 at 6.5 ns). Timing-driven placement at 6.667 ns, with the
   placement's setup repair aimed at the screen of +0.8 ns, and the tree and
   routing stages' repairs aimed at +0.45 ns instead of the released +0.30 ns.
   These moved sign-off setup from -0.033 to +0.367 ns on the same clock tree.
2. A region for the CLEAN datapath along its loop was not set, since its
   paths are logic and its cells already lie together.
3. Duplication and fanout buffering at the heads of the multiply and power
   stages are left to the repairs, which buffer ``peak_amp`` and
   ``residual_s6``.
4. No RTL patch was needed. The grade's RTL is metal revision 1's.
5. No multicycle path is set. Every path from ``peak_amp`` stays single-cycle,
   and the functional mode keeps its 21 exceptions, all of them on the resets
   and the clock crossings of section 9.

The grade runs the base's stages in its own build folder with the low-power
revision's make variables of section 16.1 and those below. The released
levels leave each of them empty.

======================  ==========  ===========================================================
Variable                Grade       Use
======================  ==========  ===========================================================
``FAST_SYNTH_PERIOD``   ``5.667``   Synthesis period in ns (``SYNTH_PERIOD``, 6.5 elsewhere)
``PLACE_SETUP_MARGIN``  ``0.8``     Setup aim of the placement's repair in ns (0.0 elsewhere)
``SETUP_MARGIN``        ``0.45``    Setup aim of the tree and routing stages' repairs in ns
                                    (0.30 elsewhere)
``TRUNK_STEP``          ``440``     The low-power revision's trunk step, five buffers (350 um,
                                    six buffers, in the released levels)
======================  ==========  ===========================================================

17.4 Clock tree
---------------

The tree is built for the gates as in section 16.4, with the clock nets on
Metal3 to Metal5, the second ``c_clk`` build and the low-power revision's
trunk of five buffers at a step of 440 um. The mean arrivals from sign-off's
clocks check are given below (ns). The targets are the B stepping's arrivals
of run r40, and the final layout is that of run r40. The column of the
low-power flow at 6.667 ns (run r33) was measured against release 1.5's
targets.

=========  =======  ==========  ======================  ============================  ==============
Clock      Corner   Target      Accepted                Low-power flow at 6.667 ns    Final layout
=========  =======  ==========  ======================  ============================  ==============
``clk``    Slow     1.928       1.878 to 1.978          1.817 (early)                 1.968
``clk``    Typical  1.234       1.184 to 1.284          1.161 (early)                 1.262
``clk``    Fast     0.845       0.795 to 0.895          0.793 (early)                 0.867
``c_clk``  Slow     0.405       0.355 to 0.455          0.374                         0.382
``c_clk``  Typical  0.258       0.208 to 0.308          0.239                         0.245
``c_clk``  Fast     0.172       0.122 to 0.222          0.160                         0.165
=========  =======  ==========  ======================  ============================  ==============

On the final layout the ``clk`` arrival comes 39, 29 and 23 ps after the
targets at the slow, typical and fast corners, and the ``c_clk`` arrival 23,
12 and 7 ps before them, so every arrival lies within the window, and the SoC
balances the grade to the B stepping's arrivals. Sign-off reads a clock skew
of 0.287 ns over all ``clk`` sinks at the slow corner. The block's own clock
check reads an insertion delay of 2.182 ns and a skew of 0.271 ns over 5,053
clock pins, with the 168 spare flops behind their tied-low gates counted
apart, against the caps of 3.0 and 0.6 ns.

17.5 Results
------------

The grade's sign-off figures of run r40 are given below beside the low-power
revision's.

=========================================  ==================  ==================
Figure                                     Low-power revision  150 MHz grade
=========================================  ==================  ==================
Clock                                      7.5 ns              6.667 ns
Setup, worst over modes and corners        +0.574 ns           +0.168 ns
Hold, worst over modes and corners         +0.117 ns           +0.075 ns
Worst transition, slow corner              0.826 ns            0.883 ns
Power in the traffic window                59.84 mW            67.38 mW
Goal in the traffic window                 at most 62.0 mW     at most 69.2 mW
Cycles per bin (workload)                  1,154               1,154
Cells after synthesis (sign-off count)     36,987              37,865
Fill of the core, final                    53.8%               54.0%
=========================================  ==================  ==================

The low-power revision's 59.84 mW scaled to 150 MHz is about 67.3 mW, so the
speed settings cost less than 0.1 mW. The grade's worst transition, at
``load_slew14934/A``, and the low-power revision's (section 16.1) both hold
the aim of 0.9 ns.

17.6 Checks of the level
------------------------

The grade gets the low-power revision's checks of section 16.6 on its own
layout: clock, floorplan and scan, the scan shift through all eight chains on
the placed and final netlists, reset, equivalence with the gating hints, and
the spare, clock gate and drop-in checks with their faulty copies
(``make signoff-checks-fast``). Sign-off's early run of the level reads its
synthesized netlist in CI, as for every level that CI does not place.

18. Compact derivative
======================

18.1 Level and outline
----------------------

Release 1.6 adds a seventh level, ``digenite_dop_compact``, for a SoC that
budgets 2.0 mm2 an instance in a slot of the same 1.6:1 shape. It carries the
low-power revision's function, register clock gating and 7.5 ns clock: metal
revision 1's RTL, synthesized at 6.5 ns with the gating of section 16.3 (36,987
cells in run r40), laid out anew. Synthesis at 7.5 ns would save about 2% of
the cells but maps the 48-bit peak compare as a ripple chain (run r09). The
ports, register map, modes, eight scan chains and the frame time are the
low-power revision's, and its ports, by name, direction and width, are held to
the low-power revision's final layout by sign-off's frozen check and by the
port check. The six released levels rebuild byte for byte, the grade's final
DEF joining ``signoff/released_defs.sha256``, and the outline, the macro
arrangement and its stack check are level settings whose defaults are the B
stepping's.

The die is sized first. The die is the core plus 9.60 um east and west and
7.56 um north and south, and the core is whole rows of 3.78 um and whole
sites of 0.48 um. The largest 1.6:1 core within the goal of 2,000,000 um2 is
given below, with the final layout of run r40.

==================  ======================  ==================
Item                Size                    Area
==================  ======================  ==================
Core                3,679 sites x 292 rows  1,765.92 x 1,103.76 um, 1,949,150 um2
Die                 core and margins        1,785.12 x 1,118.88 um, 1,997,335 um2
Macros              ten SRAMs               671,717 um2
Standard cells      final layout            736,162 um2
Utilization         cells and macros        72.2% of the core
==================  ======================  ==================

The locked die area replaces the requirements' 54% for this level. The
floorplan's projection band is 68 to 78% (``UTILIZATION_BAND``) and the
floorplan check's band on the final layout 70 to 76%.

18.2 Floorplan study
--------------------

The B stepping's west column needs 1,143 um (six macros of 118.78 um, two
gaps of 20 um and channels of 90, 150 and 150 um), and this core is
1,103.76 um high, so at least one row of twiddle banks and its lane's channel
must leave it. Two arrangements were drawn from the data flow of section 2,
each with every macro R0 or MX, a 5 um halo on every macro and every
back-to-back gap blocked. The floorplan script checks each with its own
stack (``FLOORPLAN_ARRANGEMENT``).

- ``south_row``: twiddle banks 2 and 3 side by side along the south edge,
  centred under the corridor and facing north into W3, with both columns
  standing on the far side of W3. It keeps the B stepping's west column above
  W3. Its stack is 1,003.9 um west and 726.2 um east, and its south row
  1,212.96 um wide.
- ``east_snapshots``: the snapshot buffers at the north of the east column,
  over the spectrum buffers and the PSF, and the twiddle banks alone in the
  west column. The west column narrows to a bank's 596.48 um, so the corridor
  widens to 384.6 um. Its stack is 795.1 um west and 805.0 um east.

Both were placed and routed globally at 7.5 ns (run r35). The first figures
of each are given below, with the low-power revision's placement for
reference.

===================================  ===============  ==================  ===============
Figure                               ``south_row``    ``east_snapshots``  Low-power
                                                      as drawn            revision
===================================  ===============  ==================  ===============
Global-route overflow (tracks)       19,936           3,007               190
Gcell edges short of tracks          2,418            195                 0
Wire length, global route            4.71 m           3.71 m              3.54 m
Worst placed slack                   +0.873 ns        +0.313 ns (lanes)   +1.172 ns
Standard cells after placement       707,605 um2      696,681 um2         700,593 um2
===================================  ===============  ==================  ===============

``south_row`` overflowed along a ring through the corridor and W3, which every
path between the two columns and the south row shares. ``east_snapshots``
overflowed only where the CLEAN datapath crosses between E1 and E2 and along
the core edges beside the middle pairs, and was chosen. Its hot spots were
then treated where they were (run r35, trials b2 to b10).

1. The middle pair of each column stands back from the core edge, so that
   routes between its two channels pass round both ends: spectrum buffers 1
   and 2 by 100 um (E3) and twiddle banks 1 and 2 by 80 um (W4). No cell is
   placed in either edge channel.
2. W1 holds only the snapshot registers and keeps its minimum of 90 um. E1
   and E2, which hold the CLEAN datapath, take the rest, 239.4 um each.
3. The twiddle banks' middle pair stands 20 um above the spectrum buffers'
   middle pair, so that the corridor narrows at one height only. W3 is then
   353.7 um and W2 255.0 um.
4. A partial placement blockage of 50% covers the transform's cluster in the
   corridor between the two middle pairs (x 700 to 890 um, y 420 to
   530 um).
5. Placement fills up to 72% of a bin. At 0.62 the cells spread over the whole
   free area and the wires grew by 16%. Placement also repairs slew to the
   transition limit, which buffers the twiddle register's long nets before
   the placed slack is judged.

A blockage over the CLEAN datapath itself split it and cost 4.1 ns of placed
slack, and was not kept. The chosen floorplan's stack, south to north, is
given below.

=====================  ======================  ==================================
Column                 Item                    Height (um)
=====================  ======================  ==================================
West (596.48 wide)     twiddle bank 3 (MX)     118.78
                       W3                      353.7
                       twiddle bank 2 (R0)     118.78, 80 um from the core edge
                       back-to-back gap        20
                       twiddle bank 1 (MX)     118.78, 80 um from the core edge
                       W2                      255.0
                       twiddle bank 0 (R0)     118.78
East (784.48 wide)     PSF (MX)                64.36
                       E2                      239.4
                       spectrum buffer 2 (R0)  64.36, 100 um from the core edge
                       back-to-back gap        20
                       spectrum buffer 1 (MX)  64.36, 100 um from the core edge
                       E1                      239.4
                       spectrum buffer 0 (R0)  64.36
                       back-to-back gap        20
                       snapshot 1 (MX)         118.78
                       W1                      90.0
                       snapshot 0 (R0)         118.78
=====================  ======================  ==================================

At placement no path group lies under +0.8 ns (worst +1.106 ns), the global
route exceeds the adjusted capacity by 319 tracks with free tracks on every
gcell edge, against 190 for the low-power revision, and the wires run 3.49 m.
The standard cells take 701,591 um2 after placement repair, 0.1% over the
low-power revision's. The loss from placement to sign-off was 0.74 ns. On the
final layout of run r40 the global route before detailed routing exceeds the
adjusted capacity by 288 tracks on 251 gcell edges, against 123 tracks on 48
edges for the low-power revision, with free tracks on every edge.

18.3 Pins
---------

The pins stand on the requirements' edges. The samples face W2 on the west
edge, where the writer's input registers sit, and every detection pin faces
E1 on the east edge, beside the detection output. The control port and scan
share the corridor's south end, scan in its western third. ``clk`` and
``rst_n`` enter on the west edge at the floor of W3, 135 um above the
southwest corner, since twiddle bank 3 covers the corner itself. The places
are given in the integration notes.

18.4 Power grid
---------------

The grid of section 12 is drawn over the new outline by the same script:
Metal1 rails, Metal5 straps over the rows every 37.8 um and over the SRAMs
every 15 um, TopMetal1 straps north to south every 75 um (23 VDD and 24 VSS)
and TopMetal2 straps east to west every 75 um (14 VDD and 15 VSS), which end
on the block's supply pins at the die edge. Fed over the TopMetal2 pins, the
static drop is 0.100% (1.20 mV) on the worse rail at the traffic window's
power (run r40).

18.5 Clock tree
---------------

The trunk runs from the ``clk`` pin east along the floor of W3 to the middle
of the corridor, halfway between twiddle bank 0 and the PSF (x 798 um), then
north to the middle of the core, with a ``sg13g2_buf_16`` every 350 um or less
(five buffers). The trees below are built for the gates as in section 16.4,
with the second ``c_clk`` build. No B stepping arrival is matched. The mean
arrivals from sign-off's clocks check in run r40 are given below, for the SoC
to balance to.

=========  =========  =========  =========
Clock      Slow       Typical    Fast
=========  =========  =========  =========
``clk``    2.005 ns   1.280 ns   0.874 ns
``c_clk``  0.383 ns   0.245 ns   0.164 ns
=========  =========  =========  =========

The block's own clock check reads an insertion delay of 2.311 ns and a skew
of 0.412 ns over 5,053 clock pins, the ten SRAM clock pins included and the
120 spare flops behind their tied-low gates counted apart, against the caps of
3.0 and 0.6 ns.

18.6 Results
------------

The compact derivative's sign-off figures of run r40 are given below beside
the low-power revision's, with the power over the whole run from each level's
whole-run configuration of the same run.

=========================================  ==================  ==================
Figure                                     Low-power revision  Compact derivative
=========================================  ==================  ==================
Die area                                   2,699,464 um2       1,997,335 um2
Setup, worst over modes and corners        +0.574 ns           +0.534 ns
Hold, worst over modes and corners         +0.117 ns           +0.078 ns
Power in the traffic window                59.84 mW            59.80 mW
Goal in the traffic window                 at most 62.0 mW     at most 62.0 mW
Power over the whole run                   24.70 mW            23.99 mW
Standard-cell area, final                  751,490 um2         736,162 um2
Signal wire length                         2.734 m             2.593 m
Cycles per bin (workload)                  1,154               1,154
Spare groups and reach                     88, 160.5 um        60, 162.9 um
=========================================  ==================  ==================

The wires are 5.1% shorter and the cells 2.0% smaller, and the power is
0.04 mW lower in the traffic window and 0.71 mW lower over the whole run
(run r40). The SRAMs (14.27 mW) and the clock network (9.99 mW) dominate the
power in the traffic window, and neither shrinks with the outline. On both
levels every logic cell has a whole spare group within 200 um. No pin is over
its transition limit in sign-off's check. The worst transition at the slow
corner is 0.785 ns, at ``_61122_/A2`` in both modes, within the aim of 0.9 ns
(``make worst-transition``, on the layout of run r40 and sign-off's
extraction).

18.7 Checks of the level
------------------------

The level gets the low-power revision's checks of section 16.6 on its own
layout (``make signoff-checks-compact``): the clock check with a faulty copy
whose SRAM clock pin is open, the floorplan and scan check with the level's
band and stack and faulty copies with a narrowed channel and with a sample pin
on the north edge, the scan shift through all eight chains on the placed and
final netlists, reset, equivalence with the gating hints, the spare and clock
gate checks with their faulty copies, and the port part of the drop-in check
against the low-power revision, which fails on a copy with a renamed port.
Sign-off's early run of the level reads its synthesized netlist in CI.

19. Metal revision 1 of the compact derivative
==============================================

19.1 Level
----------

Release 1.7 adds an eighth level, ``digenite_dop_compact_m1``: the compact
derivative with STATUS bit 7, RES_SAT, made in the metal layers alone on its
spare cells. The change is the patch ``eco/res_sat.patch``, which make applies
to a copy of the RTL, model and bench after ``eco/det_stall.patch``
(``make compact-m1-sources``). The copy is synthesized with the compact
derivative's script and settings in the level's own build folder, and that one
netlist serves both the patch stage and the early sign-off of the level.
``design_compact_m1.json`` names it for the sign-off command. The level's
frozen check starts from the compact derivative's final layout as make
rebuilds it, and keeps the base layers, the clock tree, the pins, their order,
the outline and the ports, with no exception. The seven released levels
rebuild byte for byte, and ``make check-released-defs`` holds the final DEFs
of all eight levels to the hashes of run r40.

The level is the first metal change on a layout whose spare flops stand
behind spare clock gates tied low (section 16.5), so it also runs that
procedure on a real change.

19.2 Function
-------------

A CLEAN update that clips means that the subtracted reflection did not
cancel, because a target stands near full scale or because the point-spread
function was loaded with sidelobes above unity. The later detections of the
bin are then suspect. RES_SAT records it, and software reads it once a frame
(Digenite-DOP Interface, section 6.3).

The subtract stage's clip decision (section 4, ``sat24`` of the CLEAN update)
is registered as ``update_clip_s6`` on the same edge as ``residual_s6``, high
where the I or the Q value left the 24-bit range. RES_SAT is set in every
``clk`` cycle in which that bit is high and ``dest_write`` is asserted, which is
cycles 6 to 69 of a pass, so the set lands one cycle after the update and only
for the 64 hypotheses of a pass. The register is clocked by ``clk`` ahead of
the datapath gate, because its spare flop's gate enable is tied high. Both
clocks agree whenever ``dest_write`` reads the bit, since the datapath gate is
open for the whole pass. Stage 5 works on held or unreset values outside a
pass, so nothing but ``dest_write`` may qualify the set. A value that lands
exactly on -2^23 or 2^23 - 1 does not set the flag. The flag is cleared by the
main reset and by a STATUS write with bit 7 at 1, and a set wins over a clear
in the same cycle. The control reset alone leaves it. A clip in a bin's last
pass counts, although that residual is never read. The transform's own
saturation of the spectrum is not included, since its eight saturators sit in
the lanes and would take more spare cells than one metal change should.

The bench adds six tests to the patched copy: the I and the Q component
clipping alone, only hypothesis 0 clipping (a target at h* = 1 with gain 1.5
at distance 1), a clipping value held in the stage outside a pass while CLEAN
waits at step 3 (the flag stays 0), a value exactly on the limit (the flag
stays 0), and the flag's hold, clear, main reset and control reset. They run
in one of the twelve bench runs, behind the numeric test, and the workload
test is unchanged. ``make check-res-sat-faults`` builds fourteen copies of the
RTL with the flag's logic wrong and requires each to fail its test. A
testbench of the control register module, ``make check-ctrl-flags``, drives
each sticky flag's set and a STATUS clear in the same cycle on the compact
derivative and on this level, and fails on a copy in which the clear wins.

19.3 Patch
----------

The netlist-driven patch stage of section 15.2 runs on the compact derivative's
final layout (``make compact-m1``), with the steps of section 16.5. Its options
for this level put both new registers on the two flops of one spare group, the
group nearest the sources of the clip register, open that group's gate, take
the reset and scan enable of each new flop from the nearest copy in their trees
of buffers and inverters, and drive a new register's output to a far load
through a spare ``sg13g2_buf_4``. The stage finds a taken flop's gate as the
driver of its clock net, and the patched netlist's inferred gates take the
frozen netlist's names by the registers that they clock, since a new synthesis
can number its gates differently. The patch of run r40 is given below.

.. table:: Patch of the compact derivative's metal revision

   ==========================================  ====================================================
   Point                                       Patch
   ==========================================  ====================================================
   ``u_clean.update_clip_s6`` (new), ``D``     2 gates on the two clip selects, the I select
                                               tapped next to its driver, the tap taking over
                                               one of its loads, and the Q select's root
   ``u_ctrl_regs.flags[7]`` (new), ``D``       4 gates on the STATUS write decode, write data bit 7,
                                               the ``dest_write`` decode, the clip register and the
                                               flag itself, each far net tapped next to its driver
   ``u_ctrl_regs.flags[7]``, ``RESET_B``       wire to a copy of the flags' synchronized reset,
                                               tapped next to its driver
   ``u_ctrl_regs.read_value[7]``, ``D``        2 gates on its old ``D`` net, the STATUS read decode
                                               and the flag, through the drive buffer
   Spare clock gate                            group 32's, ``GATE`` from the low tie to the
                                               group's high tie
   Spares in use                               2 flops, 1 clock gate, 8 gates, 8 ``sg13g2_buf_4``
                                               (6 taps, 2 drives), in 8 groups
   Nets routed again                           48, of which 18 are new
   Scan                                        chain 3 and chain 1, 720 to 721 flops each
   ==========================================  ====================================================

The two registers stand in group 32, 92.4 um from the sources of the clip
register (run r40). The driver of the I select (net ``_05718_``) already has
eight loads, the library's fanout limit, so the stage taps the net through a
spare buffer (``spare_33_buf_4_0``) placed next to the driver, and the tap
takes over the driver's nearest movable load (``_37146_/A2``). The driver
keeps eight loads. The stage counts the loads that its own edits add and
move, and fails if a net that it touches ends over the limit. The new gate
takes the Q select's root, which drives only three inverters, directly. The
clip register's output reaches the flag's gates through the second drive
buffer. The clip register goes into chain 3 with a detour of 25.9 um. The flag
takes the least detour among the chains still at 720 flops, 468.7 um in chain
1, so chains 0 to 6 still differ by one flop at most. The link into the flag
is tapped next to its driver and the link out of it goes through the flag's
drive buffer, so that the flops' own outputs do not drive the long scan
links. The worst transition of the layout is 0.798 ns, at
``spare_10_a21oi_1_0/A2``, a spare gate of the patch.

19.4 Timing of the clip register
--------------------------------

The clip register's setup at the slow corner and hold at the fast corner,
with the patch stage's extraction (``make compact-m1-paths``), are given below
beside the worst ``residual_s6`` input (run r40). Its clock arrives through the
opened gate.

=====================================  ==========  ==========  ==========================================
Endpoint                               Setup (ns)  Hold (ns)   Start of the setup path
=====================================  ==========  ==========  ==========================================
``update_clip_s6`` (spare flop ``D``)  +0.704      +0.442      ``u_clean.u_datapath.offset_re_s5[0]``
``flags[7]`` (spare flop ``D``)        +1.515      +0.376      ``u_ctrl_regs.access_addr[6]``
``residual_s6``, worst of 48           +0.759      +0.337      ``u_clean.u_datapath.offset_re_s5[0]``
=====================================  ==========  ==========  ==========================================

The clip register's input path starts where the worst residual input starts
and is 0.055 ns tighter, because it runs on from the I select through the tap
buffer and the patch's gates. On sign-off's extraction the level's worst setup
slack is +0.533 ns, 1 ps under the compact derivative's.

RES_SAT's set, clear and read then run register to register over a whole
cycle.

19.5 Results
------------

The level's sign-off figures of run r40 are given below beside the compact
derivative's. On both levels they come from sign-off runs with ``--record`` of
the groups design, bench, size, placement, slack, power, exceptions,
constrained, routing, clocks, ir, electrical, corners and mutants, the
verdict from the release run (run r41), whose figures are the same, and the
power over the whole run from each level's whole-run configuration of the same
run.

=========================================  ===================  ======================
Figure                                     Compact derivative   Metal revision 1
=========================================  ===================  ======================
Sign-off verdict, release run r41         SIGNOFF PASS         SIGNOFF PASS
Setup, worst over modes and corners        +0.534 ns            +0.533 ns
Hold, worst over modes and corners         +0.078 ns            +0.077 ns
Power in the traffic window                59.80 mW             59.84 mW
Power over the whole run                   23.99 mW             24.02 mW
Mean ``clk`` arrival, slow/typical/fast    2.005/1.280/0.874    2.007/1.281/0.875 ns
Mean ``c_clk`` arrival, slow/typical/fast  0.383/0.245/0.164    0.383/0.245/0.164 ns
Clock check, insertion delay and skew      2.311 / 0.412 ns     2.316 / 0.416 ns
Static IR drop, worse rail                 0.100%               0.100%
Worst transition, slow corner              0.785 ns             0.798 ns
Base-layer cells changed                   n/a                  0
Nets routed again by the patch stage       n/a                  48, of which 18 new
Spares in use, share of instances          n/a                  19 of 46,564 (0.041%)
Farthest spare reach                       162.9 um             236.7 um
=========================================  ===================  ======================

The change costs 0.04 mW in the traffic window, within the goal of 62.0 mW.
The clock arrivals move by less than 2 ps, so the SoC's balance of the
compact derivative holds. The worst transition is at a spare gate of the patch
in group 10 (section 19.3). The tap on the I clip select takes over one of its
driver's loads, so every driver stays within the library's fanout limit of 8,
and sign-off's electrical group passes. The patch stage routes 48 nets again,
and sign-off's frozen check counts 76 rerouted nets (run r41), because the
router also moved the wires of 28 nets beside the patch without changing their
connections, none of them a clock net (``make net-diff``). The farthest reach grows because eight groups are now partly
in use and only whole groups count, so a later change on this level has fewer
whole groups near the CLEAN engine.

19.6 Checks of the level
------------------------

``make signoff-checks-compact-m1`` runs the compact derivative's checks of
section 18.7 on the patched layout, with the level's chain list, patch plan and
RTL, and the checks below. Each check that takes a faulty copy fails on it.

.. table:: Checks of the compact derivative's metal revision

   ===========================  ==========================================================  ===================================
   Check                        Rule                                                        Faulty copies
   ===========================  ==========================================================  ===================================
   Clock tree                   As in section 16.6, with the flops behind an opened gate    An SRAM clock pin open
                                counted as sinks (2 in run r40)
   Floorplan and scan           Section 18.7, with the level's chain list                   A narrowed channel, a sample pin
                                                                                            on the north edge
   Scan shift and reset         All eight chains on the final netlist, and the control      None
                                outputs after reset
   Spare cells                  Section 16.5. A gate that the plan opens has its enable     An input left open, an idle spare
                                on its group's high tie, and a gate tied low clocks no      wired to a patch net, a gate's
                                flop in use                                                 enable on the high tie, the taken
                                                                                            flop's gate tied low
   Clock gates                  The layout holds the compact derivative's synthesis         A test enable moved, a gate
                                gates and one spare gate a group                            removed
   Ports                        Names, directions and widths of the compact derivative      A renamed port
   Equivalence                  The patched synthesis against the patched RTL, and the      The layout with the two new
                                layout against the patched synthesis register by            registers' names traded
                                register, the spare flops in use named as their
                                registers and the idle spare flops and gates taken out
   RES_SAT                      The six bench tests and the module test of set over         Fourteen RTL copies, and a copy
                                clear                                                       of each level in which the clear
                                                                                            wins
   ===========================  ==========================================================  ===================================

The equivalence is proved in two steps because a direct proof of the layout
against the patched RTL does not decide the multiplier bits of the CLEAN
datapath: the base layers come from the compact derivative's synthesis, and
neither synthesis's hints fit both sides. With the patched synthesis's hints
598 points were undecided after 10 minutes, and with the compact
derivative's 142 after 10 minutes, 58 after 40 (run r37) and 37 after
113 minutes at 12 threads (run r38), each of about 3,000 gates over 33 to 35
inputs and registers. Sign-off adds its own checks, among them the frozen
check of section 19.1, equivalence of the final and the synthesized netlist,
and the RTL check on the final netlist.
