.. ----------------------------------------------------------------------------
.. r24_spares_libraries.rst  Spare cells, sign-off libraries and held clock routes
.. ----------------------------------------------------------------------------

=========================================================
r24: Spare cells, sign-off libraries and held clock routes
=========================================================

1. Libraries
============

The layout stages, the ECO round and the view checks read the kit's
standard-cell Liberty (0.1.4), where sign-off reads the flow platform's copy
(0.1.3). The SRAM files that sign-off reads are a copy of the platform's files
that writes ``max_capacitance`` as a number, and that copy is byte-identical to
the kit's SRAM files. The Makefile now names one folder for each kind
(``STDCELL_LIB_DIR``, ``SRAM_LIB_DIR``), and synthesis, every layout stage,
the ECO round, the clock check and the view checks read from it (commits
b6cd0f2 and d120338). The two standard-cell releases have the same 89 cells.

With the libraries alone the base layout's own figures moved as below (flow
extraction, slow corner).

==============================  =================  ==================
Figure                          Release 1.1 (r23)  Sign-off libraries
==============================  =================  ==================
Synthesized cells               43,566             43,239
Setup at 7.8 ns, flow           n/r                +0.682 ns
Clock insertion / skew (check)  2.172 / 0.348 ns   2.176 / 0.276 ns
==============================  =================  ==================

2. Spare groups
===============

The spare stage (commit 16a53fd) places 72 groups on the full-size netlist: 47
by density and 25 added for reach, 1,512 cells with their ties and
21,686 um2 (0.82% of the core). The spare check passed on the routed base,
with the farthest cell of the logic 173.6 um from a whole group, and
``make check-spares-faults`` showed it failing on both faulty copies:

.. code-block:: text

   open_input.def: spare_00_sdfrbpq_1_0/SCD taken off spare_00_low_net_0
   group_removed.def: 21 cells of spare_37 removed, the group nearest clkbuf_leaf_164_clk_trunk_5_out
   spare check fails open_input.def: FAIL: spare_00_sdfrbpq_1_0/SCD: input left open
   spare check fails group_removed.def: FAIL: _44537_ at 2011.4 406.3: no whole group within 200 um
   SPARE FAULTS PASS: both faulty layouts fail

The floorplan check first failed on the spare flops ("spare_00_sdfrbpq_1_0 has
no scan_en on SCE"), since they are scan flops out of the chains, and now
passes them to the spare check. Scan shift, the reset X check and the
equivalence of the placed netlist passed with the spares in.

3. Clock routes
===============

With the spares in, the clock check read 2.410 ns of insertion and 0.491 ns
of skew. One upper net, ``clknet_6_4__f_clk_trunk_5_out``, had 2,707 um of
wire over a half-perimeter of 702 um, and its global route already held that
detour. The routing stage's repairs had moved some of its leaf buffers while
legalizing, so the global router routed the net again on the crowded die.
The routing stage now holds every cell of every clock net (931 nets, 6,104
cells) from the first global route until detailed routing ends (commit
19002e9). Routed from the same tree database:

==============================  ==============  ===============
Figure                          Repairs free    Clock cells held
==============================  ==============  ===============
Insertion delay (check)         2.410 ns        2.128 ns
Skew (check)                    0.491 ns        0.213 ns
Setup at 7.8 ns, flow           +0.638 ns       +0.554 ns
Router violations               0               0
==============================  ==============  ===============

Routing the clock nets first in detailed routing too gave the same figures to
the picosecond, so it is not used.

4. SRAM capture registers
=========================

A whole sign-off of that base (commit 19002e9) passed every check but the
record, whose figures are release 1.1's: setup +0.434 ns at 7.8 ns, hold
+0.042 ns, 32.7 mW. The structure, equivalence and RTL checks passed with the
spares, so the configurations need no entry for them. The ECO round on it
added 96 cells (40 delay cells, 56 buffers) and left the ECO revision at
+0.125 ns of setup at 7.5 ns on sign-off parasitics, on
``u_spectrum.capture2[36]``:

.. code-block:: text

   u_spectrum.u_buffer2.u_macro/A_DOUT[36]   5.493   7.480
   rebuffer9964/Y (sg13g2_inv_8)             0.069   7.549
   rebuffer9965/Y (sg13g2_inv_2)             0.568   8.117   0.277 pF
   load_slew11842/X (sg13g2_buf_2)           0.623   8.739
   u_spectrum.capture2[36]$_DFF_P_/D                 8.745   slack 0.125

The capture register stood at y = 368.6 um, north of the macro (287.3 to
319.5 um), whose pins face south, so the wire ran round the macro's east end.
All 48 capture registers of spectrum buffer 2 were behind the macro in every
earlier release too. A first attempt moved the outputs' direct loads, which
after synthesis are buffers, and lost setup (+0.165 ns at 7.5 ns, flow). The
placement stage now follows each SRAM output through buffers and inverters
to its register and moves a register found behind the macro to 12 um in front
of the pin (commit 0989b57).

==============================  ================  ================
Figure                          Before the move   After the move
==============================  ================  ================
Capture registers moved         n/a               48
Setup at 7.5 ns, flow           +0.254 ns         +1.012 ns
ECO start setup, sign-off RC    +0.125 ns         +0.942 ns
Insertion / skew (check)        2.128 / 0.213 ns  2.090 / 0.204 ns
Farthest cell from a group      173.6 um          165.2 um
==============================  ================  ================

5. ECO round
============

The ECO round read the sign-off libraries from commit d120338 on. Against
release 1.1 (r23) its changes moved as below.

=================================  =========  ==============================  ============
Round                              Changes    Kinds                           Setup, 7.5 ns
=================================  =========  ==============================  ============
Release 1.1 (r23)                  101        26 delay cells, 75 buffers      +0.344 ns
Spares and held clock (19002e9)    96         40 delay cells, 56 buffers      +0.125 ns
Capture registers moved (0989b57)  83         37 delay cells, 46 buffers      +0.942 ns
=================================  =========  ==============================  ============

On the last base the round also reported two removed cells, ``FILLER_ANT_2``
and ``FILLER_ANT_3``. These are decap cells that the router places beside
antenna diodes; the round takes out fill around its changes, and its fill test
knew only ``sg13g2_fill_*``. Sign-off's frozen check on the same layout counted
no removed cell (``cells_removed=0``), so the round now counts decap cells as
fill (commit 94aff31). The round then left hold at +0.101 ns at the fast
corner and setup at +0.942 ns on sign-off parasitics, with no resized, moved
or removed cell and no spare touched.

6. Not run here
===============

The whole sign-off of both revisions from one commit and the release run from
a clean checkout are recorded in the runs that follow. The hand-off check's
worst difference with the sign-off libraries was not taken in this run.
