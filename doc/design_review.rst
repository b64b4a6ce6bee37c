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
first review and the next five from the second. Rows 16 to 21 come from a review
of the signed-off base revision, and were closed before the ECO revision was
started from it. Row 22 is the change of metal revision 1 with the cases that
cover it, and rows 23 to 27 come from a review of its plan. Rows 28 to 32
come from a review of the low-power revision's plan, and rows 33 to 40 from a
review of its architecture change against the specification's sections on
clocks, scan, spare cells and the low-power revision, with the first layout's
figures. Rows 41 to 43 come from a review of the 150 MHz grade's plan,
rows 44 to 48 from a review of the compact derivative's plan, and rows 49 to
53 from a review of the plan of the compact derivative's metal revision. Test
names are the testbench's runs (``+test=NAME``).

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
       the same cycle. ``s_ready`` comes from a register that reserves room
       for every sample in flight (row 16).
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
     - Synthesis count of ``LANES`` = 3 (run r01), and every bench run at
       three lanes in CI (``make bench-lanes``, row 17)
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
   * - 16
     - The segment writer's two-entry skid buffer is never entered, because
       ``s_ready`` already reserves room for every sample in flight. Its 102
       flops serve no function, its branches are uncovered and a mutant
       survives there.
     - Minor
     - The buffer is removed. A registered ``s_ready`` loses no rate, since
       every accepted sample is written two cycles later without a wait.
     - ``workload`` measures ``samples_per_cycle`` = 1 over 2,048 samples,
       across the snapshot switch, and still 1,154 cycles per bin; ``stalls``
       counts exactly 1,024 samples into two full snapshots (run r14)
   * - 17
     - ``LANES`` = 3 is accepted, but only a smoke run outside the repository
       compared it with the model, so a fault in the third lane's bank select
       survives.
     - Minor
     - Every bench run is repeated at ``LANES`` = 3 with the simulator, because
       the sign-off command's mutant runs cannot take a parameter.
     - ``make bench-lanes`` in CI. A wrong bank-1 select passes at two lanes
       and fails all 12 runs at three (run r14). The mutant of that select
       still survives the sign-off command's mutant check, which runs two
       lanes only.
   * - 18
     - A control reset released one ``c_clk`` cycle early survives the resets
       run, because the first cycle that accepts a request was not stated.
     - Minor
     - The specification states it: a request high at the 4th ``c_clk`` edge
       after ``c_rst_n`` rises is the first one taken.
     - ``resets`` probes edges 3 and 4 after a control reset alone and with
       the main reset. A synchronizer one stage short or long fails, and the
       early-release mutant is caught.
   * - 19
     - Mutants stood exactly at the bar (26 of 30).
     - Minor
     - Tests that observe each survivor's change, with the design and the
       draw unchanged: the intake rate, the release edge and the request words
       changed after their capture.
     - 29 of 30 and 16 of 20 (run r14). The five survivors change nothing at
       the ports: two add unused SRAM reads or a write-through of a buffer that
       is never read back, two change state that is overwritten before it is
       read under the stated reset length, and one is the three-lane bank
       select of row 17.
   * - 20
     - ``planned_cells`` in the pending list was not a miss: the locked cell
       count is the size ceiling, twice the first estimate.
     - Minor
     - The row is dropped. The planned size of about 43,000 cells stays in the
       specification.
     - Sign-off ``size`` check (run r14)
   * - 21
     - The floorplan recomputed the outline from the netlist after the outline
       was frozen, so an RTL change could move the outline and the macros.
     - Serious
     - The floorplan builds the frozen core and die, and stops when the grown
       netlist would fill the core outside 52 to 56%.
     - Run r14 (53.4% projected, every macro in its r11 place). A band of 60 to
       70% stops the floorplan.
   * - 22
     - With ``d_ready`` held low, CLEAN waits at step 3 and a bin can take
       longer than its 1,168-cycle budget, and software cannot see it.
     - Serious
     - STATUS.DET_STALL (bit 6, sticky, write 1 to clear) in metal revision 1
       of both revisions, set in every cycle in which CLEAN has a detection
       to emit and the detection output has no room.
     - ``control`` and ``stalls``: set by a bin with more detections than the
       output holds under ``d_ready`` low, clear under the same traffic with
       ``d_ready`` high, cleared by a write of 1, and kept by a write of 1
       while CLEAN still waits. Bench, coverage and mutants on the patched
       RTL (run r28).
   * - 23
     - The frozen RTL edited in place, so that make no longer rebuilds
       release 1.2's layouts.
     - Serious
     - ``rtl/``, ``tb/`` and the model stay as released. The change is the
       patch in ``eco/``, applied by make to a copy that the metal
       revisions' design file names.
     - ``rtl/`` and ``tb/`` unchanged since release 1.2, and release 1.2's
       layouts rebuilt by ``make signoff`` from a clean checkout as before
       (run r29).
   * - 24
     - "B stepping" taken for the metal revision, where the requirements give
       that name to the 7.5 ns revision.
     - Minor
     - The B stepping stays the 7.5 ns ECO revision. The new levels are
       metal revision 1 of the base revision and of the B stepping
       (``digenite_dop_m1``, ``digenite_dop_eco_m1``).
     - Level table of the specification, section 15.1, and the sign-off
       configurations' titles
   * - 25
     - The flag's flip-flop on a chain that then holds 722 flops, on chain 7
       (``c_clk``), or with ``RESET_B`` on the raw ``rst_n`` port.
     - Serious
     - The patch stage stitches it into a ``clk`` chain of 720 flops and
       takes ``RESET_B`` from the net of the other flags, the synchronized
       reset behind its scan bypass.
     - Floorplan check (chains 0 to 6 within one flop), scan shift through
       chain 0 of 721 flops, and the sign-off crossings check on both metal
       revisions (runs r28 and r29)
   * - 26
     - A patch rebuilt from registers, of several dozen gates, where a match
       by function needs a handful.
     - Serious
     - Nets are matched by function and proved. A changed register keeps its
       old input net, and the STATUS write and read decodes are reused.
     - Patch size: 1 flop, 8 gates and 6 buffers for far taps (specification,
       section 15.2, and the patch report of run r28)
   * - 27
     - A power split of a clock tree that no spare owns.
     - Minor
     - The spare flops' own instance power is given, and their share of the
       leaf nets' switching power by pin capacitance, labelled as an estimate.
     - Run r27 and the specification, section 14
   * - 28
     - Power averaged over the whole workload run, 551.9 us of whose 843.9 us
       load coefficients with the engine idle. Gating the units that idle
       during loading would cut that figure (33.53 mW) by 15% without
       changing the power drawn frame after frame.
     - Serious
     - The goal of 62.0 mW is judged in the traffic window by the sign-off
       power check of the level's configuration, with the window from the
       locked limits. The whole-run figure is reported beside it.
     - Run r30 (69.25 mW in the window, 33.53 mW over the whole run on the B
       stepping's metal revision), and the final layout's 59.04 mW in the
       window and 23.66 mW over the whole run (run r31)
   * - 29
     - The drop-in list left out the clock arrival. The SoC balances ``clk`` to
       the block's mean register arrival (1.941 ns at the slow corner), and a
       new tree moves it by a different amount at each corner, which the
       block's own sign-off cannot see. The first layout's ``c_clk`` arrived
       0.118 ns late at the slow corner.
     - Serious
     - Arrival targets for both clocks at each corner, within 50 ps, in the
       specification, section 16.4. Where one is missed, the integration
       notes give the new arrivals and the SoC rebalances.
     - The mean arrivals of sign-off's clocks check at each corner against
       the specification, section 16.4: 1.984, 1.260 and 0.854 ns for
       ``clk`` and 0.369, 0.236 and 0.159 ns for ``c_clk`` on the final
       layout, each within 43 ps of its target (run r31)
   * - 30
     - Inferred gates without a test enable in shift. An inferred gate on a
       detection FIFO word, whose enable comes from flops that are shifting,
       closes in most shift cycles, so its flops hold and the chain shifts
       wrong data. Synthesis ties the test enable of the gates that it infers.
     - Serious
     - The scan swap stage connects every gate's ``SCE`` to ``scan_en``. The
       clock gate check fails on a gate whose ``SCE`` does not reach
       ``scan_en``, or on a gate count other than synthesis's plus one spare
       gate for each spare group.
     - Clock gate check, seen failing on a copy with one test enable moved
       and on one with a gate removed. Scan shift through all eight chains
       on the placed and final netlists.
   * - 31
     - The level judged by a bench that is not the locked one. The locked
       ``tb/`` has no DET_STALL, and a power patch with bench hunks could
       change the workload run that defines the power figure.
     - Serious
     - ``design_lp.json`` names the bench and model copied from the locked
       ``tb/`` with the metal revision's locked patch. Power patches touch
       RTL files only.
     - ``signoff lock`` passes. CI's check of the power patches' files.
   * - 32
     - Power judged before the clock tree exists. Before the tree is built
       ``clk`` is one ideal net, so a placement estimate leaves out the tree's
       11.5 mW and cannot compare tree or gate-width ideas.
     - Minor
     - Ideas are compared on sign-off's power check of routed layouts.
     - The first layout's 59.944 mW in the window, and the final layout's
       59.04 mW, each on sign-off's power check of the routed layout (run
       r31)
   * - 33
     - A gate's enable is timed against the gate's clock edge, which comes
       earlier than its registers' edge. On an early layout the clock reached
       the CLEAN unit gate 1.26 ns before the registers that drive its
       enable. ``d_ready``, the tightest port path, now ends on the enables
       of the output register's inferred gates. A late enable clips or drops
       a clock pulse, which the equivalence proof cannot see, because it
       takes each gate as an enable.
     - Serious
     - The gate's latch has setup and hold arcs on its enable, so sign-off's
       setup and hold time every gate in both modes at every corner, and
       placed timing at 7.5 ns includes them. The bench runs on the final
       netlist through the gates themselves.
     - Sign-off slack, setup +0.247 ns and hold +0.065 ns on the first
       layout and +0.414 ns and +0.150 ns on the final one, and sign-off's
       gate-level simulation
   * - 34
     - Skew between gated and free branches. The first layout's skew over
       every ``clk`` sink is 0.543 ns against the B stepping's 0.223 ns,
       57 ps inside the cap of 0.6 ns. The output registers of
       ``u_detect.out_data``, behind their gates, arrive 0.260 ns after the
       mean (B stepping 0.046 ns), which the ``d_*`` budget loses. Hold at
       the fast corner fell from +0.102 to +0.065 ns.
     - Serious
     - No step of the flow aims at the B stepping's skew. The caps stay
       checked, and the budgets and hold are timed with the real tree.
     - Clock tree check (0.6 ns cap), sign-off's port register skew (0.5 ns)
       and hold at both corners: on the final layout a skew of 0.383 ns by
       the clock check and 0.337 ns by sign-off, port register skew 0.099 ns
       and hold +0.150 ns (run r31). The margin to the cap is open.
   * - 35
     - Spare flops unclocked in functional mode are invisible to the clock
       checks. Sign-off's clocks check counts 5,186 clock pins on the first
       layout in both modes, the 5,176 registers and ten SRAMs, so the 134
       spare flops are in neither. Their arrival after a metal change, one
       gate delay after a leaf, is judged nowhere before that change.
     - Minor
     - The clock tree check counts the spare flops behind spare gates apart,
       and fails on any other flop that ``clk`` does not reach. A metal
       change's own sign-off times the flop that it takes into use.
     - Clock tree check's count of unclocked spare flops (160 on the final
       layout, 80 groups), and its failure on a copy with one flop's clock pin
       off its net (run r31). The arrival before a change is open.
   * - 36
     - Synthesis-only constraints that differ from sign-off's. With the
       crossing exceptions replaced by asynchronous groups, synthesis gated
       ``u_ctrl_regs.held_rdata``, the held read word that crosses into
       ``c_clk``, and it judged every enable against constraints that layout
       and sign-off never read.
     - Serious
     - Layout and sign-off read the functional mode alone, so every enable is
       timed against the constraints of the other levels, and the crossings
       are checked on the level's final netlist.
     - Sign-off crossings and slack checks of the level, both passing on the
       final layout (run r31)
   * - 37
     - More gates on the ``scan_en`` tree, whose edge no mode times. The
       tree takes 465 more test enables (385 inferred and 80 spare gates).
       Both modes hold ``scan_en`` by case analysis, so the arrival of its
       falling edge at a gate's ``SCE`` before the capture clock is not timed.
     - Minor
     - None in the flow. The ``scan_en`` tree is held to the transition limit
       of 1.0 ns in both modes.
     - Sign-off electrical check. The edge timing is open.
   * - 38
     - Lane banks gated although their enable is their lane gate's. Run r30
       found the lanes' product, term and accumulator banks loading in 0.850
       of the cycles under a lane gate open in 0.852, so gating them saves
       nothing and costs about 0.1 mW. The first synthesis gated all 960
       lane flops behind 122 gates, each an enable path and a test enable
       load.
     - Minor
     - None yet.
     - Open. A routed layout with the lane banks left ungated would settle
       it.
   * - 39
     - The fill is below the specification's 54%. The outline is the B
       stepping's, and the netlist with gates has 14% fewer cells (36,956
       against 43,193), so the floorplan projected 51.5% and would have
       stopped at its band of 52 to 56%.
     - Minor
     - The outline cannot change for a drop-in, so the level accepts a
       projected fill of 48 to 56% and reports its final fill beside 54%.
     - Floorplan check, and the final fill of 54% in the specification,
       section 16.1
   * - 40
     - Drop-in items that no check holds. The frozen check keeps the pins,
       their order, the outline and the ports. The macro places and the
       supply pins are on the drop-in list too, but only the same scripts at
       the same core place them, and the floorplan check holds macro
       orientation and roles, not places.
     - Minor
     - The drop-in check compares the ten macros' places, orientations and
       statuses and the supply pin shapes with the B stepping's final layout.
       The first full sign-off of the level also found every pin moved, since
       the pin stage placed them by the new netlist's connections, so the pin
       stage now copies each pin's shape and place from the B stepping's
       layout.
     - Drop-in check on the final layout, seen failing on a copy with a macro
       moved by one site and on one with a supply pin shape moved, and
       sign-off's frozen check of pins, pin order, outline and ports
   * - 41
     - Placed slack taken as the verdict. The low-power revision placed at
       +1.17 ns and signed off at +0.414 ns at 7.5 ns, a loss of 0.76 ns. Its
       netlist at 6.667 ns would place at about +0.34 ns, pass a placement
       screen, and sign off at about -0.42 ns, so no lever beyond the first
       would be tried.
     - Serious
     - An idea is screened at placement against +0.8 ns of placed slack on
       every group at 6.667 ns and accepted only on routed sign-off slack,
       with the clock gate checks in. The placement's repair is aimed at the
       screen. It cannot reach it on the SRAM captures (+0.511 ns, the
       macros' clock to output) nor on the CLEAN and transform groups (+0.62
       to +0.78 ns), so the level was accepted on sign-off slack alone.
     - Run r33, with the placed, tree and sign-off slack of every trial side
       by side and the path groups of the placed and signed-off layouts
   * - 42
     - The synthesis margin vanishes at the new period. The Makefile held the
       synthesis period at 6.5 ns, 0.167 ns below 6.667 ns against 1.0 ns
       below 7.5 ns. Run r09a showed synthesis at the layout period mapping
       the 48-bit peak compare as a ripple chain.
     - Serious
     - The grade is synthesized at 5.667 ns (``FAST_SYNTH_PERIOD``). Cells and
       area are counted against the power goal and the outline: 37,889 cells
       and 1,240,518 um2 against 36,956 and 1,234,110 um2 at 6.5 ns, a final
       fill of 54% and 67.309 mW in the traffic window.
     - Run r33, trials a0 and a1, with the synthesis period, cells and area
   * - 43
     - A multicycle start that is used in the next cycle. ``peak_amp`` loads
       at cycle 71 and in cycle 72 enters the detection word, while
       ``peak_index`` forms the PSF address. A multicycle path written from
       ``peak_amp`` alone would time those paths over two periods.
     - Serious
     - A multicycle path must name both ends, with a proof or bound
       assertion over exactly those endpoints. The grade closed 6.667 ns
       without one, so no multicycle path is set and every path from
       ``peak_amp`` stays single-cycle.
     - Sign-off's exceptions check on the grade (21 exceptions, the same as
       the low-power revision's functional mode) and run r33, section 5
   * - 44
     - The B stepping's west column does not fit the compact core. It needs
       1,143 um of height (six macros of 118.78 um, two gaps of 20 um and
       channels of 90, 150 and 150 um), and a 1.6:1 core within
       2,000,000 um2 is 1,103.76 um high. The plan had opened the aspect to
       1.2:1 to 2.0:1.
     - Serious
     - The outline stays 1.6:1. Two arrangements were drawn with their
       height and width tables: twiddle banks 2 and 3 in a row along the south
       edge (``south_row``) and the snapshot buffers at the north of the east
       column (``east_snapshots``), each checked by its own stack in the
       floorplan script and the floorplan check. ``east_snapshots`` was
       chosen on global-route overflow (3,007 against 19,936 tracks).
     - Run r35, sections 3 and 4, and the floorplan check of the level with
       its faulty copy of a narrowed channel
   * - 45
     - The placement screen is below the known loss to sign-off. The
       low-power revision lost 0.76 ns from placement to sign-off (run r31);
       a floorplan passing +0.5 ns would sign off near -0.26 ns, and narrower
       channels give longer detours.
     - Serious
     - Detailed routing waits for +0.8 ns of placed slack on every group with
       the placement's repair aimed at it, and for a global route with free
       tracks on every gcell edge. Trial b10 placed at +1.106 ns and signed
       off at +0.370 ns, a loss of 0.74 ns. Its global route exceeded the
       adjusted capacity by 319 tracks at placement and by 413 before
       detailed routing, each gcell edge with free tracks, so the gate of no
       overflow holds on tracks and not on the adjusted capacity.
     - Run r35, sections 5 and 6, with the placed, global-route and sign-off
       slack of every trial side by side
   * - 46
     - The outline arithmetic overshoots the locked die area. The margins are
       fixed (9.60 um east and west, 7.56 um north and south), so the plan's
       core of 1,770 by 1,106 um gives a die of 2,005,900 um2, and the
       floorplan's band of 52 to 56% stops near 74%.
     - Serious
     - The die is sized first: 292 rows by 3,679 sites, a core of 1,765.92 by
       1,103.76 um in a die of 1,785.12 by 1,118.88 um (1,997,335 um2). The
       level has bands of its own, 68 to 78% in the floorplan and 70 to 76%
       in the floorplan check (72.6% final).
     - Sign-off's die area figure of the level and its floorplan check; the
       check failed the layout under the B stepping's band (run r35,
       section 7)
   * - 47
     - The grade's rebuild is not guarded. The grade's final DEF hash stood
       only in run r34's record, and the outline was a global value of the
       flow's settings, so a change for the new level could reach the grade
       unseen.
     - Serious
     - The grade's hash joined ``signoff/released_defs.sha256`` in a commit
       of its own ahead of any flow change, and ``make signoff`` checks all
       six after the grade is built. The outline, macro arrangement, stack
       check and placement settings are level settings whose defaults are
       the B stepping's, and the per-level make rules are one template.
     - ``make check-released-defs`` over six levels, and two clean builds
       before and after the change with equal final DEFs and GDS files (run
       r35, section 8)
   * - 48
     - The synthesis period read as the layout period. Synthesis at 7.5 ns
       saves about 2% of the cells but maps the 48-bit peak compare as a
       ripple chain (run r09), and the cell budget comes from synthesis at
       6.5 ns.
     - Minor
     - The level is synthesized at 6.5 ns with the low-power revision's
       clock gating and laid out at 7.5 ns (36,946 cells, the low-power
       revision's count).
     - Sign-off's synthesized cell count of the level (run r35)
   * - 49
     - The flag's set path cannot close 7.5 ns in one cycle. The clip decision
       comes at the end of the 28-bit subtract of stage 5, and a set in the
       same cycle would add a tap, several hundred um of wire and two or
       three drive-1 spare gates, 0.5 to 0.8 ns beyond the path into
       ``residual_s6``. A gate enable on a functional enable would be worse.
     - Serious
     - Two registers on both flops of the spare group nearest the clip
       decision: a clip register on the edge of ``residual_s6``, fed from the
       clip selects near the group, and RES_SAT behind it, so that its set,
       clear and read are whole-cycle register paths. The group's gate enable
       is tied high.
     - The clip register's setup (+1.263 ns) and hold (+0.592 ns) beside the
       worst ``residual_s6`` input (+1.224 and +0.313 ns) in
       ``make compact-m1-paths`` (run r37), and the level's sign-off at
       7.5 ns
   * - 50
     - No net marks a valid stage-5 update. Stage 5 works on held data
       outside a pass and on random data after reset. Two near full-scale
       targets of opposite sign, the stronger at h = 63, clip on held data in
       cycles 2 to 4 and through a wait at step 3. Qualified with
       ``dest_write`` directly, the set misses hypothesis 0 and adds cycle
       69's stale result.
     - Serious
     - Set = registered clip bit and ``dest_write``, which is exact. The
       specification and the interface state that the set lands one cycle
       after the update.
     - ``res_sat_held`` and ``res_sat_first`` (in the run list behind
       ``+test=numeric``), the faulty copies ``unqualified`` and
       ``unregistered`` of ``make check-res-sat-faults``, and the function
       checks on the patched RTL
   * - 51
     - Linking to the nearest chain breaks chain balance. The compact
       derivative's chains are 720/720/721/720/721/720/721, and a new flop on
       chain 2, 4 or 6 makes 722.
     - Medium
     - Each new flop goes on a chain of 720 flops whose link it lengthens
       least, two different chains. Section 16.5, step 3, now says so.
     - The floorplan and scan check (chains 720/721/721/721/721/720/721/133)
       and the scan shift through all eight chains of the level (run r37)
   * - 52
     - CI's time is not planned. CI grew from 7 min 52 s with five levels to
       15 min 37 s with seven, and an eighth adds a gated synthesis, an early
       sign-off and function checks with mutants.
     - Medium
     - The syntheses that do not depend on each other run side by side with
       the base's placement, one synthesis of the patched RTL serves the
       patch stage and the early run, and CI's time is measured on an
       unloaded machine.
     - CI's time in the release record (run r38)
   * - 53
     - "Not released" for any miss contradicts the requirements, which keep
       a miss listed and let the hand-off go on.
     - Minor
     - The level is held back only where the change cannot be wired on the
       spares at all. A wired change that misses a limit after three
       attempts stays in ``signoff/pending`` and the README with its best
       figure.
     - The patch was wired on the first attempt and no limit was missed, so
       ``signoff/pending`` stays empty (runs r37 and r38)
