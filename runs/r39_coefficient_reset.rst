.. ----------------------------------------------------------------------------
.. r39_coefficient_reset.rst  Coefficient macros through a main reset
.. ----------------------------------------------------------------------------

=========================================================
r39: coefficient macros through a main reset
=========================================================

1. Cause
========

A main reset asserts asynchronously. The register that selects the twiddle
banks' write port (``u_ctrl_regs.tw_req``), the transform's read enable,
chirp and pair base, and CLEAN's ``access``, state, cycle, iteration,
``MAX_ITER`` and peak flags, with the detection FIFO's count, all took that
reset on their asynchronous clear. A reset asserted a few hundred ps before
the ``clk`` edge that ends a TWIDDLE or PSF write cycle therefore moved the
macro's ``A_MEN``, ``A_WEN`` and ``A_ADDR`` inside its setup window, and the
macro could write any value into the addressed word or another one. The
tables are loaded once after power-up, so a corrupted word stays until the
next load. A zero-delay simulation cannot show this, and the sign-off
command's crossing check does not judge where a reset's assertion lands.

2. Fix
======

Those 37 registers, and the PSF request beside the twiddle request, now take
the main reset as a synchronous clear (commit 2b5b8df). The minimum reset
length of 4 ``clk`` cycles clears them well inside the reset. The locked
DET_STALL patch applies unchanged, and the RES_SAT patch was rebased onto the
moved lines with the same hunks.

The new check ``scripts/check_coef_reset.py`` (commit 434a285) walks back
from the enable, write, read, address, bit-mask and data pins of the four
twiddle banks and the PSF macro through combinational cells, and fails on
every register with a live asynchronous clear or preset that it reaches. On
the previous RTL's synthesis (commit 80a1f42) it fails as given below.

.. code-block:: text

   macro                                    registers  async
   u_clean.u_psf.u_macro                           69     24
   u_twiddle.u_bank0.u_macro                       49     13
   FAIL u_ctrl_regs.tw_req$_DFF_PP0_ (sg13g2_dfrbpq_1) reaches u_twiddle.u_bank3.u_macro and has RESET_B on _41160_/X
   FAIL u_transform.seq_valid$_DFFE_PP0P_ (sg13g2_dfrbpq_1) reaches u_twiddle.u_bank3.u_macro and has RESET_B on _41160_/X
   COEFFICIENT RESET CHECK FAIL: 5 macros, 37 registers with a live asynchronous clear or preset

On the mended RTL's synthesis it passes with 69 registers behind the PSF and
49 behind each bank, none with a live clear, and it fails on its faulty copy,
in which one of those registers takes the clear net of another register. CI
runs it on the synthesized netlists of all six synthesized levels, and the
own checks on every final layout.

The bench, coverage and mutant runs of the sign-off command passed on the
mended RTL and on both metal revisions' patched RTL, as did the RES_SAT
faulty copies, the flag module test, the bench at three lanes and the
four-state reset check.

3. Layouts
==========

All eight levels were laid out again from the mended RTL in the working build
folder, with the scripts of commit 434a285: the base, the ECO round on it,
both metal revisions' patch stages, the low-power revision, the 150 MHz grade,
the compact derivative and its metal revision. The route stage's own figures
at the slow corner, with nominal extraction, are given below.

=========================  ========  ===========  ==========  ===========
Level                      Period    Setup (ns)   Hold (ns)   Fill
=========================  ========  ===========  ==========  ===========
``digenite_dop``           7.8 ns    +1.073       +0.074      55.2%
``digenite_dop_lp``        7.5 ns    +0.343       +0.153      54.1%
``digenite_dop_fast``      6.667 ns  +0.300       +0.136      54.1%
``digenite_dop_compact``   7.5 ns    +0.874       +0.133      72.6%
=========================  ========  ===========  ==========  ===========

The ECO round added 4 cells (3 buffers and 1 delay cell, 0.007% of the base)
and passed its timing check with a worst hold of 0.107 ns. The patch stage
put DET_STALL on 16 spares (spare group 19) on both revisions, with 42 nets
routed again, and RES_SAT on 19 spares of the compact derivative (both flops
of group 29), with 49 nets routed
again, each with no router or antenna violation and no base-layer cell
changed. The flag's scan link in chain 1 of the compact derivative's metal
revision takes a detour of 468.7 um.

4. Fill of the base
===================

The floorplan check failed on the base's final layout.

