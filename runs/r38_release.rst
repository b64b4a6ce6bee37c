.. ----------------------------------------------------------------------------
.. r38_release.rst  Release run of release 1.7 from a clean checkout
.. ----------------------------------------------------------------------------

=========================================================
r38: release run of release 1.7
=========================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
cd1337c, with an empty build folder and an empty HOME. It rebuilt release
1.2's two layouts from synthesis to GDS, ran the ECO round, patched both
layouts into their metal revisions, built the low-power revision, the
150 MHz grade and the compact derivative, compared the seven released final
DEFs with the hashes recorded from runs r29, r32, r34 and r36, synthesized
the compact derivative's patched RTL and patched the compact derivative's
final layout into its metal revision, and ran the sign-off command whole with
``--release`` on all eight levels, with the project's own checks on each
layout. In the same clone ``make views`` wrote every level's hand-off views
with ``REVISION`` set to each level in turn, the first six at low priority
while the later levels were still signing off, and ``make summary`` wrote
``doc/timing_summary.rst``.

2. Verdicts
===========

The sign-off run took 102 minutes with 12 sign-off jobs, with a CI run at
low priority beside it for its first 12 minutes, and exited 0. It printed no warning of
an overridden make recipe. Its verdicts are given below.

.. code-block:: text

   SIGNOFF PASS digenite_dop: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_m1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_eco_m1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_compact_m1: 31 passed; not applicable: rebuilt, levels, faults

The own checks passed on all eight layouts, and every faulty copy failed with
its finding, as in run r36, with these on the compact derivative's metal
revision: the clock tree check's open SRAM clock pin, the floorplan check's
narrowed channel and north-edge pin, the spare check's open input, unlisted
spare, gate enable moved high and, new, the taken flops' gate tied low
(``enable tied low, but it clocks spare_28_sdfrbpq_1_0,
spare_28_sdfrbpq_1_1 in use``), the clock gate check's moved test enable and
removed gate, the port check's renamed port, and the layout-against-synthesis
proof's copy with the two registers' names traded. The 14 faulty RTL copies
of RES_SAT and of the flag module test each failed their test, and the good
RTL passed them. ``make check-released-defs`` found all seven released final
DEFs equal to the recorded hashes before the compact derivative's metal
revision was built. The figures are given below.

=============================  ========  =========  =========  =========  ========  ==========
Level                          Period    Setup      Hold       Power      IR drop   Die (um2)
=============================  ========  =========  =========  =========  ========  ==========
``digenite_dop``               7.8 ns    +0.818 ns  +0.064 ns  32.663 mW  0.053%    2,699,464
``digenite_dop_eco``           7.5 ns    +0.518 ns  +0.102 ns  33.532 mW  0.055%    2,699,464
``digenite_dop_m1``            7.8 ns    +0.818 ns  +0.064 ns  32.665 mW  0.053%    2,699,464
``digenite_dop_eco_m1``        7.5 ns    +0.518 ns  +0.102 ns  33.535 mW  0.055%    2,699,464
``digenite_dop_lp``            7.5 ns    +0.414 ns  +0.150 ns  59.042 mW  0.066%    2,699,464
``digenite_dop_fast``          6.667 ns  +0.240 ns  +0.128 ns  67.309 mW  0.117%    2,699,464
``digenite_dop_compact``       7.5 ns    +0.370 ns  +0.097 ns  59.162 mW  0.097%    1,997,335
``digenite_dop_compact_m1``    7.5 ns    +0.367 ns  +0.097 ns  59.190 mW  0.097%    1,997,335
=============================  ========  =========  =========  =========  ========  ==========

The power of the four levels of release 1.3 is averaged over the whole
workload, and that of the later four over the traffic window, as their
locked limits set it. The mean arrivals at the slow, typical and fast corners
are 1.956, 1.247 and 0.849 ns for ``clk`` on the compact derivative and
1.957, 1.248 and 0.849 ns on its metal revision, and 0.377, 0.243 and
0.163 ns for ``c_clk`` on both. Sign-off counts 51 nets rerouted on the
metal revision against the compact derivative.

The project's clock check gives the insertion delay and skew below, against
caps of 3.0 and 0.6 ns. On the metal revision the two flops behind the opened
gate count as sinks (2.051 ns), and 112 spare flops stand behind gates whose
enable is tied low.

=============================  =====================
Level                          Insertion / skew
=============================  =====================
Released four                  2.122 / 0.211 ns
``digenite_dop_lp``            2.236 / 0.390 ns
``digenite_dop_fast``          2.148 / 0.217 ns
``digenite_dop_compact``       2.140 / 0.275 ns
``digenite_dop_compact_m1``    2.141 / 0.275 ns
=============================  =====================

