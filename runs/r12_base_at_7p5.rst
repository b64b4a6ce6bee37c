.. ----------------------------------------------------------------------------
.. r12_base_at_7p5.rst  Routed base layout timed at 7.5 ns
.. ----------------------------------------------------------------------------

=========================================
r12: routed base layout timed at 7.5 ns
=========================================

1. Run
======

The slack check of the sign-off command ran on the signed-off layout of r11
(commit 1cf5108) with the functional period set to 7.5 ns, through a copy of
the configuration that differed only in ``CLK_PERIOD``. The copy was not kept,
and the run is no sign-off of the ECO revision.

2. Result
=========

.. code-block:: text

   PASS  slack        39 of 39 items passed
   figures: period_ns=7.5 setup_slack_ns=0.67132 hold_slack_ns=0.055875

No endpoint fails at 7.5 ns at any corner in either mode, so the base layout's
0.30 ns repair margin left nothing for the timing ECO to recover. The ECO
revision itself, with its own configuration, frozen table and changed-instance
count, is not built yet.
