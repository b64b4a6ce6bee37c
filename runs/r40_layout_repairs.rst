.. ----------------------------------------------------------------------------
.. r40_layout_repairs.rst  Layout repairs and record of release 1.8
.. ----------------------------------------------------------------------------

=========================================================
r40: layout repairs and record of release 1.8
=========================================================

1. Purpose
==========

The layouts of run r39, made from the RTL with the coefficient reset mend,
missed four figures: the fanout limit on the compact derivative's metal
revision, the floorplan check's band on the four levels of the B stepping's
frame, the spare reach on the low-power revision, and the window of 50 ps
around the B stepping's ``clk`` arrival on the low-power revision and the
150 MHz grade. This run mends each cause in the flow, lays all eight levels
out once more and records the sign-off command's figures. The release run
from a clean checkout is run r41.

2. Changes
==========

Each change and the commit that made it is given below.

=========================================  ========  ==============================================
Miss                                       Commit    Change
=========================================  ========  ==============================================
Fill of the B stepping's frame (55.2%)     7601453   The routing stage packs every tie net outside
                                                     the spare groups, the tied SRAM inputs
                                                     included, to at most eight pins a tie cell,
                                                     and holds the new ties (dont_touch)
Spare reach on the low-power revision      4d1af09   The spare planning covers every bin of row
(215.1 um)                                           sites, not only the bins of placed cells
Fanout 9 on the compact metal revision     a54d429   The patch stage counts its own loads, taps a
                                                     full net wherever it is taken, and the tap
                                                     takes over the net's nearest movable load
``clk`` arrival on the low-power           082ad0e   The trunk of both levels takes a step of
revision and 150 MHz grade (+57, +60 ps)             440 um, five buffers
=========================================  ========  ==============================================

Fill. The placement stage's repair gave every tied SRAM input (the BIST
ports and ``A_DLY``) a tie cell of its own: 1,562 tie cells with no standard
cell load stood in r39's base layout, each 7.3 um2. A first trial packed them
on release 1.8's tree of the base, and the repair on global routes split them
again, one tie per pin (1,353 ties added), because the layout tool gives the
pins of blocks ties of their own under the port-buffer setting that the flow
keeps. Held ties and nets stay as packed. On that tree the routing stage then
ended with 1,115 tie cells outside the spare groups in place of 1,622 plus 768
buffers and inverters, at 54.8% of the core, with no router or antenna
violation and setup +1.053 ns at 7.8 ns and +0.753 ns at 7.5 ns by the flow's
extraction.

Spare reach. The low-power revision's routing stage put a slew buffer in the
corridor north of group 59, where no cell stood when the groups were planned.
On r39's final layouts a point of a row lay up to 325.3 um from a group on
the low-power revision, 244.8 um on the 150 MHz grade and 208.7 um on the
base. The planning now treats the bins of row sites without a placed cell as
bins that need a group within the site reach.

Fanout. The patch stage's faulty copy, with the takeover switched off, fails
on the compact derivative's metal revision as given below, and the stage as
committed passes with the tap taking over ``_37146_/A2``.

.. code-block:: text

   PATCH FAIL: the patch leaves 9 loads on _05718_, over the fanout limit of 8

Clock. Four trunk buffers put the low-power revision's arrival 127 ps before
the B stepping's at the slow corner and six put it 57 ps after (run r39), so
five were taken for both levels that carry the clock gates.

3. Layouts
==========

All eight levels were laid out from commit 082ad0e in the working build: the
base, the ECO round on it, both metal revisions' patch stages, the low-power
revision, the 150 MHz grade, the compact derivative and its metal revision.
The route stage's own figures at the slow corner, with nominal extraction,
and the spare groups of each layout are given below.

