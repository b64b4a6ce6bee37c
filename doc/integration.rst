.. ----------------------------------------------------------------------------
.. integration.rst  Notes for the SoC integration
.. ----------------------------------------------------------------------------

==============================
Digenite-DOP Integration Notes
==============================

1. Instances
============

Two revisions of the block are handed over. The base revision runs ``clk`` at
7.8 ns (128.2 MHz). The ECO revision runs it at 7.5 ns (133.3 MHz) for the B
stepping, and was made from the base's routed layout by a timing ECO round that
only added, resized or moved standard cells. Both revisions have the same
netlist function, pins, outline, macro placement and clock tree, so either one
drops into the same place in the SoC. Release 1.3 adds metal revision 1 of each
revision, with STATUS.DET_STALL (section 11). Release 1.4 adds a low-power
revision of the B stepping (section 12), release 1.5 a 150 MHz grade
(section 13), release 1.6 a compact derivative (section 14), and release 1.7
its metal revision 1, with STATUS.RES_SAT (section 15). Release 1.8 lays all
eight levels out again, because the registers that decide the writes of the
twiddle banks and the PSF macro now take the main reset as a synchronous
clear. The pins stay on their edges and in their regions, but their places
differ from release 1.7's, so the SoC takes them from the release 1.8
abstracts. The differences between the base revision and the ECO revision are
given below.

.. table:: Differences between the revisions

   ==============================  ===========================  ===========================
   Item                            Base (``digenite_dop``)      ECO (``digenite_dop_eco``)
   ==============================  ===========================  ===========================
   ``clk`` period                  7.8 ns                       7.5 ns
   Changed instances               none (the start)             8 added hold cells (2
                                                                delay cells, 6 buffers),
                                                                none resized or moved
                                                                (0.015%)
   Hold slack, fast corner         +0.073 ns                    +0.102 ns
   Setup slack, slow corner        +0.924 ns at 7.8 ns          +0.624 ns at 7.5 ns
   Worst transition, slow corner   0.907 ns (limit 1.0 ns)      0.907 ns (limit 1.0 ns)
   Power on the workload           32.9 mW at 7.8 ns            33.8 mW at 7.5 ns
   Views                           ``make views``               ``make views-eco``
   ==============================  ===========================  ===========================

The figures come from the sign-off of run r40 on the layouts of release 1.8.
The views of both revisions were written from those layouts by ``make views``
and ``make views-eco`` of section 5 and passed every view check.

The SoC carries four instances of ``digenite_dop``. Each serves 16 of the 64
virtual channels over 256 range bins, which is 4,096 bins a frame. The channel
field ``s_bin[11:8]`` carries the channel number within the instance (0 to 15),
so the SoC routes each group of 16 virtual channels to its own instance and adds
the instance number back to the bin of each detection. The four instances use
the same hard macro and views. Ports, registers and every
rule seen at them are specified in the Digenite-DOP Interface.

The pins are placed by function, as given below.

=========================  =========  =============================================================
Ports                      Edge       Position
=========================  =========  =============================================================
``clk``, ``rst_n``         West       135 um and 145 um above the southwest corner
``s_*``                    West       Upper part, between the snapshot memories
``d_*``                    East       Along the CLEAN side
``c_*``, ``scan_*``        South      Middle of the edge, under the control block
``VDD``, ``VSS``           Top        TopMetal2 straps across the whole block
=========================  =========  =============================================================

2. Clocks and resets
====================

The clocks and resets to be provided are given below.

================  =========================================  ===================================
Pin               Functional mode                            Scan shift mode
================  =========================================  ===================================
``clk``           128.2 MHz (base), 133.3 MHz (B stepping)   25 MHz
``c_clk``         50 MHz, asynchronous to ``clk``            25 MHz
``rst_n``         Active low, asserted asynchronously        Taken directly by the registers
``c_rst_n``       Active low, asserted asynchronously        Taken directly by the registers
================  =========================================  ===================================

Each reset must stay low for at least 4 cycles of ``clk`` and 4 cycles of
``c_clk``, which is 80 ns at the nominal clocks. The block synchronizes the
release itself, so the resets may be released in any order and at any time. The
control master is expected to share ``c_rst_n``.

The block's clock tree is built for at most 3.0 ns of insertion delay and 0.6 ns
of skew at the slow corner, in both revisions. The SoC must balance ``clk`` so that the
mean arrival at the block's registers equals the arrival at the registers of the
range-FFT block, the radar cube memory path and the detection-list block. The
measured mean arrival of each revision is given below for the SoC's tree.

.. table:: Mean clock arrival at the block's registers

   =============  =========  ===============  ===============  ===============
   Revision       Clock      Slow (ns)        Typical (ns)     Fast (ns)
   =============  =========  ===============  ===============  ===============
   Base (7.8 ns)  ``clk``    1.928            1.234            0.845
   Base (7.8 ns)  ``c_clk``  0.405            0.258            0.172
   ECO (7.5 ns)   ``clk``    1.928            1.234            0.845
   ECO (7.5 ns)   ``c_clk``  0.405            0.258            0.172
   =============  =========  ===============  ===============  ===============

