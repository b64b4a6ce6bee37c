.. ----------------------------------------------------------------------------
.. r35_compact_study.rst  Floorplan study and layout of the compact derivative
.. ----------------------------------------------------------------------------

=============================================================
r35: floorplan study and layout of the compact derivative
=============================================================

1. Question
===========

The compact derivative ``digenite_dop_compact`` must sign off the low-power
revision's function, clock gating and 7.5 ns clock in a 1.6:1 outline of at
most 2,000,000 um2, within 62.0 mW in the traffic window. The B stepping's two
macro columns do not fit a core 1,103.76 um high, so the run compares drawn
macro arrangements at placement and global route, treats the hot spots of the
better one where they are, and takes it through routing and sign-off.

Every trial was built in a build folder of its own from commit e4fd811's
scripts, with the settings of the level and the trial's own on top, and
judged as below:

.. code-block:: text

   make compact-place COMPACT_BUILD=build/compact_X COMPACT_ARRANGEMENT=... COMPACT_EXTRA="..."
   make compact-study COMPACT_BUILD=build/compact_X ...        (global route of the placed layout)
   make compact-paths COMPACT_BUILD=build/compact_X ... PATH_STAGE=place

The study's global route uses the flow's layers and layer adjustments on the
placed layout, before the clock tree. Placed slack is at the slow corner on
ideal clocks with scan flops, clock gates, 5% derates and 250 ps of setup
uncertainty, by the path groups of ``scripts/path_groups.tsv``.

2. Outline
==========

The die is the core plus 9.60 um east and west and 7.56 um north and south.
The core is 292 rows of 3.78 um by 3,679 sites of 0.48 um, 1,765.92 um by
1,103.76 um (1.5999:1, 1,949,150 um2), in a die of 1,785.12 um by 1,118.88 um,
1,997,335 um2. The synthesized netlist (6.5 ns, the low-power revision's clock
gating, 36,946 cells) projects 69.8% at the floorplan, and the final layout
fills 72.6%.

3. Arrangements
===============

Two arrangements were drawn from the data flow. Arrangement A
(``south_row``) keeps the snapshot buffers and twiddle banks 0 and 1 in the
west column and moves twiddle banks 2 and 3 into a row along the south edge,
centred under the corridor, with lane 1's channel W3 above them. Both columns
stand on the far side of W3. Arrangement B (``east_snapshots``) puts the
snapshot buffers at the north of the east column, over the spectrum buffers
and the PSF, and leaves the twiddle banks alone in the west column, so that
the corridor between the columns widens to 384.6 um.

The stack of arrangement A, south to north, is given below.

=========================  =====================  ==============================
Column                     Item                   Height (um)
=========================  =====================  ==============================
South row (1,212.96 wide)  banks 2 and 3 (MX)     118.78, 20 um gap between them
                           W3                     188.4 (at least 150)
West (784.48 wide)         bank 1 (MX)            118.78
                           W2                     188.4 (at least 150)
                           bank 0 (R0)            118.78
                           back-to-back gap       20
                           snapshot 1 (MX)        118.78
                           W1                     113.0 (at least 90)
                           snapshot 0 (R0)        118.78
East (784.48 wide)         PSF (MX), on W3        64.36
                           E2                     259.6
                           spectrum 2 (R0)        64.36
                           back-to-back gap       20
                           spectrum 1 (MX)        64.36
                           E1                     259.6
                           spectrum 0 (R0)        64.36
=========================  =====================  ==============================

The stack of arrangement B as drawn, south to north, is given below.

=====================  =====================  ==========================
Column                 Item                   Height (um)
=====================  =====================  ==========================
West (596.48 wide)     bank 3 (MX)            118.78
                       W3                     304.3 (at least 150)
                       bank 2 (R0)            118.78
                       back-to-back gap       20
                       bank 1 (MX)            118.78
                       W2                     304.3 (at least 150)
                       bank 0 (R0)            118.78
