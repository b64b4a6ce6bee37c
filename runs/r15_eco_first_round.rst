.. ----------------------------------------------------------------------------
.. r15_eco_first_round.rst  First ECO round at 7.5 ns, no change
.. ----------------------------------------------------------------------------

==========================================
r15: first ECO round at 7.5 ns, no change
==========================================

1. Run
======

The ECO round (``make eco``) read the routed base layout of run r14 and the
sign-off command's extraction of it at each corner, and timed both modes at
7.5 ns at the slow, typical and fast corners. It repaired setup under a guard
band of 0.10 ns and hold under 0.02 ns. The round's start timing is given below
(worst slack, total negative slack and failing endpoints of each scene).

.. code-block:: text

   eco_start: func_slow    setup      0.537      0.000        0
   eco_start: func_typ     hold       0.099      0.000        0
   eco_start: func_fast    hold       0.058      0.000        0
   eco_start: shift_slow   setup     20.952      0.000        0
   start: worst setup 0.537 ns, worst hold 0.058 ns, electrical violations 0
   every check meets its guard band: no cell is changed, and the base's routing and fill stay
   changed instances: 0 of 50675 (0.000 %)

2. Result
=========

No instance changed, so the ECO layout's DEF was the base's DEF byte for byte.
The netlist was proved equal to the RTL. The sign-off command's frozen check
cannot compare a start with a final layout that is the same file content, and
stopped before judging any item:

.. code-block:: text

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself

The base's final database could not stand in as the start either, since the
sign-off command's OpenROAD cannot read the layout tool's database (``incompatible
database schema revision 0.139 > 0.129``). The run was stopped there.

3. Failing inputs of the round's own checks
===========================================

The repair path, which this round did not enter, was exercised on the same
database at a period of 6.9 ns with the count bar set to 0.005%. Setup repair
resized 5 cells (worst slack from -0.063 to -0.005 ns, the SRAM read path
staying short), the legalization, incremental global route and detailed route
ended with no router or antenna violation, and the round failed on its count
as it must:

.. code-block:: text

   changed instances: 5 of 50675 (0.010 %)
   Error: eco_round.tcl, 272 the round changed 0.010 % of the base's instances, over 0.0 %

The trial also found that a net created by the repair has no wire to destroy
(``TypeError in method 'dbWire_destroy'``), which the round now skips. Its bar
was printed as 0.0 with one decimal, and is now printed as given.

4. Decision
===========

The round was kept and given a reason to act that stands on its own. The base
flow repairs hold to 0.10 ns on its own extraction (the hold margin of the
routing stage), but keeps only 58 ps at the fast corner on the sign-off
parasitics, a margin listed as weak since run r11. The next round (run r16)
repairs hold to the same 0.10 ns on the sign-off parasitics.