The arrivals were measured by sign-off in run r40 on extracted wires, with
maximum RC at the slow corner and minimum RC at the fast one. The ECO round
held the clock tree, so both revisions give the same arrivals to within 1 ps.
At the slow corner the ``clk`` arrival is 13 ps earlier than release 1.7's
(1.928 against 1.941 ns), and the SoC's tree is balanced to the figures above.
The block's own clock check reads an insertion delay of 2.108 ns and a skew of
0.217 ns at the slow corner over all 5,214 ``clk`` sinks of the base revision,
the ten SRAM clock pins and 162 spare flops included, and the same figures on
the ECO revision (run r40). The hand-off SDC of section 5 carries the early
and late arrival at each corner.

3. Port budgets
===============

The block's port constraints are set against the mean clock arrival at its
registers, so the neighbours' clock is taken as balanced with the block's at
every corner. The SoC's side of each port path may use the external delay given
below, counted from that same balanced edge.

=========  ================================  ================  ================
Ports      External delay                    At 7.8 ns         At 7.5 ns
=========  ================================  ================  ================
``s_*``    45% of the ``clk`` period         3.51 ns           3.38 ns
``d_*``    40% of the ``clk`` period         3.12 ns           3.00 ns
``c_*``    8 ns of the ``c_clk`` period      8 ns              8 ns
=========  ================================  ================  ================

The inputs are characterized with an ``sg13g2_buf_4`` driver and the outputs with
a 20 fF load. ``d_ready`` is the one input that reaches logic before a register,
so the detection-list block should drive it from a register.

4. Reset and programming sequence
=================================

After power-up the twiddle and PSF memories hold no defined data, and the block
emits no detection until the thresholds are programmed. The block is brought up
in the steps below.

1. Assert ``rst_n`` and ``c_rst_n`` for at least 80 ns with both clocks running,
   then release them.
2. With CONTROL.ENABLE at its reset value of 0, write the 2,048 twiddles to
   0x000 to 0x7FF and the 64 PSF words to 0x800 to 0x83F.
3. Write the eight zone thresholds to 0xC08 to 0xC0F and the iteration limit to
   MAX_ITER (0xC02).
4. Read STATUS (0xC01), check that ACCESS_ERR, ADDR_ERR and CFG_ERR are 0, and
   clear any flag by writing 0x3E.
5. Write 1 to CONTROL (0xC00). The block then accepts samples.

Thresholds and MAX_ITER may be changed at any time, and they apply from the next
bin that enters CLEAN. To reload the twiddles or the PSF, write 0 to CONTROL,
poll STATUS until BUSY is low (``d_ready`` must let the detections drain), load
the memories and write 1 to CONTROL again. An open segment continues where it
stopped.

5. Hand-off views
=================

``make views`` writes the views of the base revision under
``build/digenite_dop/views/``, and ``make views-eco`` those of the ECO revision
under ``build/digenite_dop_eco/views/``. Each target prints the file list with
sizes at its end, and fails on a missing or empty view. The views are listed
below.

=============  ===================================================================
View           Contents
=============  ===================================================================
GDS            Layout of the block, with the SRAM macros merged in
LEF            Abstract with pins, outline and obstructions over every layer
Liberty        Timing model at the slow (1.08 V, 125 C), typical (1.20 V, 25 C)
               and fast (1.32 V, -40 C) corners
Netlist        Routed Verilog netlist with the scan chains stitched
SPEF           Parasitics of each corner: maximum RC at slow, nominal at
               typical, minimum RC at fast
SDC            Constraints of the ``func`` and ``shift`` modes, one file for
               each mode and corner
=============  ===================================================================

Each Liberty model is written in a session that holds only its own corner, with
that corner's parasitics from the sign-off extraction, and from constraints
without a driving cell on the clock port, because a driving cell would enter
every arc. The models are abstracts of the block, so timing at the SoC from
them is an estimate until the SoC's own flat or hierarchical sign-off. They
leave out the exceptions that end on a clock (the bounds of the control-port
crossing), so their arcs there may be tighter than the block's own constraints.

The hand-off SDC is given as one file for each mode and corner, named
``digenite_dop_<mode>_<corner>.sdc``. Each file serves only the corner that it
names, and was written in a session that held only that corner, as listed below.

==================================  ======================  ===============================
File                                Corner                  Liberty and parasitics
==================================  ======================  ===============================
``digenite_dop_<mode>_slow.sdc``    Slow (1.08 V, 125 C)    Slow, maximum RC extraction
``digenite_dop_<mode>_typ.sdc``     Typical (1.20 V, 25 C)  Typical, nominal RC extraction
``digenite_dop_<mode>_fast.sdc``    Fast (1.32 V, -40 C)    Fast, minimum RC extraction
==================================  ======================  ===============================

The block's own constraints set each port delay against the clock arrival at a
reference register, the register nearest the mean arrival of section 2. In the
hand-off SDC every delay is a plain number against the clock edge at the
block's clock port, and it holds the reference register's arrival at the
file's own corner. The arrival at the fast corner is less than half of that at
the slow corner, so a file applied at another corner shifts every port delay
by up to 1.1 ns. The slow corner's figures applied at the fast corner would
show about 1.1 ns of input hold slack that the block does not have.

