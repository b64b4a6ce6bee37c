.. ----------------------------------------------------------------------------
.. r37_compact_m1.rst  Patch stage and record run of the compact metal revision
.. ----------------------------------------------------------------------------

====================================================================
r37: metal revision 1 of the compact derivative, patch and record
====================================================================

1. Run
======

STATUS.RES_SAT was written as ``eco/res_sat.patch`` on the compact
derivative's RTL, model and bench, synthesized with the compact derivative's
settings (36,932 cells), and patched onto the compact derivative's final
layout as make rebuilds it (run r36's DEF, hash 3231c81a). The patch stage
was run four times on the way, each from the same start, and the sign-off
command ran whole with ``--record`` twice, once on the third layout and once on
the final one. The final layout is that of commit f19d526 (DEF SHA-256
0524a071).

2. Patch stage
==============

The first run stopped on the new flag's ``D``:

.. code-block:: text

   point u_ctrl_regs.flags[7]$_DFF_PP0_/D: no set of 3 existing nets, cone cut at 2 nets
   point u_ctrl_regs.flags[7]$_DFF_PP0_/D: inputs _01440_, _02207_, u_clean.update_clip_s6$_DFF_P_/Q, ...
   PATCH FAIL: the inputs chosen for u_ctrl_regs.flags[7]$_DFF_PP0_/D do not determine it (row 10)

The cone cut took ``_02207_``, the STATUS write decode, for the STATUS write of
bit 7, since on every shared pattern that hit the decode the write data bit 7
was 1. The proof's counterexample is a STATUS write with bit 7 at 0. The stage
now adds such a counterexample to the witnesses and cuts every point again, so
the second pass took the write decode ``_03198_``, ``dest_write``'s decode
``_01440_`` and ``access_wdata[7]``, with four gates, and proved all four
points. The release 1.2 metal revisions rebuilt to their recorded DEFs with
the changed stage.

The second run put the two new registers on groups 28 and 1, 1,000 um apart,
and left the group gates tied low. The stage gained the options that the plan
asks for: both registers on one group (28, 71.8 um from the clip selects), its
gate's enable moved to the high tie, and a spare ``sg13g2_buf_4`` to drive the
flag towards the control registers. A partial sign-off of that layout failed
on transition:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 8 pins over; worst spare_28_sdfrbpq_1_1/RESET_B 1.69 ns (at most 1), rebuffer4808/A 1.639 ns
   spare_28_sdfrbpq_1_1/SCE 1.619989 ... port_buffer6326/X 1.576392

The reset and scan enable came from copies in the control area, found through
plain buffers only, and drove 1,000 um of new wire from a ``sg13g2_buf_1``.
With local controls the stage searches the whole tree of buffers and
inverters for the nearest copy of the same polarity and taps it next to its
driver when still far. The third layout passed sign-off (setup +0.362 ns,
30 checks). Its worst transition was 0.964 ns at
``u_clean.u_datapath.offset_im_s5[16]$_DFF_P_/SCD``, the end of the flag's
518 um scan detour in chain 1, driven by the flop itself. The fourth run taps
the link into the flag next to its driver and takes the link out through the
drive buffer: 0.752 ns, at the tap of ``dest_write``'s decode.

3. Equivalence
==============

The compact derivative's direct proof of the final netlist against the RTL
did not decide on this level. Each try ended without a verdict when its
budget ran out, with the compare points below undecided (the tool's lines
are in ``tools/README.rst``, section 5).

=========================================  ==========  ==================
Hints                                      Budget      Points undecided
=========================================  ==========  ==================
The patched synthesis's                    600 s       598
The compact derivative's synthesis's       600 s       142
The compact derivative's synthesis's       2,400 s     58
=========================================  ==========  ==================

The base layers come from the compact derivative's synthesis and the patched
RTL's reference numbers its cells differently, so neither synthesis's hints
fit both sides, and the undecided points are the multiplier bits of the CLEAN
datapath. The level is proved in two steps instead: the patched synthesis
against the patched RTL (``check-equiv-synth``), and the layout against the
patched synthesis, register by register, with the two spare flops named as
their registers and the 168 idle spare flops and gates taken out
(``check-equiv-patch``, 59 s). A copy with the two registers' names traded
fails. A settled-mode comparison of the two netlists without the naming found
no relation between the registers.

4. Record run
=============

``signoff run signoff/digenite_dop_compact_m1.toml --record`` on the final
layout gave ``SIGNOFF PASS digenite_dop_compact_m1: 30 passed``. Its figures are
given below beside the compact derivative's.

=================================  ==============  ==============
Figure                             Compact (r36)   This level
=================================  ==============  ==============
Setup, worst                       +0.370 ns       +0.367 ns
Hold, worst                        +0.097 ns       +0.097 ns
Power, traffic window              59.16 mW        59.19 mW
Power, whole run                   23.52 mW        23.54 mW
Mean clk arrival, slow             1.956 ns        1.957 ns
Mean c_clk arrival, slow           0.377 ns        0.377 ns
IR drop                            0.097%          0.097%
Nets rerouted (sign-off)           n/a             51
Worst transition, slow             0.730 ns        0.752 ns
=================================  ==============  ==============

The patch paths (``make compact-m1-paths``) give the clip register +1.263 ns
of setup and +0.592 ns of hold against the worst ``residual_s6`` input's
+1.224 and +0.313 ns, so its input path is no longer than the residual's. The
function checks passed with coverage of 99.4% of lines and 99.0% of branches,
and 28 of 30 mutants caught overall and 15 of 20 in control logic; the seven
survivors are the compact derivative's, none in the RES_SAT logic.

5. Not run or open
==================

The own checks of the level ran piecewise on the final layout before the
release run; the release run r38 runs them whole. The transform's own
saturation is not covered by any test, as the specification leaves it out.
