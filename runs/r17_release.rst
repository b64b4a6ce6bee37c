.. ----------------------------------------------------------------------------
.. r17_release.rst  Release 1.0: make signoff from a clean checkout
.. ----------------------------------------------------------------------------

=====================================================
r17: release 1.0, make signoff from a clean checkout
=====================================================

1. Run
======

Commit e0b35ea was cloned into an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran there with an empty ``HOME``. It rebuilt the base
revision from the RTL to GDS, ran the sign-off command whole with
``--release``, and ran the project's own checks on the base layout. It then
built the ECO revision on that layout (the sign-off parasitics, the round, the
GDS and the equivalence proof), ran the sign-off command whole on it with
``--release``, and ran the own checks on the ECO layout. The run took 28
minutes and exited 0. ``make views`` and ``make views-eco`` then built both
revisions' views in the same checkout (3 minutes each), and every view check
passed.

2. Verdicts
===========

The verdicts of the run are given below.

.. code-block:: text

   SIGNOFF PASS digenite_dop: 30 passed; not applicable: frozen, rebuilt, levels, faults
   CLOCK TREE CHECK PASS, FLOORPLAN CHECK PASS: 10 items, SCAN SHIFT PASS: 8 chains, RESET X PASS
   changed                             996
   share of the base                 1.965 % (at most 3.0 %)
   eco: Verdict: EQUIVALENT (exit 0)
   SIGNOFF PASS digenite_dop_eco: 31 passed; not applicable: rebuilt, levels, faults
   CLOCK TREE CHECK PASS, FLOORPLAN CHECK PASS: 10 items, SCAN SHIFT PASS: 8 chains, RESET X PASS
   make signoff exit 0

Both report files give ``release: true``. The record check passed on both
levels (19 and 20 figures), so the rebuilt layouts match runs r14 and r16.

3. Figures against the recorded ones
====================================

The figures of the run are given below against those recorded in
``runs/signoff.csv``.

==============================  ===============  ===============  ===============  ===============
Figure                          Base, recorded   Base, r17        ECO, recorded    ECO, r17
==============================  ===============  ===============  ===============  ===============
Setup slack (ns)                +0.875           +0.875           +0.575           +0.575
Hold slack (ns)                 +0.064           +0.064           +0.140           +0.140
Power (mW)                      30.82            30.82            31.70            31.70
Cell area (um2)                 747,783          747,783          754,565          754,565
Wire length (um)                2,839,480        2,839,500        2,846,190        2,846,200
Synthesized cells               43,566           43,566           43,566           43,566
Changed instances (%)           n/a              n/a              1.954            1.954
Cycles per bin                  1,154            1,154            1,154            1,154
==============================  ===============  ===============  ===============  ===============

The own clock check read an insertion delay of 2.085 ns and a skew of 0.264 ns
on the base, and 2.086 ns and 0.265 ns on the ECO layout. The timing and IR
summary of both revisions was generated from this run's reports.

4. Failing inputs of the view checks
====================================

Each check of the views was seen to fail on a bad input while the views target
was written, on copies in a scratch folder. The inputs and what failed are
listed below.

==========================================  ==================================================
Bad input                                   Failure
==========================================  ==================================================
Empty typical Liberty model                 Liberty check (syntax error)
Empty LEF abstract                          LEF CHECK FAIL
The block's own functional SDC as hand-off  SDC check: reference to the sign-off helper and a
                                            sourced file
Shift SDC without the ``s_valid`` delays    SDC check: missing delay, port count 107 for 108
Misspelt port name in the SDC               SDC check: read warning and three checks after it
7.8 ns views checked at 7.5 ns              SDC check: period
Empty fast-corner SPEF                      File list (missing or empty view)
Summary with a DEF the run did not judge    Generator exits 1
==========================================  ==================================================

5. Not checked
==============

The decks' density rules were not run, and the SRAMs are black boxes to DRC and
LVS. The rtl check rests 739 of 18,172 compare points on 20,000 random cycles.
