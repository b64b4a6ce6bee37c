.. ----------------------------------------------------------------------------
.. r34_release.rst  Release run of release 1.5 from a clean checkout
.. ----------------------------------------------------------------------------

=========================================================
r34: release run of release 1.5
=========================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
00fa9c7, with an empty build folder and an empty HOME. It rebuilt release
1.2's two layouts from synthesis to GDS, ran the ECO round, patched both
layouts into their metal revisions, built the low-power revision, compared the
five released final DEFs with the hashes recorded from runs r29 and r32, built
the 150 MHz grade from synthesis to GDS, and ran the sign-off command whole
with ``--release`` on all six levels, with the project's own checks on each
layout. In the same clone ``make views``, ``make views-eco``,
``make views-m1``, ``make views-eco-m1``, ``make views-lp`` and
``make views-fast`` then wrote every level's hand-off views, ``make summary``
wrote ``doc/timing_summary.rst``, and ``make pictures-fast`` drew the grade's
pictures.

2. Verdicts
===========

The sign-off run took 90 minutes with 12 sign-off jobs and exited 0. It
printed no warning of an overridden make recipe, where run r32 printed 26.
Its verdicts are given below.

.. code-block:: text

   SIGNOFF PASS digenite_dop: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_m1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_eco_m1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_fast: 31 passed; not applicable: rebuilt, levels, faults

The own checks passed on all six layouts, with every faulty copy of the spare,
clock gate and drop-in checks failing on the low-power revision and the grade,
the scan shift passing through all eight chains on both their placed and final
netlists, and the synthesized and placed netlists of both proved equivalent to
the RTL with the gating hints. ``make check-released-defs`` found the five
released final DEFs equal to the recorded hashes, and the grade's final DEF
is byte-identical to that of run r33 in the working build. The figures are
given below.

=========================  ========  =========  =========  ==========  ========  ========
Level                      Period    Setup      Hold       Transition  Power     IR drop
=========================  ========  =========  =========  ==========  ========  ========
``digenite_dop``           7.8 ns    +0.818 ns  +0.064 ns  0.985 ns    32.66 mW  0.053%
``digenite_dop_eco``       7.5 ns    +0.518 ns  +0.102 ns  0.985 ns    33.53 mW  0.055%
``digenite_dop_m1``        7.8 ns    +0.818 ns  +0.064 ns  0.985 ns    32.66 mW  0.053%
``digenite_dop_eco_m1``    7.5 ns    +0.518 ns  +0.102 ns  0.985 ns    33.53 mW  0.055%
``digenite_dop_lp``        7.5 ns    +0.414 ns  +0.150 ns  0.859 ns    59.04 mW  0.066%
``digenite_dop_fast``      6.667 ns  +0.240 ns  +0.128 ns  0.878 ns    67.31 mW  0.117%
=========================  ========  =========  =========  ==========  ========  ========

The power of the four levels of release 1.3 is averaged over the whole
workload, and that of the low-power revision and the grade over the traffic
window, as their locked limits set it. The grade's mean arrivals at the slow,
typical and fast corners are 1.981, 1.267 and 0.868 ns for ``clk`` and 0.370,
0.237 and 0.160 ns for ``c_clk``, and its own clock check reads an insertion
delay of 2.128 ns and a skew of 0.210 ns. Its 79 spare groups reach every
cell within 190.2 um.

3. Layouts
==========

The GDS of each level has the SHA-256 sum below. The sums of the five
released levels equal run r32's, and the grade's equals that of run r33's
build.

.. code-block:: text

   c6069747cc24562bbea46ef83078a763a87a3abaad7699c2af2ec39ee0d04467  digenite_dop
   5d0edf94581e734282cd12f1162c4c02e127d6c1d335e36642944d35f696b669  digenite_dop_eco
   074d560346cc870aba48e1ab9025aa7d25fa4ba35b0e5382f2cbc5bb2eb8b586  digenite_dop_m1
   2220929058605a41540a69e671208ca00022dd0ca0f16aadfbba3a99d2f5a614  digenite_dop_eco_m1
   8186abb0a2e2af19180cf7ad584f2538726aeef4a68265cfd3f200ee7774aaa3  digenite_dop_lp
   624ce3fe037476e57afa31b61060666a4833d6c5369b3ff68dcff8cb515d40b4  digenite_dop_fast

The grade's final DEF has the SHA-256 sum
``2d92cdc537c1e75a94ebcbb6e50ad71fe75d98f29649fb9de88a8f5337ed5775``.

4. Views
========

The views of all six levels were written in the release clone, each corner's
timing view and constraints in a session of their own, and every view check
passed: the Liberty checks at three corners and the abstract check on each
level (24 checks), and the constraint checks of both modes at three corners on
each level (36 checks). Under the hand-off constraints no port reads more than
0.1 ps more slack than under the block's own, on any level (``s_data[31]`` and
``s_chirp[2]`` setup on the grade, against the check's bar of 10 ps). Output
paths read up to 194.3 ps less on the released levels, 198.4 ps less on the
low-power revision and 198.2 ps less on the grade (``d_data`` setup at the
slow corner), as the known limits in the README describe.

``make summary`` wrote ``doc/timing_summary.rst`` from the six runs, with the
generator of the commit that follows the release commit. It counts the
enables of clock gates among the register endpoints of a port's paths, so the
grade's input hold at the ``d_*`` ports reads +0.313 ns (``d_ready`` to a
clock gate of ``u_detect.out_data``). On the low-power revision no hold path
from ``d_ready`` is the worst at any endpoint of the sign-off timing table,
which keeps one path per endpoint, so the table holds no figure, and the
summary says so. A separate timing of that layout at the fast corner read
+0.576 ns for ``d_ready`` to ``u_detect.out_valid``, which no sign-off
report holds.

5. CI
=====

``.ci/run`` ran in another clean clone of the same commit with an empty HOME,
at the lowest priority beside the release run, and passed in 10 minutes 35
seconds. It ran the early sign-off of all six levels, the ECO revision on the
base's placed DEF and the other four on their synthesized netlists.
