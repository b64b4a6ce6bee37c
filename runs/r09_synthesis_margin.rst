.. ----------------------------------------------------------------------------
.. r09_synthesis_margin.rst  Placed timing at 7.5 ns and the synthesis period
.. ----------------------------------------------------------------------------

===============================================
r09: placed timing at 7.5 ns for the RTL freeze
===============================================

1. Failing run
==============

After the RTL changes of commit acae728, placement at 7.5 ns missed by
0.056 ns (TNS -0.057 ns). The worst path ran from the CLEAN power register to
the running peak:

.. code-block:: text

   u_clean.u_datapath.power_s8[38] (sdfrbpq_1)   cap 0.161 pF  slew 1.019   0.950
   _42788_/Y (inv_1)                              cap 0.125 pF  slew 0.822   2.209
   _42875_/Y (a22oi_1)                            cap 0.123 pF  slew 1.615   3.801
   ...
   u_clean.peak_amp[35]/D                                                    6.909
   slack (VIOLATED)                                                          -0.056

A setup repair added to the placement stage made it worse (-0.304 ns). The
48-bit compare of the peak search had been mapped as a ripple chain of about
30 cells, which synthesis had accepted because its own estimate met 7.5 ns.

2. Fix
======

Synthesis now maps for 6.5 ns (``SYNTH_PERIOD``), while placement, routing
and sign-off keep the real period. The comparators and adders come out as fast
structures, for 1.9% more cells (44,048 from 43,225). The placement stage keeps
its setup repair.

3. Result
=========

The table below gives placed timing at the slow corner with scan flops, clock
gates, 5% derates and 250 ps of uncertainty.

=====  ===========  ======  ===========  ========  ==========================================
Run    Commit       Period  WNS (ns)     TNS (ns)  Synthesis
=====  ===========  ======  ===========  ========  ==========================================
r09a   acae728      7.5     -0.056       -0.057    at the layout's period
r09b   e5ea948      7.5     +1.101       0.000     at 6.5 ns
r09c   1cf5108      7.5     +1.271       0.000     at 6.5 ns, core sized for 54% final
=====  ===========  ======  ===========  ========  ==========================================

r09c is the RTL freeze run: placed WNS at 7.5 ns is zero or better with every
effect that the freeze rule names.