The on-chip variation of the clock path is carried by the early and late
arrivals, which include the block's 5% derates. An input's ``-max`` delay holds
the late arrival and its ``-min`` delay the early one, as the block's own
timing takes them. An output's ``-max`` delay holds the early arrival and its
``-min`` delay the late one, which are the edges that a register outside the
block sees first for setup and last for hold. A delay that the block sets for
both sides is written as a ``-max`` and a ``-min`` delay, and every figure is
rounded away from the optimistic side. The header of each file gives the mode,
the corner, the clock periods, the reference registers and their arrivals.

Every other constraint of the mode is kept as the block is signed off with it.
These are the clocks and their uncertainty, the derates, the case analysis,
the exceptions, the transition limit, the 20 fF output load and the
``sg13g2_buf_4`` driving cell on every input. The driving cell stays on the
clock ports too, because the arrivals were measured with it.

The views check times each file on the final netlist with its own corner's
Liberty and extraction, and times the block's own constraints in a separate
session in the same way. It compares the worst setup and hold slack of every
port, and fails where the hand-off reads more than 10 ps more slack than the
block's own constraints, or where only one of the two sessions times a path.
Input paths read the same slack under both. In the base and ECO revisions,
output paths read up to 0.193 ns less slack at the slow corner and 0.085 ns
less at the fast corner (run r40). On the other levels they read at most
0.201 ns and 0.088 ns less, both on the compact derivative's metal revision.
This is the spread between the reference register's early and late arrival,
because the block's own timing takes the late arrival for an output's setup
check and the early one for its hold check.

6. Power
========

The supplies are ``VDD`` and ``VSS`` at 1.2 V nominal (1.08 V at the slow corner).
Their pins are the block's east-west TopMetal2 straps, which run across the whole
block at a pitch of 75 um. The SoC's TopMetal2 supply straps are aligned with
these pins and connect over their length. The block obstructs every other part
of Metal1 to TopMetal2.

The static IR drop is computed at the workload's power with each rail fed over
all 51 of its TopMetal2 pin shapes, which assumes the SoC's straps join them
along their length. On the worse rail (``VDD``) it is 0.54 mV (0.045%) in the
base revision and 0.56 mV (0.046%) in the ECO revision (run r40), against the
limit of 3% per rail. The SoC's own drop to the pins adds to it and must be
budgeted by the SoC. Power on the sustained workload at the typical corner is
32.9 mW at 7.8 ns and 33.8 mW at 7.5 ns (run r40), 2.1 mW of it in the SRAMs,
whose power comes from their Liberty tables.

7. Scan
=======

Full scan uses eight chains through ``scan_in[7:0]`` and ``scan_out[7:0]``.
Chains 0 to 6 shift on ``clk`` and chain 7 on ``c_clk``, so the tester drives
both clocks at 25 MHz in shift mode. ``scan_mode`` is held at 1 for test and at 0
in functional use, where ``scan_out`` is held low. ``scan_en`` is 1 while
shifting and also enables every clock gate. In scan mode the reset pins reach the
registers directly. The chain lengths are listed in the Digenite-DOP
Specification, section 13, and the chain order is that of the hand-off netlist.

8. Spare cells
==============

Both revisions carry the same 81 spare groups in the same places (run r40),
for a functional change that is to be made in the metal layers alone. Each
group holds two scan flops with reset, two NAND2, two NOR2, an AOI21, an
OAI21, an XOR2, an XNOR2, a 2:1 mux, two INV1, an INV4, a BUF1, a BUF4 and
five tie cells. Every standard cell of the logic has a whole group within
200 um, and the farthest lies 157.1 um from one. The groups cover the empty
rows as well as the placed logic. The mix, the siting and the rules for using
a spare are given in the Digenite-DOP Specification, section 14, and the
places of every spare cell in the spare check's report (``spares.rpt`` of
``make check-spares``). The spare cells appear in the views as follows.

===========  ===================================================================
View         Spare cells
===========  ===================================================================
Netlist      Instances ``spare_<group>_<cell>_<n>`` with every input on a tie
             net of the group and every output open; the flops' ``CLK`` on
             leaf nets of the ``clk`` tree
GDS, SPEF    Drawn and extracted like any other cell
LEF          Not visible; they lie under the block's obstructions
Liberty      No arc: no spare output reaches a port, and the spare flops are
             162 of the ``clk`` sinks behind the tree
SDC          No constraint names them
===========  ===================================================================

A change that uses a spare flop must also stitch it into a scan chain, as the
specification describes, or the chain lengths of section 7 stay as they are
and the flop is not scanned.

9. Control port crossing
========================

The control port runs on ``c_clk``, asynchronous to ``clk``. Each access is a
four-phase handshake on ``c_req`` and ``c_ack``, whose levels cross between the
clocks through two-flop synchronizers. The request words and the read word are
held stable from before their level rises until the acknowledge, so they need
no synchronizer. After ``c_rst_n`` rises, the first request taken is one that is
high at the 4th ``c_clk`` edge. The block's constraints bound every path between
the two clocks, in both directions, to one ``clk`` period, and the paths from
``rst_n`` and ``c_rst_n`` to one period of their own clock.

