.. ----------------------------------------------------------------------------
.. r11_signoff.rst  Whole sign-off of the base revision at 7.8 ns
.. ----------------------------------------------------------------------------

===============================================
r11: whole sign-off of the base revision
===============================================

1. Run
======

The sign-off command ran whole on the routed layout of commit 1cf5108, in both
modes at the slow, typical and fast corners, with ``--record`` (``signoff run
signoff/digenite_dop.toml -j 12 --record``, 24 minutes). It ended as follows:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       16 figures were written
   SIGNOFF PASS digenite_dop: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2. Figures
==========

The main figures of the run are listed below.

====================================  ===============================
Figure                                Value
====================================  ===============================
Setup slack, ``func``, slow           +0.971 ns
Hold slack, ``func``, fast            +0.056 ns
Setup slack, ``shift``, slow          +20.824 ns
Hold slack, ``shift``, fast           +0.056 ns
``clk`` mean arrival, slow / fast     1.833 ns / 0.809 ns
``c_clk`` mean arrival, slow / fast   0.422 ns / 0.185 ns
Clock skew (sign-off's measure)       0.214 ns
Clock slew at typical                 67 ps
Power on the workload                 30.4 mW
Static IR drop                        0.88 mV (0.07%)
Utilization                           53.9%
Cells placed (no fill)                51,155
Router and deck violations            0 and 0
Lines and branches covered            97.0% and 94.9%
Mutants caught                        86.7% (all), 75.0% (control)
Cycles per bin at 16 iterations       1,154
====================================  ===============================

3. Notes and limits
===================

The IR drop is fed over all 51 pin shapes of each rail on TopMetal2, as the
block is joined to the SoC's straps along their length. A grid fed at a few
bumps would read a higher drop, which the SoC must budget. The drc check left
out the density rules, and the SRAMs are black boxes to drc and lvs. The rtl
check rests 739 of 18,478 compare points on 20,000 random cycles, since the
multipliers' inner registers are not proved point by point. Hold at the fast
corner has 56 ps to spare.
