.. ----------------------------------------------------------------------------
.. r27_ir_power.rst  IR drop change and spare flop power of release 1.2
.. ----------------------------------------------------------------------------

==========================================================
r27: IR drop change and spare flop power of release 1.2
==========================================================

1. Question
===========

From release 1.1 (run r23) to release 1.2 (run r25) the base revision's power
on the workload rose by 1.84 mW, while its static IR drop fell from 0.08% to
0.05%. This run looks for the cause of the drop's fall, and measures the spare
flops' power, which run r25 left unmeasured. No layout was built. Release 1.2's
layouts and sign-off reports of run r25 were read. Release 1.1's per-instance
power and drop map were read from a kept sign-off run of release 1.1's base
layout, whose figures equal run r23's to the last digit (30.818966 mW, 0.083167%,
wire length 2,740,277 um, setup +0.643 ns).

2. IR drop
==========

2.1 Reports
-----------

The sign-off command's IR items of both releases are given below.

.. code-block:: text

   r23  drop/VDD: 0.083167 % (at most 3), 0.998 mV at input7009 (11.542, 1061.84)
   r23  drop/VSS: 0.043917 % (at most 3), 0.527 mV at clkbuf_4_2_0_clk_trunk_5_out (614.837, 906.897)
   r25  drop/VDD: 0.052917 % (at most 3), 0.635 mV at clkbuf_5_0_0_clk_trunk_5_out (258.48, 306.687)
   r25  drop/VSS: 0.046833 % (at most 3), 0.562 mV at _54593_ (599.63, 1065.71)
   both static, with ideal supplies: VDD over its 51 pin shapes on TopMetal2; VSS over its 51 pin shapes on TopMetal2
   r23  total: 30.82 mW on the run test=workload, mode func, corner typ_1p20V_25C
   r25  total: 32.66 mW on the run test=workload, mode func, corner typ_1p20V_25C

The solver's logs give the average drops below.

=========  ===================  ===================
Rail       Average, r23         Average, r25
=========  ===================  ===================
``VDD``    1.25e-04 V           1.31e-04 V
``VSS``    1.21e-04 V           1.28e-04 V
=========  ===================  ===================

The averages rose by 5 to 6% and the ``VSS`` worst drop by 7%, with the power
(6%). Only the ``VDD`` worst drop fell, and the reported figure is the larger
of the two rails.

2.2 Causes ruled out
--------------------

The candidate causes were tested as given below.

=====================================  ==============================================================
Candidate                              Finding
=====================================  ==============================================================
Supply sources                         The 51 source shapes of each net and the layer resistances in
                                       sign-off's IR scripts are identical in both releases.
Grid                                   The ``SPECIALNETS`` sections of both final DEFs are byte
                                       identical (51,939 lines).
Corner and Liberty of the power        Both power scripts are identical and read the platform's
                                       ``sg13g2_stdcell_typ_1p20V_25C.lib`` with the typical SPEF.
                                       The move of every flow stage to sign-off's Liberty in run r24
                                       reaches the IR figure only through the resynthesized netlist
                                       (43,566 to 43,229 cells) and its placement.