10. Not checked
===============

The items below were not checked by the block's sign-off, and are the SoC's.

* DRC density rules, which the chip checks after its fill.
* The inside of the ten SRAMs, which are black boxes to DRC and LVS.
* Glitches on clocks and resets in the equivalence proofs, and the crossing
  paths at the SoC level beyond the bounds above.
* Timing of the block inside the SoC with the SoC's clock tree. Figures from
  the Liberty models are estimates.

11. Metal revision 1
====================

Release 1.3 adds metal revision 1 of each revision. A metal revision keeps
the base layers of its revision's layout, so the same base-layer masks serve
both, and only the metal masks differ. The levels are given below.

.. table:: Levels of the two revisions and their metal revisions

   =======================  ==========================================  =======  ========================
   Level                    Layout                                      Clock    Views
   =======================  ==========================================  =======  ========================
   ``digenite_dop``         Base revision                               7.8 ns   ``make views``
   ``digenite_dop_eco``     B stepping (ECO revision)                   7.5 ns   ``make views-eco``
   ``digenite_dop_m1``      Metal revision 1 of the base revision       7.8 ns   ``make views-m1``
   ``digenite_dop_eco_m1``  Metal revision 1 of the B stepping          7.5 ns   ``make views-eco-m1``
   =======================  ==========================================  =======  ========================

Each metal revision has the setup slack of its revision (+0.924 ns on the
base revision, +0.624 ns on the B stepping) and a worst transition of
0.908 ns at the slow corner. Its hold slack is +0.073 ns on the base revision
and +0.100 ns on the B stepping, and its power on the workload is 1.3 uW
above its revision's (run r40).

11.1 Register change
--------------------

Metal revision 1 adds STATUS bit 6, DET_STALL. It is sticky, cleared by a
write of 1, and 0 after reset. It is set in every ``clk`` cycle in which CLEAN
has a detection to emit and the detection output (the FIFO and the output
register) has no room for it, which happens only while ``d_ready`` is held
low. A bin can then take longer than its 1,168-cycle budget. A set wins over a
clear in the same cycle, as for the other flags. Bits 31:7 read as 0. In the
base revision and the B stepping bit 6 reads as 0 and a write to it is
ignored. The Digenite-DOP Interface, section 6.3, gives the full definition.
Nothing else changes at the ports or in the register map.

11.2 Views
----------

``make views-m1`` and ``make views-eco-m1`` write the views of the metal
revisions under ``build/digenite_dop_m1/views/`` and
``build/digenite_dop_eco_m1/views/``, with the same files and checks as
section 5. The cell and module names stay ``digenite_dop``, and the pins, the
outline and the abstract are those of its revision, so a metal revision drops
into the same place in the SoC. The Liberty models and parasitics are the
metal revision's own. The netlist holds the 16 spare cells in use (one flop,
nine gates and six tap buffers, in groups 6, 17, 18, 19, 33, 34 and 35) under
their spare names, for example ``spare_18_sdfrbpq_1_0``, the register of
DET_STALL. Scan chain 0 holds 721 flops. After the change 74 groups stay
whole, and 2,914 cells lie more than 200 um from one (the farthest 292.2 um).

11.3 Telling the revisions apart
--------------------------------

The block has no identification register, and a metal revision changes no
address. The SoC must therefore record the revision itself, in its own
revision or chip identification register, whose metal-programmable value
changes with the same metal masks. Software that has no such register can tell
the two apart by the flag. With a bin whose detections outnumber the output's
room (more than five) and ``d_ready`` held low until CLEAN waits, a read of
STATUS returns bit 6 as 1 on a metal revision and as 0 on its revision. On the
views, a metal revision is told by its level name in the hand-off folder and by
its layout checksums (section 11.4).

11.4 Layout checksums
---------------------

The merged GDS is written without the build time in its headers, so a rebuild
from the committed files gives the same SHA-256 sum. Every level of release
1.8 is laid out anew, so no sum of an earlier release applies. The SHA-256
sums of the final DEF of each level, measured in run r40, are given below.
``signoff/released_defs.sha256`` holds them, and ``make check-released-defs``
compares a rebuild with them.

.. table:: SHA-256 of the final DEF of each level (run r40)

   ===========================  ================================================================
   Level                        Final DEF
   ===========================  ================================================================
   ``digenite_dop``             b3af5dd0262749ddeca5981dcb9898155d18faaf111d3c5908c73e20f3f71b26
   ``digenite_dop_eco``         6908241d5754a04294dbae96b7610c576f2bab98c0cc66bfa316a5e13dbe45ed
   ``digenite_dop_m1``          07f5fa51cb8a84de65b3b5546d9de61c1832713d62ffd8ef54c26d62f99baa69
   ``digenite_dop_eco_m1``      4d43c174ca4a9ebbb983afc770becf27265cabcd03d1b16b1ede78d88929aa88
   ``digenite_dop_lp``          a35dabde5b7b43ff09ae376192fcfd19227292efe266d4f19a6b4b94f03097e3
   ``digenite_dop_fast``        cb6187a27e7eb56037beccdc2eed10181e3eb12fc3464055cb5ebb9e8fae23d5
   ``digenite_dop_compact``     afe202cbe2596cf2a6bbe41202b577b6bf200b74802f4cf2da51a9afdf26e542
   ``digenite_dop_compact_m1``  533e239ad28fca79264c353048a0f286bc5e3c0197f2d3c42fc9335956d7a5a9
   ===========================  ================================================================