East (784.48 wide)     PSF (MX)               64.36
                       E2                     189.6 (at least 90)
                       spectrum 2 (R0)        64.36
                       back-to-back gap       20
                       spectrum 1 (MX)        64.36
                       E1                     189.6 (at least 90)
                       spectrum 0 (R0)        64.36
                       back-to-back gap       20
                       snapshot 1 (MX)        118.78
                       W1                     189.6 (at least 90)
                       snapshot 0 (R0)        118.78
=====================  =====================  ==========================

Every macro is R0 or MX with its pin edge on a channel of its own unit, has a
halo of 5 um, and every back-to-back gap is blocked whole. The floorplan
script's stack check stops the floorplan where the core is lower than the
arrangement's stack with the channel minimums (A: 1,003.9 um west and
726.2 um east; B: 795.1 um west and 805.0 um east) or narrower than its width
(A: 1,718.96 um; B: 1,531.0 um with the edge channels of section 5).

4. Placement and global route
=============================

Both arrangements were placed and routed globally at 7.5 ns. Trials a and b
ran with the first settings (placement density 0.72, no slew repair at
placement, the detection pins split between E1 and E2 as on the B stepping);
trial a2 is arrangement A again with the final settings of section 5. The
low-power revision's placement in the B stepping's frame is given for
reference (``make lp-study``).

=======  ====================  =========  ==========  =========  ============  ==========  =========
Trial    Arrangement           Overflow   Edges       Wire       Cell area     Placed      Global
                               (tracks)   short of    length     after repair  slack       route
                                          tracks      (m)        (um2)         (ns)        slack (ns)
=======  ====================  =========  ==========  =========  ============  ==========  =========
a        A ``south_row``       16,801     2,265       4.597      701,413       +0.993      -5.748
a2       A, final settings     19,936     2,418       4.709      707,605       +0.873      -2.662
b        B ``east_snapshots``  3,007      195         3.707      696,681       +0.313      -2.397
lp       B stepping's frame    190        0           3.542      700,593       +1.172      +0.781
=======  ====================  =========  ==========  =========  ============  ==========  =========

Arrangement A overflowed along a ring through the corridor and W3, where the
lanes, the transform's writes and the CLEAN datapath all pass between the
shelf of the two columns and the south row (picture
``doc/figures/compact_study_a2_congestion.png``), and its wires ran 1.1 m
longer than the low-power revision's. Arrangement B overflowed at the south
end of the corridor, where the CLEAN datapath crosses between E1 and E2
round the west ends of spectrum buffers 1 and 2, and along the west and east
edges beside the middle pairs of each column
(``doc/figures/compact_study_b_congestion.png``). Its one group under
+0.8 ns was the transform lanes (+0.313 ns): ``twiddle_reg[4]`` drove
0.211 pF with a slew of 1.332 ns. Arrangement B was taken forward. Neither
arrangement added more than 1% of cell area over the low-power revision's
placement, inside the budget of 5%.

5. Hot spots of arrangement B
=============================

Each trial below changes one cause read from the previous congestion map or
path. The overflow is over the adjusted capacity of the global route (0.65
on Metal2, 0.5 on Metal3, 0.15 above), and "short" counts the gcell edges
that have no free track left.

=======  ================================================  ========  =====  =======  =========  =========
Trial    Change                                            Overflow  Short  Wire     Placed     Global
                                                                            (m)      slack      route
=======  ================================================  ========  =====  =======  =========  =========
b2       50% blockage at the CLEAN mouth; detection pins   9,219     1,355  4.041    -3.809     -29.519
         in E1 alone; slew repair at placement
b3       as b2 without the blockage, density 0.62          11,782    1,824  4.291    +0.963     -8.318
b4       density 0.72 again; middle pairs stand back       2,726     10     3.584    +1.122     -0.172
         60 um (E3) and 40 um (W4) from the core edge
b5       E3 100 um and W4 80 um, no cells in them          1,284     0      3.571    +1.119     +0.873
b6       W1 at its minimum, E1 and E2 239.4 um             2,532     27     3.467    +1.059     +0.987
b7       twiddle middle pair 20 um above the spectrum      398       0      3.315    +0.875     +0.731
         middle pair (W3 353.7, W2 255.0 um)