=========================  ========  ==========  =========  =====================  =============
Level                      Period    Setup (ns)  Hold (ns)  Spare groups           Tie cells
=========================  ========  ==========  =========  =====================  =============
``digenite_dop``           7.8 ns    +1.014      +0.341     81 (47, 28, 6)         1,115
``digenite_dop_lp``        7.5 ns    +0.594      +0.355     88 (41, 38, 9)         1,132
``digenite_dop_fast``      6.667 ns  +0.233      +0.310     84 (42, 35, 7)         1,137
``digenite_dop_compact``   7.5 ns    +0.609      +0.333     60 (41, 14, 5)         1,068
=========================  ========  ==========  =========  =====================  =============

The spare groups are given as all (by density, for the cells' reach, for
empty rows), and the tie cells are those outside the spare groups. The ECO
round added 8 cells (6 buffers and 2 delay cells, 0.015% of the base) and
passed its timing check. The patch stage put DET_STALL on 16 spares of groups
6, 17, 18, 19, 33, 34 and 35 on both revisions, with 42 nets routed again,
and RES_SAT on 19 spares of the compact derivative (both flops of group 32),
with 48 nets routed again, each with no router or antenna violation and no
base-layer cell changed. The tap of the I clip select ``_05718_``
(``spare_33_buf_4_0``) takes over ``_37146_/A2``, so the select's driver keeps
8 loads.

Sign-off's clocks group, run alone on the new layouts (``--only clocks``),
read the mean arrivals below (ns).

=========  =======  ================  ===============  ===============
Clock      Corner   ECO revision      Low-power        150 MHz grade
=========  =======  ================  ===============  ===============
``clk``    Slow     1.928             1.935 (+7)       1.968 (+39)
``clk``    Typical  1.234             1.237 (+4)       1.262 (+29)
``clk``    Fast     0.845             0.846 (+1)       0.867 (+23)
``c_clk``  Slow     0.405             0.375 (-29)      0.382 (-23)
``c_clk``  Typical  0.258             0.240 (-17)      0.245 (-12)
``c_clk``  Fast     0.172             0.161 (-11)      0.165 (-7)
=========  =======  ================  ===============  ===============

The new DEF hashes were written to ``signoff/released_defs.sha256`` and the
pending file emptied (commit 0979341).

4. Sign-off and record
======================

The sign-off command ran whole with ``--record`` on the base and the ECO
revision from the working build, as ``make signoff`` orders them, with the
own checks after each. The make was then stopped before the next level, and
the other six levels were run with ``--record`` on the groups that hold the
recorded figures and their neighbours (design, bench, size, placement, slack,
power, exceptions, constrained, routing, clocks, ir, electrical, corners and
mutants), each from a clone of commit 0979341 on the same build folder, and
their figures were merged into ``runs/signoff.csv`` (commit 7f630d5). The
verdicts are given below.

.. code-block:: text

   SIGNOFF PASS digenite_dop: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS digenite_dop_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PARTIAL digenite_dop_m1 (not signed off): 14 passed; not applicable: record; not run: ...
   SIGNOFF PARTIAL digenite_dop_eco_m1 (not signed off): 14 passed; not applicable: record; not run: ...
   SIGNOFF PARTIAL digenite_dop_lp (not signed off): 14 passed; not applicable: record; not run: ...
   SIGNOFF PARTIAL digenite_dop_fast (not signed off): 14 passed; not applicable: record; not run: ...
   SIGNOFF PARTIAL digenite_dop_compact (not signed off): 14 passed; not applicable: record; not run: ...
   SIGNOFF PARTIAL digenite_dop_compact_m1 (not signed off): 14 passed; not applicable: record; not run: ...

The figures of the eight levels are given below. Setup is at the slow corner
and hold at the fast one, and the power is the typical corner's over the
whole workload on the four levels of the B stepping's frame and over the
traffic window on the others, as their locked limits set it.