The SHA-256 sums of the merged GDS of each level, measured in run r40, are
given below.

.. table:: SHA-256 of the merged GDS of each level (run r40)

   ===========================  ================================================================
   Level                        Merged GDS
   ===========================  ================================================================
   ``digenite_dop``             368d51309b0280c21ef610b653767c0b6838b421b5f84ea031d5b5ecb96fc021
   ``digenite_dop_eco``         18d4694060b0cce53a3318f5ce29aa09cae07c3163abcb81a4deb4cb55e2353d
   ``digenite_dop_m1``          8729b119b6db9b3f69dc4d46b56c74dc3b532821afe42f4ddf6d0d3a6f98561c
   ``digenite_dop_eco_m1``      bdd7f7e4ca3702709accfa6aba602f28f780b606fe5a8a7e6455df9e2f8842ea
   ``digenite_dop_lp``          1fbd46b3d8aeda4aaaa9d0f2838dbf684b902d3800a528d021ea72e95b52ae38
   ``digenite_dop_fast``        f7c820ce318f5658636d59c74d54479efceedee4a5c6373e0a7e5c533c1f12b7
   ``digenite_dop_compact``     c21b30900b8ad23d17b82f6573d0f3801f010045890c776cdc592f5a2d19b259
   ``digenite_dop_compact_m1``  be81912d282b1e1d5d1513cdb0b71a32a56dc9aa2427ee8907f2860a938cd884
   ===========================  ================================================================

12. Low-power revision
======================

Release 1.4 adds ``digenite_dop_lp``, a low-power revision of the B stepping
at 7.5 ns (133.3 MHz). It carries the function of metal revision 1,
STATUS.DET_STALL included, and it is laid out anew, with register clock gates
that synthesis infers from the register enables and a clock tree built for
them. All its masks are new. It drops into the place of the B stepping in the
SoC, with the items below unchanged.

* The outline, the pins, their order and shapes, and the ports.
* The macro places and orientations, and the ``VDD`` and ``VSS`` pins.
* The register map and the function at the ports of metal revision 1 of the
  B stepping (section 11.1), and the port budgets of section 3.
* The scan ports and the eight chains, with 720 or 721 flops in each of chains
  0 to 6 and 133 in chain 7 (720/720/721/720/721/720/721/133). The chain
  order is the level's own.
* The balance of the SoC's clock tree, which is built to the B stepping's
  arrivals (section 12.2).

12.1 Power
----------

The power of the low-power revision is compared with the B stepping's metal
revision below. The figures come from sign-off's power check on the sustained
workload at 7.5 ns and the typical corner, averaged over the traffic window,
in which the engine runs bins, and over the whole run, which starts by loading
the coefficients with the engine idle. The traffic window is the figure for a
product that loads its coefficients once and then runs frame after frame.

==================================  ===========================  ===========================
Figure                              B stepping, metal revision   Low-power revision
                                    1 (``digenite_dop_eco_m1``)  (``digenite_dop_lp``)
==================================  ===========================  ===========================
Power in the traffic window         69.25 mW                     59.84 mW
Power over the whole run            33.79 mW                     24.70 mW
Static IR drop, worst rail          0.046%                       0.142%
==================================  ===========================  ===========================

The figures come from run r40, except the B stepping's traffic-window figure,
which comes from run r30 on the layout of release 1.3 and was not measured
again.

The goal in the traffic window is at most 62.0 mW. The whole-run figure falls
further than the window's (by 27% against 14%), since the gates also stop the
units that idle while the coefficients load. It comes from the power check
alone, run with ``signoff/analysis/lp_whole_run.toml``, which takes the B
stepping's limits without a window on the level's layout. The SoC's own drop
to the supply pins adds to the block's drop, as in section 6.

12.2 Clock arrivals
-------------------

The clock tree is the level's own, and its mean arrival at the registers lies
within 50 ps of the B stepping's at every corner. The SoC's tree is therefore
built to the B stepping's arrivals of section 2. The measured arrivals of
both, from sign-off in run r40, are given below (ns).

.. table:: Mean clock arrival at the low-power revision's registers

   =========  =====================  ======  =======  ======
   Clock      Revision               Slow    Typical  Fast
   =========  =====================  ======  =======  ======
   ``clk``    B stepping             1.928   1.234    0.845
   ``clk``    Low-power revision     1.935   1.237    0.846
   ``c_clk``  B stepping             0.405   0.258    0.172
   ``c_clk``  Low-power revision     0.375   0.240    0.161
   =========  =====================  ======  =======  ======

