.. ----------------------------------------------------------------------------
.. r25_record.rst  Both revisions with spare cells signed off and recorded
.. ----------------------------------------------------------------------------

=======================================================
r25: both revisions with spare cells signed off
=======================================================

1. Run
======

A first ``make signoff SIGNOFF_FLAGS=--record`` at commit 9f67499 was stopped
when the base revision's timing failed hold by 0.24 ps at the fast corner
(``u_ctrl_regs.access_wdata[6]`` to ``u_twiddle.u_bank3.u_macro/A_DIN[30]``,
in both modes). The routing stage's hold aim on global routes was then tried
at three values, each judged with ``--only slack`` on the routed base.

================  ===================  ==================  =================
Routing hold aim  Sign-off hold (ns)   Sign-off setup at   Worst hold endpoint
                                       7.8 ns (ns)
================  ===================  ==================  =================
0.10 ns           -0.0002              n/r                 bank 3 A_DIN[30]
0.15 ns           -0.0009              +1.228              buffer 2 A_DIN[44]
0.18 ns           +0.034               +0.824              n/a
0.25 ns           +0.057               +0.513              n/a
================  ===================  ==================  =================

At 0.18 ns the last hold pass left two pins over the 1.0 ns transition limit
on sign-off parasitics (``u_writer.in_bin[7]`` D at 1.13 ns, ``input6806`` at
1.11 ns), and the ECO round's slew repair then resized 115 cells and moved 53,
which its frozen-exception check stopped on. One more slew and load repair
behind the last hold pass (commit 81c0afe) cleared both.

``make signoff SIGNOFF_FLAGS=--record`` then ran at commit 81c0afe in the
working build folder. It ran the sign-off command whole on the base with
``--record``, the project's own checks on the base layout (clock, floorplan,
scan, reset and spare checks), ``make eco`` with its frozen-exception, timing
and equivalence checks, the sign-off command whole on the ECO revision with
``--record``, and the own checks on the ECO layout, the spare check against
the base's spares among them. It took 57 minutes with 12 sign-off jobs and
exited 0. ``runs/signoff.csv`` holds its figures.

2. Verdicts
===========

The verdicts of the run are given below.

.. code-block:: text

   SIGNOFF PASS digenite_dop: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CLOCK TREE CHECK PASS, FLOORPLAN CHECK PASS: 10 items, SCAN SHIFT PASS: 8 chains, RESET X PASS
   SPARE CHECK PASS (72 groups, 72 whole; farthest 165.2 um)
   frozen except list matches the round: 0 cells
   ECO TIMING CHECK PASS
   eco: Verdict: EQUIVALENT (exit 0)
   SIGNOFF PASS digenite_dop_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SPARE CHECK PASS (same spares in the same places as the base)

3. Figures
==========

The recorded figures are given below against release 1.1's.

==============================  ===============  ===============  ===============  ===============
Figure                          Base, 1.1 (r23)  Base, r25        ECO, 1.1 (r23)   ECO, r25
==============================  ===============  ===============  ===============  ===============
Setup slack (ns)                +0.644           +0.818           +0.344           +0.518
Hold slack (ns)                 +0.054           +0.064           +0.107           +0.102
Power (mW)                      30.82            32.66            31.63            33.53
Cell area (um2)                 751,996          779,377          752,918          779,493
Utilization (%)                 53.9             54.9             53.9             54.9
IR drop per rail (%)            0.08             0.05             0.09             0.05
Worst transition (ns)           0.957            0.985            0.957            0.985
Changed instances               n/a              n/a              101 (0.20%)      10 (0.02%)
Clock insertion / skew (ns)     2.172 / 0.348    2.111 / 0.217    2.172 / 0.348    2.111 / 0.217
Cycles per bin                  1,154            1,154            1,154            1,154
==============================  ===============  ===============  ===============  ===============

The ECO round's 10 cells are 6 delay cells and 4 buffers, none resized, moved
or removed, and no spare is touched. Insertion and skew come from the
project's clock check over all 5,196 sinks, the 144 spare flops and ten SRAM
clock pins included (release 1.0: 2.085 / 0.264 ns). Power rose by 1.8 mW.
The spare flops add 144 clock sinks and the wider hold repair adds cells, but
the share of each was not measured. The
worst transition is ``u_writer.in_bin[7]`` D at 0.985 ns, 15 ps under the
limit.

4. Views
========

``make views`` and ``make views-eco`` then ran in the same build folder
(9 minutes with 4 threads, while a release run used the other cores). Every
Liberty, LEF and SDC check passed on both revisions. The hand-off check, now
timed with sign-off's Liberty, read +0.0 ps at worst at all 12 corner and mode
pairs; output paths read up to 194.2 ps less slack at the slow corner under
the hand-off SDC (release 1.1: 0.24 ns).

.. code-block:: text

   func_slow: SLACK func slow_1p08V_125C: worst c_req setup +0.0 ps against the block's own, most pessimistic d_data[59] setup -194.2 ps
   func_fast: SLACK func fast_1p32V_m40C: worst c_req setup +0.0 ps against the block's own, most pessimistic d_data[32] setup -85.1 ps

5. Not run
==========

The release run from a clean checkout with ``--release`` was started at
commit 0972b35 near the end of the session and is recorded only if it
finished.
