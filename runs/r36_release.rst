.. ----------------------------------------------------------------------------
.. r36_release.rst  Release run of release 1.6 from a clean checkout
.. ----------------------------------------------------------------------------

=========================================================
r36: release run of release 1.6
=========================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
f3a4a55, with an empty build folder and an empty HOME. It rebuilt release
1.2's two layouts from synthesis to GDS, ran the ECO round, patched both
layouts into their metal revisions, built the low-power revision and the
150 MHz grade, compared the six released final DEFs with the hashes recorded
from runs r29, r32 and r34, built the compact derivative from synthesis to GDS,
and ran the sign-off command whole with ``--release`` on all seven levels,
with the project's own checks on each layout. In the same clone ``make
views``, ``make views-eco``, ``make views-m1``, ``make views-eco-m1``, ``make
views-lp``, ``make views-fast`` and ``make views-compact`` wrote every level's
hand-off views, four of them at low priority while the later levels were
still signing off, and ``make summary`` wrote ``doc/timing_summary.rst``.

2. Verdicts
===========

The sign-off run took 161 minutes with 12 sign-off jobs and exited 0. It
printed no warning of an overridden make recipe. Its verdicts are given below.

.. code-block:: text

   SIGNOFF PASS digenite_dop: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_m1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_eco_m1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_compact: 31 passed; not applicable: rebuilt, levels, faults

The own checks passed on all seven layouts. Every faulty copy failed with its
finding: the clock tree check's open SRAM clock pin and the floorplan check's
narrowed channel and north-edge pin on the low-power revision, the grade and
the compact derivative, the spare, clock gate and drop-in checks' copies as in
run r34, and the port check's renamed port on the compact derivative. ``make
check-released-defs`` found all six released final DEFs equal to the recorded
hashes. The figures are given below.

=========================  ========  =========  =========  =========  ========  ==========
Level                      Period    Setup      Hold       Power      IR drop   Die (um2)
=========================  ========  =========  =========  =========  ========  ==========
``digenite_dop``           7.8 ns    +0.818 ns  +0.064 ns  32.663 mW  0.053%    2,699,464
``digenite_dop_eco``       7.5 ns    +0.518 ns  +0.102 ns  33.532 mW  0.055%    2,699,464
``digenite_dop_m1``        7.8 ns    +0.818 ns  +0.064 ns  32.665 mW  0.053%    2,699,464
``digenite_dop_eco_m1``    7.5 ns    +0.518 ns  +0.102 ns  33.535 mW  0.055%    2,699,464
``digenite_dop_lp``        7.5 ns    +0.414 ns  +0.150 ns  59.042 mW  0.066%    2,699,464
``digenite_dop_fast``      6.667 ns  +0.240 ns  +0.128 ns  67.309 mW  0.117%    2,699,464
``digenite_dop_compact``   7.5 ns    +0.370 ns  +0.097 ns  59.162 mW  0.097%    1,997,335
=========================  ========  =========  =========  =========  ========  ==========

The power of the four levels of release 1.3 is averaged over the whole
workload, and that of the later three over the traffic window, as their
locked limits set it. The compact derivative's mean arrivals at the slow,
typical and fast corners are 1.956, 1.247 and 0.849 ns for ``clk`` and 0.377,
0.243 and 0.163 ns for ``c_clk``.

The clock tree check now runs in the layout tool, and its figures moved by a
few ps against release 1.5's OpenROAD figures, as given below.

=========================  =====================  =====================
Level                      Release 1.5 (r34)      Release 1.6 (r36)
=========================  =====================  =====================
Released four              2.111 / 0.217 ns       2.122 / 0.211 ns
``digenite_dop_lp``        2.225 / 0.383 ns       2.236 / 0.390 ns
``digenite_dop_fast``      2.128 / 0.210 ns       2.148 / 0.217 ns
``digenite_dop_compact``   not built              2.140 / 0.275 ns
=========================  =====================  =====================

The figures are insertion delay and skew, against caps of 3.0 and 0.6 ns.
The spare checks read 72, 80, 79 and 57 groups reaching every cell within
165.2, 178.0, 190.2 and 169.7 um on the released levels, the low-power
revision, the grade and the compact derivative (293.8 um on the metal
revisions, whose patch takes eight groups in part).

3. Layouts
==========

The final DEFs and GDS files of the six released levels equal those of run
r34 and of the two clean builds of run r35. The compact derivative's equal
those of run r35's working build. The GDS sums are given below.

.. code-block:: text

   c6069747cc24562bbea46ef83078a763a87a3abaad7699c2af2ec39ee0d04467  digenite_dop
   5d0edf94581e734282cd12f1162c4c02e127d6c1d335e36642944d35f696b669  digenite_dop_eco
   074d560346cc870aba48e1ab9025aa7d25fa4ba35b0e5382f2cbc5bb2eb8b586  digenite_dop_m1
   2220929058605a41540a69e671208ca00022dd0ca0f16aadfbba3a99d2f5a614  digenite_dop_eco_m1
   8186abb0a2e2af19180cf7ad584f2538726aeef4a68265cfd3f200ee7774aaa3  digenite_dop_lp
   624ce3fe037476e57afa31b61060666a4833d6c5369b3ff68dcff8cb515d40b4  digenite_dop_fast
   eb0ddf46b9c784f4499ca368673860ed8bde2f9885716e275bc8dd9c1381222a  digenite_dop_compact

The compact derivative's final DEF has the SHA-256 sum
``3231c81a040e5ba177c0d3115e1c681978afbf9de5d4e365288d06ae0f72de54``, which
joins ``signoff/released_defs.sha256`` after this release.

4. Views
========

The views of all seven levels were written in the release clone, each
corner's timing view and constraints in a session of their own, and every
view check passed: the Liberty checks at three corners and the abstract check
on each level (28 checks), and the constraint checks of both modes at three
corners on each level (42 checks). Under the hand-off constraints no port
reads more than 0.1 ps more slack than under the block's own, on any level.
Output paths read up to 194.3 ps less on the released levels, 198.4 ps less on
the low-power revision, 198.2 ps less on the grade and 195.7 ps less on the
compact derivative (``d_data`` at the slow corner), as the known limits in the
README describe.

``make summary`` wrote ``doc/timing_summary.rst`` from the seven runs, with
the generator of the commit that follows the release commit, which titles the
compact derivative's section by the level's name.

5. CI
=====

``.ci/run`` ran in another clean clone of commit f3a4a55 with an empty HOME,
at low priority beside the release run, and passed in 15 minutes 37 seconds.
It ran the early sign-off of all seven levels, the ECO revision on the base's
placed DEF and the other five on their synthesized netlists.

6. Not run
==========

Sign-off's DRC leaves out the density rules on every level, as in run r34.