The ``clk`` arrivals lie 7, 4 and 1 ps after the B stepping's at the slow,
typical and fast corners, and the ``c_clk`` arrivals 29, 17 and 11 ps before
them. The block's own clock check reads an insertion delay of 2.216 ns and a
skew of 0.316 ns at the slow corner, against the caps of 3.0 ns and 0.6 ns
(run r40), with the 176 spare flops behind their closed spare gates not
counted. The detection output registers stand behind clock gates and come
latest among the port registers at the slow corner. The hand-off SDC carries
the early and late arrival at each corner, as for the other levels.

12.3 Spare cells
----------------

The low-power revision has 88 spare groups of its own, placed apart from the B
stepping's (run r40). Every standard cell has a whole group within 200 um,
the farthest at 160.5 um. Each group holds the cells of section 8 and a clock
gate (``sg13g2_slgcp_1``) ahead of its two flops, with a fifth low tie. The
gate's enable is tied low, so the spare flops are not clocked in functional
mode. In shift the test enable opens the gate. A metal change that takes a spare flop
into use moves the gate's enable to the group's high tie, or to a functional
enable, and wires the flop as before. The Digenite-DOP Specification, section
16.5, gives the steps. In the netlist the gates are named
``spare_<group>_slgcp_1_0``, and the Liberty models have no arc through them.

12.4 Telling the revisions apart
--------------------------------

The low-power revision has the same function and registers as metal revision
1 of the B stepping. No register differs, and software cannot tell the two
apart. The SoC records the revision in its own revision or chip
identification register, as in section 11.3. On the views, the level is told
by its name in the hand-off folder and by its GDS and DEF checksums of run r40
(section 11.4). On silicon it differs by its power in operation.

12.5 Views
----------

The hand-off views are written as for the other levels, with the files and
checks of section 5. The Liberty models, the parasitics and the hand-off SDC
hold the level's own arrivals and delays. The netlist holds the inferred clock
gates, whose test enables are on ``scan_en``, so ``scan_en`` enables every
clock gate in shift, as section 7 states.

13. 150 MHz grade
=================

Release 1.5 adds ``digenite_dop_fast``, a grade of the block that runs ``clk``
at 6.667 ns (150 MHz). It serves 4,096 bins of 1,168 cycles at most in
31.9 ms, so one instance fits a frame of 33.3 ms (30 frames a second), which
the B stepping at 133.3 MHz does not (35.9 ms). It carries the function of
metal revision 1, STATUS.DET_STALL included, with the low-power revision's
register clock gates, and it is laid out anew, so all its masks are new. It
drops into the place of the B stepping with the items of section 12 unchanged:
outline, pins and their order, ports, macro places and orientations, supply
pins, register map, scan ports and the eight chains (720/720/721/720/721/720/
721/133 flops).

13.1 Clock and what the SoC changes
-----------------------------------

The SoC's clock controller gives the block's ``clk`` at 150 MHz instead of
133.3 MHz. ``c_clk`` stays at 50 MHz and scan shift at 25 MHz. The grade's
arrivals lie within 50 ps of the B stepping's at every corner (section 13.3),
so the SoC's tree stays built to the B stepping's arrivals. The radar cube
memory and the detection-list block must meet the port budgets below at the
new period.

13.2 Port budgets
-----------------

The port budgets are the same fractions of the period as the B stepping's.
The figures at 6.667 ns are given below, counted from the mean clock arrival
at the block's registers.

=============  =======  ================================  ==================  ================
Ports          Clock    External delay                    Inside the block    At 7.5 ns
=============  =======  ================================  ==================  ================
``s_*``        clk      45% of the period, 3.000 ns       3.667 ns            4.125 ns
``d_*``        clk      40% of the period, 2.667 ns       4.000 ns            4.500 ns
``c_*``        c_clk    8 ns of 20 ns                     12 ns               12 ns
=============  =======  ================================  ==================  ================

13.3 Clock arrivals
-------------------

The mean arrivals at the grade's registers, measured by sign-off in run r40,
are given below beside the B stepping's (ns). The ``clk`` arrivals lie 39, 29
and 23 ps after the B stepping's at the slow, typical and fast corners, and
the ``c_clk`` arrivals 23, 12 and 7 ps before them. Every figure lies within
50 ps of the B stepping's, so the SoC's tree is built to the B stepping's
arrivals, as for the low-power revision (section 12.2).

.. table:: Mean clock arrival at the 150 MHz grade's registers

   =========  =====================  ======  =======  ======
   Clock      Revision               Slow    Typical  Fast
   =========  =====================  ======  =======  ======
   ``clk``    B stepping             1.928   1.234    0.845
   ``clk``    150 MHz grade          1.968   1.262    0.867
   ``c_clk``  B stepping             0.405   0.258    0.172
   ``c_clk``  150 MHz grade          0.382   0.245    0.165
   =========  =====================  ======  =======  ======

The block's own clock check reads an insertion delay of 2.182 ns and a skew of
0.271 ns at the slow corner, against the caps of 3.0 ns and 0.6 ns (run r40),
with the 168 spare flops behind their closed spare gates not counted.

