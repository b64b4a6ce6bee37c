.. ----------------------------------------------------------------------------
.. r02_placement.rst  First placements at 7.8 ns and 7.5 ns
.. ----------------------------------------------------------------------------

===========================================
r02 to r04: first placements of the design
===========================================

1. Failing run
==============

The first placement (r02) used wirelength-driven global placement followed by
``repair_design``. It missed 7.8 ns by 0.985 ns (TNS -25.07 ns), with every
failing endpoint in the CLEAN datapath (``qq_high``, ``offset_im_s5`` and
``peak_amp``). A path of that run through multiply stage 4 shows the pattern,
a long net of the 41-bit sum left on a weak driver:

.. code-block:: text

   u_clean.u_datapath.ii_low[15] (sg13g2_sdfrbpq_1)              0.595
   ... 27 cells of the stage 4 sum ...
   _46517_/Y (sg13g2_xnor2_1)  cap 0.114 pF  slew 1.482 ns       6.681
   library setup time (scan flop)                               -0.637

2. Diagnosis and fix
====================

The logic depth of each CLEAN stage fits 7.5 ns when its nets are short, as
synthesis estimated (0.15 ns to spare), but the wirelength-driven placement
spread the datapath's stages. The fix was timing-driven global placement, with
no change to the RTL.

3. Result
=========

The table below compares the runs. r04 is the same flow at the ECO revision's
7.5 ns, from its own synthesis.

====  ======  ===========  =========  ==========================================================
Run   Period  WNS (ns)     TNS (ns)   Worst path
====  ======  ===========  =========  ==========================================================
r02   7.8     -0.985       -25.07     CLEAN multiply, subtract and peak stages
r03   7.8     +0.375       0.000      ``offset_im_s5[0]`` to ``residual_s6[3]`` (subtract stage)
r04   7.5     +0.133       0.000      ``qq_low[14]`` to ``offset_re_s5[20]`` (multiply stage 4)
====  ======  ===========  =========  ==========================================================

Placed timing therefore meets 7.5 ns at the slow corner with scan flops, clock
gates, OCV and uncertainty in, which is the condition for the RTL freeze.
Hold at ideal clocks is -0.63 ns into the SRAMs' data pins, whose hold time at
the slow corner is 0.91 ns. It is repaired after the clock tree, in both modes.

4. Not checked
==============

These figures use placement parasitics and ideal clocks. Routed and extracted
timing, and the clock tree's latency, are not part of these runs.
