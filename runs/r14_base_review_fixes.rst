.. ----------------------------------------------------------------------------
.. r14_base_review_fixes.rst  Base revision rebuilt after the review findings
.. ----------------------------------------------------------------------------

===================================================
r14: base revision rebuilt after the review findings
===================================================

1. Changes
==========

A review of the signed-off base (rows 16 to 21 of the review table) led to one
RTL change and to changes of the floorplan, the bench and CI. The segment
writer's two-entry skid buffer was never entered, because ``s_ready`` already
reserved room for every sample in flight, so it was removed with its 102 flops.
The floorplan now builds the outline frozen at RTL freeze and stops when the
grown netlist would fill it outside 52 to 56%. The bench measures the intake
rate, probes the first request after a control reset and changes the request
words after their capture, and every bench run is repeated at three lanes in CI.

2. Rebuild
==========

The netlist projects to 53.4% of the frozen core, and every macro kept its
place of run r11, as the floorplan report shows:

.. code-block:: text

   core                               2056.8 x 1285.2 um
   projected final utilization          53.4 %
   u_clean.u_psf.u_macro                MX     1281.60      7.56
   u_twiddle.u_bank3.u_macro            MX        9.60      7.56

With the band set to 60 to 70%, the same netlist stops the floorplan:

.. code-block:: text

   Error: floorplan.tcl, 53 the netlist would fill 53.4% of the frozen core (band 60% to 70%): it needs another outline

The whole sign-off ran twice on the rebuilt layout. The first run failed only
its record, since the figures had moved from those of run r11. The second run
(``--record``) passed. The figures before and after are given below.

==================================  ==============  ==============
Figure                              r11 (1cf5108)   r14
==================================  ==============  ==============
Synthesized cells (sign-off count)  44,038          43,566
Registers                           5,277           5,175
Cell area                           754,241 um2     747,783 um2
Utilization                         53.9%           53.7%
Setup, ``func``, slow, 7.8 ns       +0.971 ns       +0.875 ns
Hold, ``func``, fast                +0.056 ns       +0.064 ns
Clock insertion, own check          2.002 ns        2.085 ns
Clock skew, own check               0.188 ns        0.264 ns
Power on the workload               30.4 mW         30.8 mW
Static IR drop                      0.07%           0.07%
Lines and branches covered          97.0%, 94.9%    99.4%, 99.0%
Mutants caught (all, control)       26/30, 15/20    29/30, 16/20
Cycles per bin at 16 iterations     1,154           1,154
Samples per cycle, snapshot free    n/r             1.0
DRC, LVS, router                    0, clean, 0     0, clean, 0
==================================  ==============  ==============

3. Bench at three lanes
=======================

``make bench-lanes`` ran all 12 bench runs at ``LANES`` = 3 in 18 s and passed
(1,154 cycles per bin). A copy of the RTL with a wrong bank-1 select in the
twiddle store, which passes at two lanes, failed all 12 runs:

.. code-block:: text

   FAIL  +test=stalls +seed=2  (exit 1, see build/lanes3_bad/lanes3/run12.log)
   ERROR: tb/dop_tb.sv:152: detection 17: expected 5c1cc412eedf7e75, received 5c1c87f0e8ff6368
   BENCH LANES=3 FAIL: 12 of 12 runs

The sign-off command's mutant check runs two lanes only, so the drawn mutant of
that select still survives there.

4. Notes
========

The new tree gives more skew than run r11 (0.264 ns against 0.188 ns, within
the 0.6 ns cap), with the same trunk and settings. Setup at 7.5 ns on the
sign-off parasitics is +0.537 ns by the ECO round's own timing (run r15). The
remaining mutant survivors are listed in row 19 of the review table.