.. code-block:: text

   FAIL  utilization        55.2% (cells 786971 um2, macros 671717 um2; accepted 52 to 55%)

Release 1.7's base, rebuilt at commit 80a1f42 to its recorded DEF, fills
54.9%. Synthesis grew by only 1,586 um2 (43,252 cells against 43,239). The
rest came from the layout's repairs, as the cell areas by kind below show.

=============================  ============  ============  ==========
Cells                          Release 1.7   Mended RTL    Change
=============================  ============  ============  ==========
Synthesized and remapped       675,921 um2   676,665 um2   +744 um2
Timing repair buffers          32,643 um2    36,310 um2    +3,667 um2
Fanout repair buffers          3,741 um2     5,117 um2     +1,376 um2
Spare groups (72 and 75)       21,686 um2    22,590 um2    +904 um2
Hold cells                     14,448 um2    15,119 um2    +671 um2
Clock tree                     18,328 um2    18,398 um2    +70 um2
Other                          13,311 um2    13,234 um2    -77 um2
All standard cells             780,079 um2   787,432 um2   +7,353 um2
=============================  ============  ============  ==========

The table sums the cells of each final DEF by the name that the flow gives
them, at the typical Liberty's cell areas, without fill, so its totals stand
a little apart from the check's.

The new placement left five multiplier products in the transform under the
setup aim on global routes (+0.203 ns at 7.8 ns, against the aim of 0.3 ns
that holds 7.5 ns for the ECO round), and their repair sized 571 cells and
added 207 buffers. Release 1.7's placement needed no setup repair there.

