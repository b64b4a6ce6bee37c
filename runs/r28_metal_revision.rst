.. ----------------------------------------------------------------------------
.. r28_metal_revision.rst  Patch stage and sign-off of metal revision 1
.. ----------------------------------------------------------------------------

=========================================================
r28: patch stage and sign-off of metal revision 1
=========================================================

1. Run
======

STATUS.DET_STALL was added by ``eco/det_stall.patch`` and synthesized from the
patched copy (43,183 cells, against 43,229 for the frozen RTL). ``make m1``
then patched release 1.2's two final layouts, as make rebuilt them in the
working build folder, into ``digenite_dop_m1`` and ``digenite_dop_eco_m1``.
The layouts come from the scripts of commit 7958366, which later commits up
to b79525e leave unchanged. Each level was signed off whole with ``--record``,
and ``make signoff-checks-m1`` and ``make signoff-checks-eco-m1`` ran the own
checks with the scripts of b79525e.

2. Patch
========

The comparison of the two netlists found three differing points: the new
register ``u_ctrl_regs.flags[6]`` (its ``D`` and ``RESET_B``) and the ``D`` of
``u_ctrl_regs.read_value[6]``. The stage's log gives the cut and size of each.

.. code-block:: text

   point u_ctrl_regs.read_value[6]$_DFFE_PP_/D: 3 existing nets and 1 new registers, 3 gates
   point u_ctrl_regs.flags[6]$_DFF_PP0_/D: no set of 3 existing nets, cone cut at 5 nets
   point u_ctrl_regs.flags[6]$_DFF_PP0_/D: row 5 settled to 1 by a counterexample
   point u_ctrl_regs.flags[6]$_DFF_PP0_/D: row 53 settled to 0 by a counterexample
   point u_ctrl_regs.flags[6]$_DFF_PP0_/D: 5 existing nets and 1 new registers, 5 gates
   point u_ctrl_regs.flags[6]$_DFF_PP0_/RESET_B: 1 existing nets and 0 new registers, 0 gates
   register u_ctrl_regs.flags[6]$_DFF_PP0_ on spare_18_sdfrbpq_1_0 at (1057.0, 287.3)
   scan: spare_18_sdfrbpq_1_0 into chain 0 between u_ctrl_regs.flags[4]$_DFF_PP0_ and
         u_ctrl_regs.g_zone[6].value[4]$_DFFE_PP1P_ (7.6 um detour)
   spares used: 15, nets touched: 39 (15 new)

Each point was proved equal to the patched netlist's cone. Both levels got the
same patch on the same spares: one flop, three OAI21, two NAND2, three INV1 and
six BUF4 that tap far existing nets next to their drivers. The first try wired
the far nets directly and left three pins over the transition limit (1.19 ns on
``spare_18_o21ai_1_0/A1``) and a fanout of 9 on ``rebuffer3746``. Taps beyond
150 um through spare buffers, and a choice among a net's buffered copies with
room for a load, cleared both. The routed lengths of the 39 touched nets add
up to 6,977 um on the base revision's level.

3. Results
==========

Both levels gave SIGNOFF PASS with every check passing and their figures
recorded. The frozen check kept the base layers, clock tree, pins, pin order,
outline and ports against release 1.2 with an empty except list. The figures
against release 1.2 are given below.

=========================================  ===========  ===========  ===========  ===========
Figure                                     Base, 1.2    Base, m1     B, 1.2       B, m1
=========================================  ===========  ===========  ===========  ===========
Setup, func, slow (ns)                     +0.818       +0.818       +0.518       +0.518
Hold, func, fast (ns)                      +0.064       +0.064       +0.102       +0.102
Worst transition, func, slow (ns)          0.985        0.985        0.985        0.985
Power on the workload (mW)                 32.663       32.665       33.532       33.535
Static IR drop (%)                         0.053        0.053        0.055        0.055
Cells added, removed, resized, moved       n/a          0            n/a          0
Nets rerouted (frozen check)               n/a          41           n/a          41
=========================================  ===========  ===========  ===========  ===========

The own checks passed on both levels: clock check 2.111 / 0.217 ns, floorplan
check with chains of 721/720/720/721/720/720/721/133 flops, scan shift of all
eight chains with chain 0 at 721 flops, reset check on the patched RTL, and the
spare check with the 15 spares in use listed, failing as it should on a copy
with an idle spare input open and on one with an unlisted spare wired.

4. Open points
==============

The frozen check counts 41 rerouted nets where the stage touched 39. The
detailed router also moved the wires of ``net4403`` and ``net4410``, which lie
next to the new wires, although their guides were kept. A second try with only
the router's first pass moved the same two nets. Holding every other net as a
special net in a scratch session from the DEF was not tried.

With 8 groups in part in use, the farthest logic cell lies 293.8 um from a
whole group, where release 1.2 had 165.2 um. The specification, section 14,
reports this figure on a metal revision and judges the 200 um reach on release
1.2's levels.