b8       as b7 with 60 um between the pairs                1,243     26     3.589    +0.974     +0.854
b9       b8 with routability-driven placement              1,243     26     3.589    +0.974     +0.854
b10      b7 with a 50% blockage over the corridor's        319       0      3.494    +1.106     +0.806
         hot spot (x 700 to 890, y 420 to 530 um)
=======  ================================================  ========  =====  =======  =========  =========

The blockage of trial b2 split the CLEAN datapath across the corridor and
cost 4.1 ns of placed slack, so a blockage over the CLEAN datapath itself was
not used again. At density 0.62 (b3) the cells spread over the whole free
area, the wires grew 16% and the CLEAN datapath's crossing between E1 and E2
overflowed at both west ends. The E1-E2 crossing was the cause: with the
middle pairs standing back from the core edge (b4, b5) the CLEAN datapath
routes round both ends, and the edge channels need 100 um and 80 um once no
cell takes their tracks. The CLEAN datapath had spilled into W1 (b5), which
holds only the snapshot registers, so W1 went to its minimum (b6), and the
corridor then narrowed at the height where both middle pairs stood in at
once, which staggering the pairs cured (b7). Wider stagger moved the
transform's cluster with it (b8). The routability option of the placer changed
nothing (b9 equals b8 to the byte), so it was not kept. The partial blockage
over the transform's cluster in the corridor (b10) is the chosen floorplan
(``doc/figures/compact_study_b10_congestion.png``).

6. Routing and sign-off
=======================

Trial b10 was taken through the clock tree and routing. The placed, global
route and sign-off figures are given side by side below.

==========================================  ===========================
Figure                                      Trial b10
==========================================  ===========================
Placed slack, every group                   +1.106 ns, no group under +0.8
Placed global route                         319 tracks over the adjusted
                                            capacity, every edge with
                                            free tracks
Global route of the routing stage           16,687 tracks in the first
                                            routes, 323 after 26 rounds,
                                            413 after the repairs' last
                                            incremental route, every
                                            edge with free tracks
Flow's setup / hold on extracted routes     +0.434 / +0.140 ns
Router and antenna violations               0 / 0
Sign-off setup / hold (slack, clocks)       +0.370 / +0.097 ns
==========================================  ===========================

The loss from placement to sign-off is 0.74 ns, against 0.76 ns on the
low-power revision (run r31). Detailed routing started with the adjusted
capacity exceeded on 345 gcell edges by 413 tracks, each edge with free tracks
left, as the low-power revision's did with 175 tracks in release 1.4. No
gcell edge was short of tracks. The gate of no overflow at all is therefore
met on tracks, not on the adjusted capacity, and the README lists this.

The level's make settings are trial b10's, and ``make compact`` in the working
build rebuilt b10's final DEF byte for byte. Its first whole sign-off, with
``--record``, gave SIGNOFF PASS (30 passed):

.. code-block:: text

   figures: bench_cycles_per_bin=1154 synth_cells=36946 die_area_um2=1.9973e+06
   core_area_um2=1.9492e+06 cell_area_um2=7.4384e+05 wire_length_um=2.6325e+06
   power_mw=59.162 period_ns=7.5 setup_slack_ns=0.36966 hold_slack_ns=0.096755
   SIGNOFF PASS digenite_dop_compact: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path is the CLEAN power stage (``residual_s6[17]`` to
``square_q_low[34]``) and the worst hold path enters spectrum buffer 2's data
input. Against the low-power revision (run r32) the wires are 4.9% shorter
(2.632 m against 2.767 m) and the cells 2.2% smaller (743,835 against
760,370 um2), and the power in the traffic window is 0.12 mW higher (59.16
against 59.04 mW). The SRAMs draw 14.26 mW and the clock network 10.03 mW of
it. No power was saved, so fewer wires did not pay off in the traffic window,
where the SRAMs and the clock tree dominate. Over the whole workload the
layout draws 23.521 mW (``signoff/analysis/compact_whole_run.toml``, power
check alone) against the low-power revision's 23.66 mW (run r31), 0.14 mW
less.

