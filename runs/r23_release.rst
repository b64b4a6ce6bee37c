.. ----------------------------------------------------------------------------
.. r23_release.rst  Release 1.1: make signoff from a clean checkout
.. ----------------------------------------------------------------------------

=====================================================
r23: release 1.1, make signoff from a clean checkout
=====================================================

1. Run
======

Commit 2bfd9ee was cloned into an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran there with an empty ``HOME`` and no build folder.
It rebuilt the base revision from the RTL to GDS, ran the sign-off command
whole with ``--release`` and the project's own checks on the base layout, then
built the ECO revision on that layout (the sign-off parasitics, the round, the
GDS, the frozen-exception and timing checks and the equivalence proof), ran the
sign-off command whole on it with ``--release``, and ran the own checks on the
ECO layout. The run took 30 minutes and exited 0. Both final DEFs are byte for
byte those of run r22. ``make views`` and ``make views-eco`` then built both
revisions' views in the same checkout (7 minutes for both), and every view
check passed.

2. Verdicts
===========

The verdicts of the run are given below.

.. code-block:: text

   SIGNOFF PASS digenite_dop: 30 passed; not applicable: frozen, rebuilt, levels, faults
   CLOCK TREE CHECK PASS, FLOORPLAN CHECK PASS: 10 items, SCAN SHIFT PASS: 8 chains, RESET X PASS
   frozen except list matches the round: 0 cells
   ECO TIMING CHECK PASS
   eco: Verdict: EQUIVALENT (exit 0)
   SIGNOFF PASS digenite_dop_eco: 31 passed; not applicable: rebuilt, levels, faults
   CLOCK TREE CHECK PASS, FLOORPLAN CHECK PASS: 10 items, SCAN SHIFT PASS: 8 chains, RESET X PASS
   make signoff exit 0

Both report files give ``release: true``. The record check passed on both
levels, so the rebuilt layouts match run r22.

3. Figures against the recorded ones
====================================

The figures of the run are given below against those recorded in
``runs/signoff.csv`` by run r22.

==============================  ===============  ===============  ===============  ===============
Figure                          Base, recorded   Base, r23        ECO, recorded    ECO, r23
==============================  ===============  ===============  ===============  ===============
Setup slack (ns)                +0.644           +0.644           +0.344           +0.344
Hold slack (ns)                 +0.054           +0.054           +0.107           +0.107
Power (mW)                      30.82            30.82            31.63            31.63
Cell area (um2)                 751,996          751,996          752,918          752,918
Wire length (um)                2,740,280        2,740,277        2,740,940        2,740,942
Synthesized cells               43,566           43,566           43,566           43,566
Changed instances (%)           n/a              n/a              0.198            0.198
Cycles per bin                  1,154            1,154            1,154            1,154
==============================  ===============  ===============  ===============  ===============

The own clock check read an insertion delay of 2.172 ns and a skew of 0.348 ns
on both layouts. The IR drop is 0.083% on the base and 0.086% on the ECO
revision, and the utilization 53.9% on both. The timing and IR summary of both
revisions was generated from this run's reports.

4. Hand-off constraint check
============================

The view check compared every port's setup and hold slack under each mode's
per-corner hand-off file with the block's own constraints, as given below. A
positive difference is a hand-off reading more slack than the block has; the
most pessimistic difference is given beside it.

========  ======  ======  =====================  ==========  ============================
Revision  Mode    Corner  Worst port             Difference  Most pessimistic
========  ======  ======  =====================  ==========  ============================
Base      func    slow    ``c_req`` hold         +0.0 ps     ``d_valid`` setup -236.4 ps
Base      func    typ     ``c_req`` hold         +0.0 ps     ``s_ready`` setup -154.3 ps
Base      func    fast    ``d_ready`` hold       +0.0 ps     ``d_data[48]`` hold -108.5 ps
Base      shift   slow    ``c_req`` hold         +0.0 ps     ``scan_out[4]`` setup -236.4 ps
Base      shift   typ     ``c_req`` hold         +0.0 ps     ``d_data[51]`` setup -154.3 ps
Base      shift   fast    ``d_ready`` hold       +0.0 ps     ``d_data[55]`` setup -108.5 ps
ECO       func    slow    ``c_req`` hold         +0.0 ps     ``d_data[51]`` setup -236.3 ps
ECO       func    typ     ``c_req`` setup        +0.0 ps     ``d_data[63]`` setup -154.3 ps
ECO       func    fast    ``d_ready`` hold       +0.0 ps     ``d_data[40]`` setup -108.5 ps
ECO       shift   slow    ``c_req`` hold         +0.0 ps     ``d_valid`` setup -236.3 ps
ECO       shift   typ     ``c_req`` setup        +0.0 ps     ``d_valid`` setup -154.3 ps
ECO       shift   fast    ``c_req`` setup        +0.0 ps     ``d_data[55]`` setup -108.5 ps
========  ======  ======  =====================  ==========  ============================

The Liberty and LEF checks of both revisions passed as well.

5. Not checked
==============

The decks' density rules were not run, and the SRAMs are black boxes to DRC and
LVS. The rtl check rests 739 of 18,172 compare points on 20,000 random cycles.
In a clean build ``make eco`` finds no earlier round's report and prints no
before and after table; the counts stand in the round's change report.