===========================  ========  =========  =========  =========  =======  =====
Level                        Period    Setup      Hold       Power      IR drop  Fill
===========================  ========  =========  =========  =========  =======  =====
``digenite_dop``             7.8 ns    +0.924 ns  +0.073 ns  32.905 mW  0.045%   54.8%
``digenite_dop_eco``         7.5 ns    +0.624 ns  +0.102 ns  33.790 mW  0.046%   54.8%
``digenite_dop_m1``          7.8 ns    +0.924 ns  +0.073 ns  32.906 mW  0.045%   54.8%
``digenite_dop_eco_m1``      7.5 ns    +0.624 ns  +0.100 ns  33.792 mW  0.046%   54.8%
``digenite_dop_lp``          7.5 ns    +0.574 ns  +0.117 ns  59.837 mW  0.142%   53.8%
``digenite_dop_fast``        6.667 ns  +0.168 ns  +0.075 ns  67.380 mW  0.097%   54.0%
``digenite_dop_compact``     7.5 ns    +0.534 ns  +0.078 ns  59.798 mW  0.100%   72.2%
``digenite_dop_compact_m1``  7.5 ns    +0.533 ns  +0.077 ns  59.842 mW  0.100%   72.2%
===========================  ========  =========  =========  =========  =======  =====

The compact derivative's metal revision passes the electrical group, its
fanout items included. The clocks group reads the low-power revision's and
the 150 MHz grade's mean ``clk`` arrivals within 39 ps of the B stepping's at
every corner, and their ``c_clk`` arrivals within 29 ps. The power over the
whole workload, from the whole-run configurations in ``signoff/analysis/``
(``--only power``), is 24.70 mW on the low-power revision, 27.17 mW on the
150 MHz grade, 23.99 mW on the compact derivative and 24.02 mW on its metal
revision.

5. Own checks
=============

The own checks of every level ran on the layouts of commit 0979341 in the
working build (``make signoff-checks`` and its siblings), and each passed,
every faulty copy failing with its finding. The figures of the four misses
are given below.

=============================  ============  ============  ============  ============
Check                          Base and ECO  Low-power     150 MHz       Compact
=============================  ============  ============  ============  ============
Fill (floorplan check)         54.8%         53.8%         54.0%         72.2%
Farthest cell from a group     157.1 um      160.5 um      158.1 um      162.9 um
Clock insertion delay / skew   2.108 /       2.216 /       2.182 /       2.311 /
                               0.217 ns      0.316 ns      0.271 ns      0.412 ns
=============================  ============  ============  ============  ============

On the metal revisions the farthest reach of the whole groups is 292.2 um on
both of the B stepping's and 236.7 um on the compact derivative's, a figure
and not a failure. The patch report of the metal revisions, which reads the
level's whole sign-off report, was not written in this run for the base's
metal revision, whose whole run was stopped before it began.

6. Views, pictures and CI
=========================

The views of all eight levels were written from these layouts, and every view
check passed. Under the hand-off constraints no port reads more slack than
under the block's own (+0.0 ps), and the most pessimistic port reads 200.8 ps
less (the compact derivative's metal revision, ``s_ready`` setup at the slow
corner). The worst transition at the slow corner (``make worst-transition``)
is 0.907 ns on the base and the ECO revision, 0.908 ns on their metal
revisions, 0.826 ns on the low-power revision, 0.883 ns on the 150 MHz grade,
0.785 ns on the compact derivative and 0.798 ns on its metal revision. ``make
pictures`` and its siblings drew every layout picture again. ``make
net-diff`` finds 43 changed nets on the base's metal revision, the patch's 42
and one net beside it whose wires the router moved (``net10910``), and 76 on
the compact derivative's metal revision, the patch's 48 and 28 beside it, none
of them a clock net. ``.ci/run``
passed in a clean clone of commit 0979341 with an empty HOME in 16 minutes 15
seconds, beside the base's sign-off run.

7. Not run
==========

The sign-off command did not run whole on the six levels after the ECO
revision in this run; their whole runs are those of the release run, run
r41. The compact metal revision's direct equivalence proof against its RTL was not
tried, and no gate-level simulation with timing was run of a reset inside a
macro's setup window.