13.4 Power
----------

The power figures come from sign-off's power check on the sustained workload
at 6.667 ns and the typical corner. The SoC's supply and thermal budget for
one instance is the B stepping's 69.25 mW in operation, and the grade stays
within it.

==================================  ===========================  ===========================
Figure                              B stepping, metal revision   150 MHz grade
                                    1, 7.5 ns                    (``digenite_dop_fast``),
                                                                 6.667 ns
==================================  ===========================  ===========================
Power in the traffic window         69.25 mW                     67.38 mW
Power over the whole run            33.79 mW                     27.17 mW
==================================  ===========================  ===========================

The grade's figures and the B stepping's whole-run figure come from run r40.
The B stepping's traffic-window figure comes from run r30, on the layout of
release 1.3, and was not measured again. The grade's whole-run figure comes
from the power check alone, run with ``signoff/analysis/fast_whole_run.toml``.

13.5 Telling the grade apart
----------------------------

The grade has the same function and registers as metal revision 1 of the B
stepping and as the low-power revision, and software cannot tell them apart.
The SoC records the grade in its own revision or chip identification
register, as in section 11.3, and sets its clock controller to 150 MHz only
for this grade. On the views, the grade is told by its name in the hand-off
folder, by the clock of 6.667 ns in its Liberty models and hand-off SDC, and
by its GDS and DEF checksums of run r40 (section 11.4). The views are written
as for the other levels (``make views-fast``).

14. Compact derivative
======================

Release 1.6 adds ``digenite_dop_compact``, the low-power revision's function,
register clock gates and 7.5 ns clock in an outline of 1,785.12 um by
1,118.88 um (1,997,335 um2), 26% below the B stepping's 2,699,464 um2. It
keeps the low-power revision's ports, register map, modes, scan ports and
eight chains (720/720/721/720/721/720/721/133 flops), and at 133.3 MHz it
serves 4,096 bins in 35.9 ms, within the requirements' 40 ms frame. Its
outline, pin places, macro places and clock arrivals are its own, so it does
not drop into the B stepping's slot.

14.1 Outline and what the SoC changes
-------------------------------------

The slot is 1,785.12 um wide and 1,118.88 um high, still 1.6:1, with the core
9.60 um in from the east and west edges and 7.56 um in from the north and
south edges. The SoC changes the following for the compact derivative.

- The slot, the routing channels round it and the placement of the radar cube
  memory, the detection-list block and the control interconnect, for the pin
  places of section 14.2.
- The clock tree's balance, to the arrivals of section 14.3.
- The supply connection, to the two supply pins on TopMetal2 at the east edge
  (VDD at y 1,038.8 um and VSS at y 1,076.3 um, with the TopMetal2 straps
  reaching both east and west edges every 75 um).

``clk`` stays at 133.3 MHz, ``c_clk`` at 50 MHz and scan shift at 25 MHz, and
the port budgets are those of section 6.

14.2 Pins
---------

The pins are given below by interface, as the centre of each pin in um from
the die's lower-left corner, as placed in the final layout of run r40.

==============================  ========  ==========  =================================
Ports                           Edge      Layer       Place along the edge (um)
==============================  ========  ==========  =================================
``clk``                         west      Metal3      y 135.24
``rst_n``                       west      Metal3      y 145.32
``s_valid``, ``s_ready``        west      Metal3      y 748.86, 748.02
``s_bin[11:0]``                 west      Metal3      y 740.46 to 821.94
``s_chirp[5:0]``                west      Metal3      y 837.06 to 939.54
``s_data[31:0]``                west      Metal3      y 890.82 to 968.10
``d_data[63:0]``                east      Metal3      y 463.26 to 516.18
``d_ready``, ``d_valid``        east      Metal3      y 517.02, 517.86
``scan_in``, ``scan_out``,      south     Metal2      x 612.00 to 735.84
``scan_en``, ``scan_mode``
``c_*`` (81 ports, ``c_clk``    south     Metal2      x 736.80 to 828.96
at 805.92)
==============================  ========  ==========  =================================

The order of the pins within each group is in the level's final DEF and
abstract (``make views-compact``).

14.3 Clock arrivals
-------------------

The mean arrivals at the compact derivative's registers are given below, for
the SoC's tree to balance to (ns, sign-off's clocks check of run r40,
functional mode). No B stepping arrival is matched.

.. table:: Mean clock arrival at the compact derivative's registers

   =========  ======  =======  ======
   Clock      Slow    Typical  Fast
   =========  ======  =======  ======
   ``clk``    2.005   1.280    0.874
   ``c_clk``  0.383   0.245    0.164
   =========  ======  =======  ======

The block's own clock check reads an insertion delay of 2.311 ns and a skew of
0.412 ns at the slow corner, against the caps of 3.0 ns and 0.6 ns (run r40),
with the 120 spare flops behind their closed spare gates not counted.

14.4 Power
----------

The power figures come from sign-off's power check on the sustained workload
at 7.5 ns and the typical corner.

