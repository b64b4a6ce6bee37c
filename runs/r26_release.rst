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

The base revision's verdicts are given below.

.. code-block:: text

   SIGNOFF PASS digenite_dop: 30 passed; not applicable: frozen, rebuilt, levels, faults
   CLOCK TREE CHECK PASS, FLOORPLAN CHECK PASS: 10 items, SCAN SHIFT PASS: 8 chains, RESET X PASS
   SPARE CHECK PASS

The base revision passed with ``--release``, its record check included. Its
setup (+0.818 ns at 7.8 ns), hold (+0.064 ns) and power (32.66 mW) equal run
r25's, so the clean build reproduced the recorded layout's figures.

3. Not finished
===============

The ECO revision's part of the run was still running when the session's time
ran out, so its release verdict is not recorded here, and the run's closing
status is unknown. Release 1.2 is therefore not declared.