One fix was tried in a scratch clone: the route stage sized cells with slack
down again after the repairs on global routes (``repair_timing
-recover_power``, down to the base's setup aim). The base then filled 54.9%,
but its setup at the ECO period fell from +0.773 to +0.133 ns by the flow's
extraction, and the ECO round, which adds hold cells only, keeps a setup guard
of 0.10 ns on sign-off's extraction, which reads about 0.08 ns below the
flow's. The fix therefore trades the ECO revision's margin for the fill, and
it was not kept. The same step with a margin for the ECO period recovered
nothing, since the placed design already stood under it.

The fill is listed in ``signoff/pending``. The outline is frozen by the locked
die area of the B stepping's frame, which the low-power revision and the
150 MHz grade share at 54.1%.

5. Sign-off
===========

The sign-off command ran whole on every level with ``--record``, from the
working build, one level at a time as ``make signoff`` orders them, with the
own checks after each level. The verdicts are given below.

.. code-block:: text

   SIGNOFF PASS digenite_dop: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS digenite_dop_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS digenite_dop_m1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS digenite_dop_eco_m1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS digenite_dop_lp: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS digenite_dop_fast: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS digenite_dop_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL digenite_dop_compact_m1 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
      fail fanout/func/slow_1p08V_125C: 1 pins over; worst _37138_/X 9 (at most 8)

The figures of the eight levels are given below. Setup is at the slow corner
and hold at the fast one, the power is the typical corner's over the whole
workload on the four levels of the B stepping's frame and over the traffic
window on the others, as their locked limits set it.

===========================  ========  =========  =========  =========  =======  =====
Level                        Period    Setup      Hold       Power      IR drop  Fill
===========================  ========  =========  =========  =========  =======  =====
``digenite_dop``             7.8 ns    +1.003 ns  +0.081 ns  32.772 mW  0.049%   55.2%
``digenite_dop_eco``         7.5 ns    +0.703 ns  +0.110 ns  33.650 mW  0.051%   55.2%
``digenite_dop_m1``          7.8 ns    +1.003 ns  +0.082 ns  32.773 mW  0.049%   55.2%
``digenite_dop_eco_m1``      7.5 ns    +0.703 ns  +0.110 ns  33.652 mW  0.051%   55.2%
``digenite_dop_lp``          7.5 ns    +0.818 ns  +0.135 ns  59.170 mW  0.148%   54.1%
``digenite_dop_fast``        6.667 ns  +0.186 ns  +0.093 ns  67.373 mW  0.126%   54.1%
``digenite_dop_compact``     7.5 ns    +0.839 ns  +0.095 ns  59.801 mW  0.108%   72.6%
``digenite_dop_compact_m1``  7.5 ns    +0.758 ns  +0.094 ns  59.840 mW  0.108%   72.6%
===========================  ========  =========  =========  =========  =======  =====

The low-power revision's line is that of its second layout (section 6). The
compact derivative's metal revision fails the fanout items in every mode and
corner on one driver. The patch stage taps the clip select net ``_05718_``
with a spare buffer beside its driver ``_37138_``, which already drives 8
gates. The stage takes a buffered copy with room for a load where a net has
one, and this net has none. A tap that takes over one of the driver's loads
would keep the fanout at 8, and was not written, so the miss stands in
``signoff/pending``. Every other level passed every check, and the final
DEFs of all eight levels equal ``signoff/released_defs.sha256``.

The power over the whole workload, from the whole-run configurations in
``signoff/analysis/`` (``--only power``), is 24.04 mW on the low-power
revision, 27.33 mW on the 150 MHz grade, 24.06 mW on the compact derivative
and 24.08 mW on its metal revision.

The own checks passed on every layout but two items, which
``signoff/pending`` lists. The floorplan check fails the fill of the four
levels in the B stepping's frame (section 4). The spare check of the
low-power revision finds one cell out of reach.

.. code-block:: text

   FAIL: load_slew13737 at 999.8 1154.8: no whole group within 200 um
   SPARE CHECK FAIL (1 findings)

The cell is a slew buffer that the routing stage adds on a snapshot 0 capture
net, north of spare group 59, 215.1 um from it. The spare groups are planned
at placement, before that buffer exists, and no group stands in that part of
the corridor. Every other check of every level passed, each faulty copy
failed with its finding, and the coefficient reset check passed on all eight
final netlists.

6. Low-power revision's clock
=============================

The low-power revision's first layout of the mended RTL passed sign-off, but
its mean ``clk`` arrival came out 127, 82 and 54 ps before the B stepping's at
the slow, typical and fast corners, outside the window of 50 ps. Its trunk
had four buffers at a step of 520 um, against six on the B stepping and the
150 MHz grade, whose arrivals lie 59 ps after the B stepping's at the slow
corner. The level was laid out again with the step of 350 um and six trunk
buffers (commit 55ca7bf). Sign-off's clocks check then read the arrivals
below, and that layout was signed off again with ``--record``.

=========  =======  ==========  ===============  ===============
Clock      Corner   B stepping  Four buffers     Six buffers
=========  =======  ==========  ===============  ===============
``clk``    Slow     1.971       1.844 (-127)     2.028 (+57)
``clk``    Typical  1.263       1.181 (-82)      1.299 (+36)
``clk``    Fast     0.864       0.810 (-54)      0.893 (+29)
=========  =======  ==========  ===============  ===============

The slow corner stays 7 ps outside the window on the low-power revision and
9 ps on the 150 MHz grade, so the integration notes give both levels'
arrivals for the SoC to balance to, as the specification allows. A trunk of
five buffers was not tried.

7. A fault of the first own-check run
=====================================

The first run of the own checks on the base's metal revision rebuilt the
base's synthesis from the patched RTL, because the coefficient reset check
called a make below the one that holds the layout (``-o`` is not passed
down), and that make found the layout's inputs out of date. The patch stage
then stopped on two equal netlists, and the view run that followed rebuilt
the base from the frozen RTL. The check now runs inside its target
(commit 2865fa8). The base's and the metal revision's final DEFs were
rebuilt and found equal to the recorded hashes before the run went on, so
the sign-off runs of the first three levels stand.

8. Views, pictures and CI
=========================

The views of all eight levels were written from these layouts, each corner's
timing view and constraints in a session of their own, and every view check
passed. Under the hand-off constraints no port reads more than 0.1 ps more
slack than under the block's own. ``make summary`` wrote
``doc/timing_summary.rst`` from these runs, and ``make pictures`` and its
siblings drew every layout picture again. ``.ci/run`` passed in a clean clone
of commit 2865fa8 with an empty HOME in 18 minutes 7 seconds, at low priority
beside the sign-off runs, in 17 minutes 6 seconds on commit 42b7d62, and
alone on the machine in 14 minutes 27 seconds on commit 8b620a1, which holds
these records.

9. Not run
==========

The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout, was not made: it was started once on commit 42b7d62 and stopped
after the base's sign-off, because the figures were not yet recorded, and the
whole sign-off of the eight levels took the rest of the time. That clone
rebuilt the base's final DEF to the recorded hash. The RES_SAT metal
revision's direct equivalence proof against its RTL was not tried on the new
layout.

No gate-level simulation with timing was run of a reset inside a macro's
setup window. The check above judges the netlist's structure, not the
macro's behaviour in such a cycle.
