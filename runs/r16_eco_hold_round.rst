.. ----------------------------------------------------------------------------
.. r16_eco_hold_round.rst  ECO round with the base's hold aim, and sign-off
.. ----------------------------------------------------------------------------

==================================================
r16: ECO round with the base's hold aim, sign-off
==================================================

1. Round
========

The round of run r15 was changed to repair hold to the base flow's margin of
0.10 ns on the sign-off parasitics, with the setup guard band kept at 0.10 ns.
Sixty-six endpoints were below it, the worst at an SRAM data input:

.. code-block:: text

   [INFO RSZ-0046] Found 66 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   0.058 |   0.000 | u_clean.u_psf.u_macro/A_DIN[28]
       final |     115 |     908 |            0 |    +0.5% |   0.131 |   0.000 | u_ctrl_port.wdata_in\[21\]$_DFF_P_/D
   [INFO DRT-0199]   Number of violations = 266.
   [INFO DRT-0199]   Number of violations = 0.

Only new and resized cells were free in the legalization. Twelve resized cells
(eight of the base's hold buffers, three port buffers and one repair buffer)
moved to free sites beside their old places, and are listed as exceptions of
the frozen placement. The clock tree's 869 driving cells and every clock net
were held. The changed instances are given below.

=============================  ========
Kind                           Count
=============================  ========
Added (hold buffers)           908
Removed                        0
Resized                        88
Moved (all of them resized)    12
Changed instances              996
Share of 50,675 base cells     1.97%
=============================  ========

The sign-off command's goal sums the four kinds over its own count of placed
cells (51,573), so the 12 moved cells count twice there (1.95%). The sign-off
command's equiv and rtl checks passed on the ECO netlist. The project's own
equivalence proof of this run did not: ``make eco`` reused the netlists written
from run r15's DEF in the same build folder (102,462 cells dropped in the
candidate, the count of the unchanged layout), so it proved the earlier round.
The target now writes them again every time. The proof of this round's netlist
stands in run r17, from a clean checkout (102,165 dropped), and again on the
mended target.

2. Sign-off
===========

The first whole run of ``signoff/digenite_dop_eco.toml`` passed every check
but power and ir:

.. code-block:: text

   FAIL  power        3 of 4 items passed
           fail period/clk: the workload test=workload runs clk at 7.8 ns, and the mode func signs it off at 7.5 ns; pass the bench that period in power.workload
   SIGNOFF FAIL digenite_dop_eco (not signed off): 28 passed; failed: power, ir

The bench takes its period from the design description, which gives the base's
7.8 ns. The configuration now names the workload run with ``+period_ns=7.5``,
and power and ir were run again with ``--only power,ir --record``. Both passed.
The figures before and after the round are given below.

==================================  ==============  ==============
Figure                              Base at 7.5 ns  ECO at 7.5 ns
==================================  ==============  ==============
Setup, ``func``, slow               +0.537 ns (a)   +0.575 ns
Hold, ``func``, fast                +0.058 ns (a)   +0.142 ns
Hold, ``shift``, fast               +0.058 ns (a)   +0.140 ns
Hold, ``func``, typical             +0.099 ns (a)   +0.241 ns
Clock insertion, own check          2.085 ns        2.086 ns
Clock skew, own check               0.264 ns        0.265 ns
Power on the workload               30.8 mW (b)     31.7 mW
Static IR drop                      n/r             0.90 mV (0.07%)
Cell area                           747,780 um2     754,565 um2
Utilization                         53.7%           54.0%
DRC, LVS, router                    0, clean, 0     0, clean, 0
==================================  ==============  ==============

(a) The round's own timing at its start, on the sign-off parasitics. (b) At
7.8 ns, from run r14. The project's own checks (clock tree, floorplan and scan
targets, scan shift, reset) pass on the ECO layout.

3. Notes
========

The round adds 908 buffers for 66 endpoints, because hold repair pads the
shared nets ahead of the SRAM data inputs rather than each input alone, and
ends 31 ps above its aim. Setup at the slow corner is unchanged by the round,
since its buffers lie on short paths only.
