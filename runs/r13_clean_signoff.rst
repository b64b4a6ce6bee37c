.. ----------------------------------------------------------------------------
.. r13_clean_signoff.rst  make signoff from a clean checkout
.. ----------------------------------------------------------------------------

=============================================
r13: make signoff from a clean checkout
=============================================

1. Run
======

``make signoff`` ran in a fresh clone of commit a255073 with an empty build
folder. It rebuilt the level from synthesis to GDS, ran the sign-off command
whole and then the project's own checks on the final layout, in 25 minutes.

2. Result
=========

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1377 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS digenite_dop: 30 passed; not applicable: frozen, rebuilt, levels, faults
   CLOCK TREE CHECK PASS
   FLOORPLAN CHECK PASS: 10 items
   SCAN SHIFT PASS: 8 chains
   RESET X PASS: s_ready, d_valid, c_ack and scan_out known for 64 clk cycles after an 80 ns reset

The ``record`` check found every recorded figure of r11 within 2%, so the
rebuilt layout matches the signed-off one. The base revision is thus rebuilt
and signed off from the committed files alone.
