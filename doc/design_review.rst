.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings and their coverage
.. ----------------------------------------------------------------------------

==========================
Digenite-DOP Design Review
==========================

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Only faults
that could be shown with a failing case were kept. A second review read the
specification without running anything. Every fault was fixed in the
specification before the RTL was written. The first ten rows below come from the
first review and the last five from the second. Test names are the testbench's
runs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``LANES`` chosen by cell count alone gives one lane: 2,048 cycles a bin,
       over 65 ms a frame against 40 ms.
     - Serious
     - ``LANES`` is 2 or 3, whichever count is nearer 30,000. One lane stays
       legal but is never built.
     - First synthesis count table, ``workload`` (cycles per bin at 16
       iterations)
   * - 2
     - A registered ``d_ready`` sends every detection twice, and a registered
       ``s_ready`` takes a 513th sample with nowhere to go.
     - Serious
     - ``d_ready`` drives the output register's load enable and the FIFO pop in
       the same cycle. A two-entry skid buffer lets ``s_ready`` come from a
       register.
     - ``stalls``, ``traffic``
   * - 3
     - A control reset changes ``c_addr`` while the main side samples it, and a
       main reset lets ``c_ack`` rise with ``c_rdata`` = 0.
     - Serious
     - The held words carry no reset. Each side's handshake state is cleared by
       either reset, the other one through a synchronizer of its own.
     - ``resets``
   * - 4
     - A freeze gate of 5% above 7.5 ns accepts 7.875 ns, and a base repaired
       only to 7.8 ns leaves the ECO more than 3% of instances.
     - Serious
     - RTL freeze needs placed WNS of zero or better at 7.5 ns. The base layout
       is repaired with a 0.30 ns setup margin.
     - Placed-timing run at RTL freeze
   * - 5
     - Six macros and three 150 um channels take 1,163 um of a 1,189 um core,
       leaving 26 um for gaps, edges and halos.
     - Serious
     - W1 is 90 um and each back-to-back gap 20 um, a stack of 1,143 um. A core
       under 1,150 um changes the floorplan before placement.
     - Floorplan check in CI
   * - 6
     - At three lanes the idle lane's pair 32 wraps onto hypotheses 0 and 63 and
       feeds the peak search.
     - Minor
     - The idle lane's writes and peak updates are suppressed in the last group.
     - Synthesis count of ``LANES`` = 3 (run r01). Three lanes were not
       chosen, so the committed testbench runs two lanes only.
   * - 7
     - A = (-2^23, -2^23) with P = (0.6, -0.6) gives a product that wraps to
       +6,710,886 when rounded to 24 bits.
     - Minor
     - The product is kept at full width into the subtract, which rounds and
       saturates.
     - ``numeric``
   * - 8
     - A 32-bit threshold against a 48-bit power only reaches amplitudes of
       about 65,535, 45 dB below full scale.
     - Minor
     - The threshold is compared with power bits 47:16.
     - ``numeric``
   * - 9
     - The transform's cycle figures left out the pipeline drain.
     - Minor
     - The figures are stated as multiply-accumulate cycles plus a drain of about
       ten cycles.
     - ``workload``
   * - 10
     - Twiddle bank 3 covers the southwest corner, so the clock crosses 596 um of
       Metal5 before its first buffer (about 0.38 ns).
     - Minor
     - ``clk`` enters on the west edge at channel W3, about 125 um above the
       corner, with the first buffer at the pin.
     - Floorplan check in CI, insertion and skew script on the routed layout
   * - 11
     - A reset of one domain clears live handshake state of the other
       asynchronously, which glitches gates, writes registers partly or drops
       ``c_ack`` mid-cycle.
     - Serious
     - The other domain's reset is synchronized on both edges and used only as a
       synchronous clear of handshake state. The held words are unchanged.
     - ``resets``, and the sign-off crossings check, which holds each raw
       reset to its own synchronizers (a zero-delay simulation cannot show
       the asynchronous hazard itself)
   * - 12
     - The control handshake did not say how ``c_req`` and ``c_ack`` end, so an
       access could be lost or repeated.
     - Serious
     - Four-phase handshake.
     - ``control``, ``resets``
   * - 13
     - The port budgets left out the clock insertion delay, so a failing
       ``d_ready`` path could sign off.
     - Serious
     - Port delays are set against the mean clock arrival at the block's
       registers, so the neighbours' clock is balanced with ours at every corner
       in both revisions.
     - Sign-off timing (sdc and slack checks), the early run in CI
   * - 14
     - The spectrum and PSF number formats were undefined, so the model and the
       RTL could not agree bit for bit.
     - Serious
     - Every format, rounding and saturation point is specified.
     - ``numeric``, ``workload`` (bit-exact model)
   * - 15
     - Equal peaks had no tie rule, so h* depended on the visit order and on
       ``LANES``.
     - Minor
     - The lowest index wins in both peak searches.
     - ``numeric`` (64 equal powers)
