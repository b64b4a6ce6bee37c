.. ----------------------------------------------------------------------------
.. r22_record.rst  Both revisions signed off whole and recorded
.. ----------------------------------------------------------------------------

==============================================
r22: both revisions signed off and recorded
==============================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran at commit d87cda4 in the working
build folder, whose layouts that commit's scripts had built: the base with
the transition limit of run r18 and the ECO round of run r20. It ran the
sign-off command whole on the base with ``--record``, the project's own checks
on the base layout, ``make eco`` (its frozen-exception check, its timing check
and the equivalence proof), the sign-off command whole on the ECO revision with
``--record``, and the own checks on the ECO layout. It took 57 minutes with 12
sign-off jobs and exited 0. The record in ``runs/signoff.csv`` holds its
figures.

2. Verdicts
===========

The verdicts of the run are given below.

.. code-block:: text

   SIGNOFF PASS digenite_dop: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CLOCK TREE CHECK PASS, FLOORPLAN CHECK PASS: 10 items, SCAN SHIFT PASS: 8 chains, RESET X PASS
   frozen except list matches the round: 0 cells
   ECO TIMING CHECK PASS
   eco: Verdict: EQUIVALENT (exit 0)
   SIGNOFF PASS digenite_dop_eco: 30 passed; not applicable: rebuilt, levels, faults, record

3. Figures
==========

The recorded figures are given below against release 1.0's.

==============================  ===============  ===============  ===============  ===============
Figure                          Base, 1.0 (r17)  Base, r22        ECO, 1.0 (r17)   ECO, r22
==============================  ===============  ===============  ===============  ===============
Setup slack (ns)                +0.875           +0.644           +0.575           +0.344
Hold slack (ns)                 +0.064           +0.054           +0.140           +0.107
Power (mW)                      30.82            30.82            31.70            31.63
Cell area (um2)                 747,783          751,996          754,565          752,918
Wire length (um)                2,839,480        2,740,277        2,846,190        2,740,942
Changed instances (%)           n/a              n/a              1.954            0.198
Cycles per bin                  1,154            1,154            1,154            1,154
==============================  ===============  ===============  ===============  ===============

The own clock check read an insertion delay of 2.172 ns and a skew of 0.348 ns
on both layouts. The worst slew at the slow corner is 0.957 ns, at
``_46244_/A1``, against the limit of 1.0 ns. The layout pictures of the README
were drawn from this run's layouts.