The views of the level were written in the working build (``make
views-compact``) and passed every view check: the Liberty checks at three
corners, the abstract check and the constraint checks of both modes at three
corners.

The mean arrivals at the registers are 1.956, 1.247 and 0.849 ns for ``clk``
and 0.377, 0.243 and 0.163 ns for ``c_clk`` at the slow, typical and fast
corners. The static IR drop is 0.097% (1.16 mV). The electrical check found no
pin over its transition limit, the closest being an SRAM data input at
0.382 ns against its 0.595 ns, so no pin reaches 0.79 ns against the
specification's 1.0 ns.

7. Checks of the level
======================

``make signoff-checks-compact`` passed on the final and placed layouts. The
clock tree check read an insertion delay of 2.140 ns and a skew of 0.275 ns,
with 114 spare flops behind spare gates counted apart. The floorplan check
passed every item with the level's band of 70 to 76% (72.6%) and the stack of
``east_snapshots`` (W1 89.1, W2 255.4, W3 349.9, E1 241.8, E2 238.0 um, each
at most one row under its planned width), and the scan shift passed through
chains of 720/720/721/720/721/720/721/133 flops on both netlists. The spare
check found 57 groups reaching every cell within 169.7 um. Both netlists were
proved equivalent to the RTL with the gating hints. Every faulty copy failed
as below.

.. code-block:: text

   clock tree check fails sram_clock_open.def: FAIL u_twiddle.u_bank2.u_macro/A_CLK is on no net
   floorplan check fails channel_narrowed.def: FAIL  core_height  ... W2 is 60.0 um, below 150 um
   floorplan check fails pin_north.def: FAIL  pin_sides  s_bin[0] on the north edge, not west
   spare check fails open_input.def: FAIL: spare_00_slgcp_1_0/GATE: input left open
   spare check fails group_removed.def: FAIL: clkbuf_0__01110_ at 131.0 451.7: no whole group within 200 um
   spare check fails gate_enable_high.def: FAIL: spare_00_slgcp_1_0/GATE: enable not tied low
   clock gate check fails test_enable_moved.def: FAIL: gate clockgate$_1 has its test enable on _02223_, not on scan_en
   clock gate check fails gate_removed.def: FAIL: synthesis gate clockgate$_99 is not in the layout
   port check fails port_renamed.def: FAIL: port c_ack: None here, ('OUTPUT', 1) in the reference

The floorplan check with the B stepping's band and stack (the check's
settings before this level) failed the compact layout on two items,
utilization (72.6% against 52 to 55%) and core height (1,103.76 um against
1,150 um). The first version of the clock tree check crashed on the faulty
copy instead of naming the open pin, and now reports it.

8. Released levels
==================

The six released levels were built from empty build folders in two clean
clones, one of commit 19ba6c0 (release 1.5's scripts) and one of commit
e4fd811 (the make template and the level settings), each with ``make m1 lp
fast gds eco`` at eight threads. Both gave the same final DEFs, equal to
``signoff/released_defs.sha256``, and the same GDS files, equal to run r34's
sums:

.. code-block:: text

   c6069747...0d04467  digenite_dop         5d0edf94...f696b669  digenite_dop_eco
   074d5603...eb8b586  digenite_dop_m1      22209290...00f5a614  digenite_dop_eco_m1
   8186abb0...e7774aaa3 digenite_dop_lp     624ce3fe...b515d40b4 digenite_dop_fast

Under the template the sub-make lines of the low-power revision and the grade
carry the same variables with the same values as before, in another order
(``make -n``).

9. Not run
==========

The trials' power and sign-off were not run, but for b10's slack check ahead
of the level's build. The placement with ``-routability_driven`` (b9) was
read only at global route. No third arrangement was drawn.