Spare cells, fill and decap            A static solve puts no current on decap or fill (zero power
                                       in sign-off's instance table), so they cannot lower it. The
                                       spare gates and ties draw 0.15 uW in all. The spare flops
                                       raise release 1.2's worst drop a little (section 2.3).
=====================================  ==============================================================

2.3 The worst point
-------------------

In release 1.1 the worst ``VDD`` point was a cluster of sample input buffers
and delay cells at the west end of the Metal1 rail at y = 1,062.18 um. The rail
starts at x = 9.6 um, and its first via stack to TopMetal1 is at x = 65.85 um.
A scan flop of 16.8 um, ``u_writer.in_data[6]``, sat on that rail from x = 26.88
to 43.68 um. In sign-off's current report the rail under that flop carries no
current, and the rail end's current leaves and rejoins the rail at the flop's
pin, as the lines below show. The followpin itself is continuous in the DEF.

.. code-block:: text

   r23  Metal1,27.6000,1062.1800,Metal1,27.8550,1061.6800,1.939e-05
   r23  Metal1,28.1150,1062.1800,Metal1,30.5100,1062.1800,2.055e-08
   r23  Metal1,38.4000,1062.1800,Metal1,42.1300,1062.1800,1.119e-10
   r23  Metal1,42.6500,1062.1800,Metal1,42.9100,1062.1800,2.636e-05
   r23  Metal1,65.5550,1062.1800,Metal2,65.8500,1062.1800,3.752e-05
   r25  Metal1,38.4700,1062.1800,Metal1,40.8000,1062.1800,2.745e-05
   r25  Metal1,67.0500,1062.1800,Metal2,65.8500,1062.1800,2.676e-05

The layout tool's grid solver was then run again on sign-off's exported
databases with the same layer resistances and per-instance powers. It
reproduced both sign-off figures, and was run with parts of the current map
as given below. The window is x = 0 to 110 um, y = 1,030 to 1,095 um, where
release 1.1 holds 131 instances with power (0.257 mW) and release 1.2 holds
187 (0.285 mW).

==============================================  ===================================  ===================================
Current map                                     Release 1.1 layout                   Release 1.2 layout
==============================================  ===================================  ===================================
Every instance                                  0.998 mV at ``input7034``            0.635 mV at ``clkbuf_5_0_0``
Window only                                     0.840 mV                             0.519 mV
Window only, the flop's 8.4 uW set to zero      0.784 mV                             n/a
Window only, the flop taken out                 0.403 mV                             n/a
Every instance, the flop taken out              0.863 mV at ``clkbuf_4_1_0``,        n/a
                                                0.561 mV at ``input7009``
Every instance, ``spare_13_sdfrbpq_1_0`` out    n/a                                  0.614 mV at ``clkbuf_5_0_0``
Every instance, all 144 spare flops out         n/a                                  0.604 mV at ``clkbuf_5_0_0``
==============================================  ===================================  ===================================

Five sixths of release 1.1's worst drop came from the cells of the window.
Most of it came from the way the solver models the rail under the wide flop,
not from the flop's own current. Release 1.2 places input buffers
and delay cells on that rail end, and no wide flop, so the same point reads
0.579 mV at a higher local power.

2.4 Cause
---------

The ``VDD`` worst drop fell because release 1.1's worst point, a rail end
beyond the first via stack whose current the solver took through a wide flop's
pin, is gone from release 1.2's placement. The grid, the sources, the corner and
the Liberty that the check reads did not change, and the averages rose with the
power. Without that point release 1.1 would read 0.863 mV (0.072%) at the clock
trunk buffer ``clkbuf_4_1_0_clk_trunk_5_out`` (``sg13g2_buf_16``, 60.1 uW),
which is also the second point of sign-off's own map. The spare flops do not
lower the drop: the nearest one to release 1.2's worst point,
``spare_13_sdfrbpq_1_0``, sits 35 um east on the same row, and taking it out of
the solver's model lowers that point from 0.635 to 0.614 mV.

This run does not show why release 1.2's worst trunk buffer reads less
(0.635 mV at ``clkbuf_5_0_0_clk_trunk_5_out``, ``sg13g2_buf_16``, 56.5 uW). The
tree was rebuilt around the spare sinks, with 195 upper buffers instead of 153
at other places, and the buffers were not compared one by one. Whether the
solver's treatment of a rail under a wide cell is physical was not checked with
another solver. Both worst drops stay below 1 mV against the limit of 36 mV.

3. Spare flop power
===================

``scripts/spare_power.tcl`` read each revision's final DEF with the sign-off
parasitics, the port loads and the workload's activity of sign-off's power
check, and the platform's cell Liberty and the kit's SRAM Liberty. Sign-off's
power check reads the typical corner (its report: ``corner typ_1p20V_25C``), so
the typical figures are the ones compared with the rise. The slow corner was
run as well. Each run took about 20 s on one thread. The typical base run gave
the lines below.

.. code-block:: text

   design total                       32.6256 mW
   spare flops                            144
   spare flops, internal               794.69 uW
   spare flops, switching                0.00 uW
   spare flops, leakage                  0.09 uW
   spare flops, instance total         794.78 uW
   other spare cells (1368), total       0.15 uW
   leaf nets with a spare flop             74
   those nets, switching               534.86 uW
   spare share of it (estimate)         79.18 uW
   spare flops with share              873.96 uW
   clknet_leaf_46_clk_trunk_5_out       sg13g2_buf_8         11.91   26.43   45.1%    4.879    2.199

The design total is 0.11% under sign-off's 32.6627 mW, which reads its own
copies of the SRAM Liberty. The spare flops' instance power equals the sum of
their rows in sign-off's instance table (794.78 uW base, 826.57 uW ECO). The
figures of both revisions and corners are given below.

======================================  ===========  ===========  ===========  ===========
Figure                                  Base, typ    ECO, typ     Base, slow   ECO, slow
======================================  ===========  ===========  ===========  ===========
Design total, this script               32.63 mW     33.50 mW     27.01 mW     27.71 mW
Instance power of the 144 spare flops   794.8 uW     826.6 uW     634.6 uW     660.0 uW
Switching of their 74 leaf nets         534.9 uW     556.3 uW     447.3 uW     465.2 uW
Spare share of those nets (estimate)    79.2 uW      82.4 uW      60.1 uW      62.6 uW
Spare flops in all (estimate)           874.0 uW     908.9 uW     694.8 uW     722.5 uW
======================================  ===========  ===========  ===========  ===========

The rise from release 1.1 to release 1.2 is set against them below, with
sign-off's own groups of the base revision.

==============================  ==============  ==============  ==========
Figure                          Release 1.1     Release 1.2     Change
==============================  ==============  ==============  ==========
Power, base                     30.82 mW        32.66 mW        +1.84 mW
Power, ECO                      31.63 mW        33.53 mW        +1.90 mW
Sequential group, base          16.40 mW        17.21 mW        +0.81 mW
Clock group, base               6.89 mW         7.81 mW         +0.93 mW
Combinational group, base       5.39 mW         5.49 mW         +0.10 mW
Clock cells, base               856 (6.67 mW)   975 (7.59 mW)   +119
==============================  ==============  ==============  ==========

The spare flops with their share make up 0.87 mW of the base's 1.84 mW rise
(47%) and 0.91 mW of the ECO's 1.90 mW (48%). Their own power, nearly all the
internal power of the clock pin, is close to the sequential group's rise. Of the clock group's rise, their share by pin capacitance is
0.08 mW. The rest comes with the tree rebuilt around 144 more sinks, and how
much of that growth the spare sinks caused is not separated.

The script stops with a failure on a bad input. Given release 1.1's base
layout, which holds no spares, and a build folder without a layout, it gave:

.. code-block:: text

   SPARE POWER FAIL: no spare flop in .../fault/digenite_dop/final/final.def
   SPARE POWER FAIL: /nonexistent/digenite_dop/final/final.def is missing

4. Not done
===========

The apportioning by pin capacitance leaves out the leaf buffers' internal
power that the spare loads add, and the tree's growth. The activity comes from
a run without cell delays, so glitch power is left out, as in sign-off. The
solver runs of section 2.3 are a diagnosis and are not part of the project's
checks.
