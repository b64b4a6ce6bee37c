.. ----------------------------------------------------------------------------
.. r41_release.rst  Release run of release 1.8 from a clean checkout
.. ----------------------------------------------------------------------------

=========================================================
r41: release run of release 1.8
=========================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` ran in a clean clone
of commit 7f630d5, with an empty build folder. It synthesized and laid out
the base from the RTL, ran the ECO round, patched both layouts into their
metal revisions, built the low-power revision, the 150 MHz grade and the
compact derivative, synthesized the compact derivative's patched RTL and
patched its final layout into its metal revision, compared the eight final
DEFs with ``signoff/released_defs.sha256``, and ran the sign-off command
whole with ``--release`` on all eight levels, with the project's own checks
on each layout. It took 130 minutes with 14 sign-off jobs, alone on the
machine but for light work in the working tree, and exited 0.

2. Verdicts
===========

The verdicts are given below.

.. code-block:: text

   SIGNOFF PASS digenite_dop: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_eco_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_fast: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS digenite_dop_compact_m1: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone stood outside the project's parent folder, so the sign-off
command's lock check had nothing to compare and reads not applicable on every
level. ``signoff lock`` in the working tree, on the same committed limits,
gave ``LOCK PASS`` (0 of 11 locked files missing or changed, 0 pending rows
off the locked list). The record check passed on every level against the
figures of run r40.

``make check-released-defs`` found all eight final DEFs equal to the recorded
hashes, and the merged GDS of every level equals the working build's, whose
sums the integration notes give (section 11.4).

The own checks passed on all eight layouts, and every faulty copy failed with
its finding. Sign-off's frozen check counts 43 rerouted nets on both of the
B stepping's metal revisions and 76 on the compact derivative's, with no
base-layer cell added, removed, resized or moved; ``make net-diff`` sorts
them into the patch's nets and those beside it (run r40, section 6).

A first release run, started on commit 0979341 with ``--release --record``
so that it would also record the figures, stopped at the base's sign-off
with ``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``. It was ended after the ECO revision's layout, and
the figures were recorded in run r40 before this run.

Commit e347fc1, after this run, makes the patch stage's test for a movable
load call its test for an input pin instead of repeating it. The patch
stages of the three metal revisions ran again on it, and their final DEFs
equal the recorded hashes.

3. Figures
==========

The figures equal those of run r40 (``runs/signoff.csv``), as the record
check shows, and ``doc/timing_summary.rst`` is written by ``make summary``
from this run's reports.

4. CI
=====

``.ci/run`` passed in a clean clone of commit a2d6cdd, which holds this
record and the README of the release, with an empty HOME, alone on the
machine, in 15 minutes 56 seconds.