The spare checks read 72, 80, 79 and 57 whole groups reaching every cell
within 165.2, 178.0, 190.2 and 169.7 um on the released levels, the
low-power revision, the grade and the compact derivative, 293.8 um on the
release 1.3 metal revisions and 257.3 um on the compact derivative's metal
revision, whose patch takes 18 cells of nine groups (48 whole groups left).
``make worst-transition`` on the release clone's layouts gave 0.730 ns at
``rebuffer9034/A`` on the compact derivative and 0.752 ns at
``spare_16_buf_4_0/A`` on its metal revision, in both modes at the slow
corner.

3. Layouts
==========

``make net-diff`` in the release clone, added after the release commit,
sorts the metal revision's nets against the compact derivative's: 17 new,
29 reconnected and five with the same connections and moved wires, 51 in
all as sign-off counts. The patch plan names the 46 new and reconnected
nets. The five beside it are given below, with the same report for the base
revision's metal revision beside them (41 nets, ``net4403`` and ``net4410``
beside the plan, as run r28 found).

.. code-block:: text

   clknet_leaf_1_clk_trunk_4_out            wires moved, 13 wire pieces new, 1 gone
   net10045                                 wires moved, 5 wire pieces new, 1 gone
   net6310                                  wires moved, 8 wire pieces new, 4 gone
   net9223                                  wires moved, 8 wire pieces new, 3 gone
   net9226                                  wires moved, 12 wire pieces new, 1 gone

The clock leaf net gained a jog on Metal5 near (1,672, 457) um. The frozen
check holds the clock tree's cells and connections and passed; the mean
``clk`` arrivals moved by 1 ps at most.

The final DEFs of all eight levels equal the recorded hashes, the compact
derivative's metal revision's that of run r37 (``0524a071``), which joins
``signoff/released_defs.sha256`` after this release. The GDS sums, equal to
those of run r36 and, for the new level, of run r37, are given below.

.. code-block:: text

   c6069747cc24562bbea46ef83078a763a87a3abaad7699c2af2ec39ee0d04467  digenite_dop
   5d0edf94581e734282cd12f1162c4c02e127d6c1d335e36642944d35f696b669  digenite_dop_eco
   074d560346cc870aba48e1ab9025aa7d25fa4ba35b0e5382f2cbc5bb2eb8b586  digenite_dop_m1
   2220929058605a41540a69e671208ca00022dd0ca0f16aadfbba3a99d2f5a614  digenite_dop_eco_m1
   8186abb0a2e2af19180cf7ad584f2538726aeef4a68265cfd3f200ee7774aaa3  digenite_dop_lp
   624ce3fe037476e57afa31b61060666a4833d6c5369b3ff68dcff8cb515d40b4  digenite_dop_fast
   eb0ddf46b9c784f4499ca368673860ed8bde2f9885716e275bc8dd9c1381222a  digenite_dop_compact
   497d0177b213bdcda13890659d04d2c7983db3b30ef095712d772fba99c1dfb3  digenite_dop_compact_m1

4. Views
========

The views of all eight levels were written in the release clone, each
corner's timing view and constraints in a session of their own, and every
view check passed: the Liberty checks at three corners and the abstract check
on each level (32 checks), and the constraint checks of both modes at three
corners on each level (48 checks). Under the hand-off constraints no port
reads more than 0.1 ps more slack than under the block's own, on any level.
Output paths read up to 194.3 ps less on the released levels, 198.4 ps less on
the low-power revision, 198.2 ps less on the grade, 195.7 ps less on the
compact derivative and 195.8 ps less on its metal revision (``d_data`` and
``d_valid`` at the slow corner), as the known limits in the README describe.

``make summary`` wrote ``doc/timing_summary.rst`` from the eight runs, with
the generator of the commit that follows the release commit, which titles the
new level's section by its revision.

5. CI
=====

``.ci/run`` ran twice in clean clones of commit cd1337c with an empty HOME.
The first ran at low priority beside the release run and passed in
12 minutes 8 seconds. The second ran alone on the machine of 15 cores, once
the release run, the views and the summary had ended, and passed in
11 minutes 24 seconds, against CI's aim of 20 minutes. Each ran the function
checks of the frozen RTL and of both metal revisions' patched RTL, RES_SAT's
faulty copies, the flag module test, the layout through placement beside the
other levels' syntheses, and the early sign-off of all eight levels. A third run,
alone in a clean clone of commit 7c2c9bb after the changes that followed the
release (the released DEF hash, ``make net-diff`` and the documents), passed
in 10 minutes 33 seconds.

6. Not run
==========

Sign-off's DRC leaves out the density rules on every level, as in runs r34
and r36. The compact derivative's metal revision is proved equal to its RTL
in two steps, as in run r37, and not directly. After the release run a
longer direct proof was tried in the release clone: the job that
``check-equiv-place`` writes, with the compact derivative's hints, 12 threads
and a budget of 8,400 s, on the level's final netlist without scan. It ended
after 6,772 s without a verdict, with 37 compare points undecided, the data
bits of one multiplier product (``_5790_[18]`` and up, 2,819 to over 3,000
gates over 33 to 35 inputs and registers each), so the direct proof stays
open. The tool's lines are in ``tools/README.rst``, section 5.