==================================  ===========================  ===========================
Figure                              Low-power revision           Compact derivative
==================================  ===========================  ===========================
Power in the traffic window         59.84 mW                     59.80 mW
Power over the whole run            24.70 mW                     23.99 mW
Static IR drop, worse rail          0.142%                       0.100%
==================================  ===========================  ===========================

The goal in the traffic window is 62.0 mW for both. The figures come from run
r40. The compact derivative's whole-run figure comes from the power check
alone, run with ``signoff/analysis/compact_whole_run.toml``.

14.5 Telling the derivative apart
---------------------------------

The derivative has the same function and registers as the low-power revision,
and software cannot tell them apart. The SoC records it in its own revision or
chip identification register, as in section 11.3. On the views it is told by
its name in the hand-off folder, by its abstract's size of 1,785.12 by
1,118.88 um, and by its GDS and DEF checksums of run r40 (section 11.4). The
views are written as for the other levels (``make views-compact``).

15. Metal revision 1 of the compact derivative
==============================================

Release 1.7 adds ``digenite_dop_compact_m1``, the compact derivative with
STATUS bit 7, RES_SAT, made in the metal layers alone on its spare cells. Its
outline, pins, pin order, macro places, clock tree and supply pins are the
compact derivative's, so it drops into the compact derivative's slot with no
change at the SoC. Sign-off's frozen check holds the base layers, clock tree,
pins, pin order, outline and ports to the compact derivative's final layout.

15.1 STATUS bit 7
-----------------

RES_SAT is sticky, 0 after the main reset, and cleared by a write of 1. A
control reset alone leaves it. It is set in every ``clk`` cycle in which CLEAN
writes a residual whose I or Q value had to be clipped to 24 bits, one cycle
after the update is computed, and only for the 64 writes of a pass, the last
pass of a bin included. A value that lands exactly on a 24-bit limit does not
set it, and neither does the transform's own saturation. A set wins over a
clear in the same cycle. Bits 31:8 read as 0 on this level. The other levels
read bit 7 as 0 and ignore a write to it. The Digenite-DOP Interface, section
6.3, gives the full definition and which levels have bits 6 and 7.

Software reads STATUS once a frame, as for DET_STALL, and writes 1 to the
flags that it found set. A set RES_SAT means that a subtracted reflection did
not cancel, because a target stood near full scale or the point-spread function
held sidelobes above unity, so the detections that followed it in the same bin
are suspect. The flag does not say which bin clipped.

15.2 Pins, clocks and supplies
------------------------------

The pins and their places are those of section 14.2, and the supply pins
those of section 14.1. The mean arrivals at the registers are given below
(ns, sign-off's clocks check of run r40, functional mode). They are within
2 ps of the compact derivative's, so the SoC's balance holds.

.. table:: Mean clock arrival at the registers of the compact derivative's metal revision

   =========  ======  =======  ======
   Clock      Slow    Typical  Fast
   =========  ======  =======  ======
   ``clk``    2.007   1.281    0.875
   ``c_clk``  0.383   0.245    0.164
   =========  ======  =======  ======

The block's own clock check, with the two flops behind the opened spare gate
counted, reads an insertion delay of 2.316 ns and a skew of 0.416 ns at the
slow corner, against the caps of 3.0 ns and 0.6 ns (run r40).

15.3 Power
----------

The power figures come from sign-off's power check on the sustained workload
at 7.5 ns and the typical corner.

==================================  ===========================  ===========================
Figure                              Compact derivative           Metal revision 1
==================================  ===========================  ===========================
Power in the traffic window         59.80 mW                     59.84 mW
Power over the whole run            23.99 mW                     24.02 mW
Static IR drop, worse rail          0.100%                       0.100%
==================================  ===========================  ===========================

The goal in the traffic window is 62.0 mW. The figures come from run r40. The
metal revision's whole-run figure comes from the power check alone, run with
``signoff/analysis/compact_m1_whole_run.toml``.

15.4 Views and telling the levels apart
---------------------------------------

``make views-compact-m1`` writes the level's views, with the same files and
checks as section 5. The netlist holds the 19 spare cells in use under their
spare names, in groups 2, 6, 10, 16, 19, 32, 33 and 40. Both flops of
group 32 are in use (``spare_32_sdfrbpq_1_1`` holds the clip register and
``spare_32_sdfrbpq_1_0`` RES_SAT), and the group's spare clock gate
``spare_32_slgcp_1_0`` has its enable on the high tie. The clip register is
stitched into scan chain 3 and RES_SAT into chain 1, so chains 1 and 3 hold
721 flops each. The I clip select ``_05718_`` reaches the new logic through
the tap buffer ``spare_33_buf_4_0``, which also drives the load
``_37146_/A2``, so the select's driver keeps 8 loads, within the fanout limit
of 8. After the change 52 groups stay whole, and 360 cells lie more than
200 um from one (the farthest 236.7 um).

Software cannot tell this level from the compact derivative until a clip sets
bit 7, so the SoC records the level in its own revision register, as in
section 11.3. The GDS and DEF checksums of run r40 (section 11.4) tell the
views apart.
