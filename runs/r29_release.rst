.. ----------------------------------------------------------------------------
.. r29_release.rst  Release run of release 1.3 from a clean checkout
.. ----------------------------------------------------------------------------

=========================================================
r29: release run of release 1.3
=========================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
b79525e, with an empty build folder and an empty HOME. It rebuilt release 1.2's
two layouts from synthesis to GDS, ran the ECO round, patched both layouts into
their metal revisions, and ran the sign-off command whole with ``--release`` on
all four levels, with the project's own checks on each layout. In the same
clone ``make views``, ``make views-eco``, ``make views-m1`` and
``make views-eco-m1`` then wrote every level's hand-off views, and
``make summary`` wrote ``doc/timing_summary.rst``.

2. Verdicts
===========

The sign-off run took 60 minutes with 12 sign-off jobs and exited 0. Its
verdicts are given below.

.. code-block:: text

   SIGNOFF PASS digenite_dop: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_m1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_eco_m1: 31 passed; not applicable: rebuilt, levels, faults

The own checks passed on all four layouts: the clock, floorplan, scan shift,
reset and spare checks on each, the ECO round's frozen exceptions, timing check
and equivalence proof, and on both metal revisions the spare faults and the
patch report. All four final DEFs are byte-identical to those of runs r25 and
r28 in the working build. The figures are given below.

=======================  ========  =========  =========  ==========  ========  ========  =============
Level                    Period    Setup      Hold       Transition  Power     IR drop   Frozen
=======================  ========  =========  =========  ==========  ========  ========  =============
``digenite_dop``         7.8 ns    +0.818 ns  +0.064 ns  0.985 ns    32.66 mW  0.053%    n/a
``digenite_dop_eco``     7.5 ns    +0.518 ns  +0.102 ns  0.985 ns    33.53 mW  0.055%    10 added
``digenite_dop_m1``      7.8 ns    +0.818 ns  +0.064 ns  0.985 ns    32.66 mW  0.053%    0 cells, 41 nets
``digenite_dop_eco_m1``  7.5 ns    +0.518 ns  +0.102 ns  0.985 ns    33.53 mW  0.055%    0 cells, 41 nets
=======================  ========  =========  =========  ==========  ========  ========  =============

3. Layouts
==========

The merged GDS of each level has the SHA-256 sum below, by which the SoC can
tell the levels' views apart.

.. code-block:: text

   d87fc710162aef9ca29d0ef482d1201a9b72cfe4d8f68934ffeedd3054c8b40a  digenite_dop
   df99921d5fd07e2a1775259828623477410cfd13526cf7cc7874823040be1267  digenite_dop_eco
   3334853bbd4a8536ccadc0d9c48dca034b908ff4b5a0c2eeb4757a4abce44181  digenite_dop_m1
   366d793640d30ae67c8a8e86ceefd28dc8440a18d05b5dee7a48e8d152593f9f  digenite_dop_eco_m1

4. Views
========

The four view targets ran in the same clone after the sign-off run, in 19
minutes, and each exited 0. Every view check passed on every level: the three
Liberty models, the abstract (size equal to the die, 219 signal pins) and the
hand-off constraints of both modes at all three corners, 24 constraint checks
in all. No port reads more slack under the hand-off constraints than under the
block's own (worst +0.0 ps on every level), and output paths read up to
194.2 ps less at the slow corner, as in release 1.2. ``make summary`` wrote
the timing and IR summary of the four levels from this run's reports, with
every figure found.
