.. ----------------------------------------------------------------------------
.. r26_release.rst  Release run of the release 1.2 candidate from a clean checkout
.. ----------------------------------------------------------------------------

=========================================================
r26: release run of the release 1.2 candidate
=========================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
0972b35 (the scripts of 81c0afe with run r25's record), with an empty build
folder and an empty HOME. It built both revisions from synthesis to GDS and
ran the sign-off command whole with ``--release`` on each, with the project's
own checks on each layout.

2. Verdicts
===========

The run took 32 minutes with 12 sign-off jobs and exited 0. Its verdicts are
given below.

.. code-block:: text

   SIGNOFF PASS digenite_dop: 30 passed; not applicable: frozen, rebuilt, levels, faults
   CLOCK TREE CHECK PASS, FLOORPLAN CHECK PASS: 10 items, SCAN SHIFT PASS: 8 chains, RESET X PASS
   SPARE CHECK PASS
   frozen except list matches the round: 0 cells
   ECO TIMING CHECK PASS
   SIGNOFF PASS digenite_dop_eco: 31 passed; not applicable: rebuilt, levels, faults
   SPARE CHECK PASS

Both revisions passed with ``--release``, their record checks included. Both
final DEFs are byte-identical to run r25's. The figures equal run r25's: base
+0.818 / +0.064 ns at 7.8 ns and 32.66 mW, ECO +0.518 / +0.102 ns at 7.5 ns
and 33.53 mW, with 10 added cells and none resized or moved. The views were
written from the r25 layouts in the working build folder (run r25), which
are the same layouts; they were not written again in the clean clone.
