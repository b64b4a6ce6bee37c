.. ----------------------------------------------------------------------------
.. r33_fast_grade.rst  Path analysis and layouts of the 150 MHz grade
.. ----------------------------------------------------------------------------

====================================================
r33: path analysis and layouts of the 150 MHz grade
====================================================

1. Question
===========

The 150 MHz grade ``digenite_dop_fast`` must sign off at 6.667 ns with the
low-power revision's function and clock gating, in the B stepping's frame,
within 69.2 mW in the traffic window. The plan expected the CLEAN multiply and
power stages to miss by about 0.4 ns each at the new period, from the
low-power revision's sign-off slacks at 7.5 ns. This run first times the
low-power revision's netlist and flow at 6.667 ns as they stand, then records
every layout that led to the level's settings.

Each trial was built in a build folder of its own and judged by the sign-off
command's slack, electrical and clock checks, and some by its power check:

.. code-block:: text

   make fast-route FAST_BUILD=build/fast_aN THREADS=7 FAST_EXTRA="..."
   signoff run signoff/digenite_dop_fast.toml -D level=fast_aN --only slack,electrical,clocks -j 6 --out build/signoff/fast_aN
   signoff run signoff/digenite_dop_fast.toml -D level=fast_aN --only power -j 4 --out build/signoff/fast_aN_power
   make fast-paths FAST_BUILD=build/fast_aN PATH_STAGE=place     (or cts)
   python3 scripts/path_groups.py build/signoff/fast_aN

The groups are those of ``scripts/path_groups.tsv``: the CLEAN loop's stages by
the cycle whose result the endpoint register holds (cycles 2 to 8 of the
plan's stage table), the transform lanes and the transform's other registers,
the SRAM captures and inputs, the inferred gate enables and the three port
groups. A group with no endpoint under the screen of +0.8 ns is not listed.

2. Path analysis of the low-power revision at 6.667 ns
======================================================

Trial a0 is the low-power revision's netlist (synthesized at 6.5 ns) with its
settings, trunk step 520 um included, at a layout period of 6.667 ns. The
groups after placement, on ideal clocks, are given below.

==================  ======  =======  ========  ==========================================================
Group               Below   Failing  Worst     Worst endpoint
                    +0.8                (ns)
==================  ======  =======  ========  ==========================================================
clean cycle 3       30      0        +0.648    ``u_clean.u_datapath.qi_low[30]``
clean cycle 4       2       0        +0.641    ``u_clean.u_datapath.offset_im_s5[27]``
clean cycle 5       27      0        +0.722    ``u_clean.u_datapath.residual_s6[40]``
clean cycle 6       24      0        +0.634    ``u_clean.u_datapath.square_i_high[24]``
clean cycle 7       2       0        +0.700    ``u_clean.u_datapath.power_s8[47]``
clean cycle 8       2       0        +0.715    ``u_clean.peak_amp[31]``
transform lanes     64      0        +0.523    ``u_transform.g_lane[0].u_lane.acc_plus_im[35]``
transform, other    17      0        +0.554    ``u_transform.p1_i_hl[24]``
sram captures       496     0        +0.544    ``u_twiddle.capture2[1]``
sram inputs         1       1        -0.149    ``u_spectrum.u_buffer0.u_macro/A_ADDR[0]``
==================  ======  =======  ========  ==========================================================

The one failing endpoint is an SRAM address driven from ``target_sel``
through a long buffered fanout, which the placement's repair, aimed at met
timing, left at -0.149 ns. It is gone after the tree and in every later
trial. The groups after the tree and its repair (0.30 ns aim), with propagated
clocks, and at sign-off are given below.

==================  ==============  ===============  ==============================================
Group               After the tree  Sign-off         Sign-off worst path
                    (ns)            (ns)
==================  ==============  ===============  ==============================================
clean cycle 3       +0.595          +0.261           ``peak_amp[45]`` to ``iq_low[31]``
clean cycle 4       +0.575          +0.573           ``qi_low[18]`` to ``offset_im_s5[27]``
clean cycle 5       +0.738          +0.140           ``offset_re_s5[2]`` to ``residual_s6[40]``
clean cycle 6       +0.290          +0.118           ``residual_s6[10]`` to ``square_q_low[36]``
clean cycle 7       +0.633          +0.600           ``square_i_low[18]`` to ``power_s8[47]``
clean cycle 8       +0.535          +0.731           ``power_s8[16]`` to ``peak_above``
transform lanes     +0.544          +0.472           ``sample[7]`` to ``prod_qq[24]`` of lane 0
transform, other    +0.515          +0.411           ``tr_wdata[33]`` to ``p1_i_hl[24]``
sram captures       +0.438          +0.379           twiddle bank 3 ``A_DOUT[2]`` to ``capture3[2]``
other               +0.174          +0.273           ``b_word[34]`` to ``duplicate_set`` (writer)
==================  ==============  ===============  ==============================================

The worst path of each group after the tree was split into logic, wire and
clock by ``scripts/path_groups.tcl``. Logic takes 5.2 to 5.6 ns of every
path, wire at most 0.30 ns, and the launch clock arrives 0.04 to 0.11 ns after
the capture clock. The CLEAN loop's worst path after the tree (cycle 6, from
``residual_s6[44]`` through 30 cells to ``square_i_high[33]``) lies within
about 150 um near spectrum buffer 0, as the picture below shows. Neither the
wires nor a macro's place is the cause of any group's slack.

.. figure:: ../doc/figures/fast_loop_path.png
   :width: 100%

   Trial a0 after the clock tree: the CLEAN loop's worst path (cycle 6,
   +0.290 ns by the flow), its 30 cells marked over the placement.

The plan's expected figures at 6.667 ns and trial a0's sign-off figures are
given below. The plan took the low-power revision's slacks at 7.5 ns and
subtracted 0.833 ns, but the flow's repairs aim at the layout's period, so at
6.667 ns they work harder on exactly these paths.

================================================  ===============  ===============
Path                                              Plan at 6.667    Trial a0
================================================  ===============  ===============
CLEAN multiply (cycle 3)                          -0.419 ns        +0.261 ns
CLEAN power (cycle 6)                             -0.39 ns         +0.118 ns
Twiddle SRAM output to its capture register       +0.239 ns        +0.379 ns
``d_ready`` to the detection count                +0.444 ns        +0.937 ns
``d_ready`` to inferred gate enables              +0.670 ns        +0.988 ns
Into the SRAMs                                    +1.293 ns        +1.161 ns
================================================  ===============  ===============

Trial a0 gave SIGNOFF PARTIAL with slack, electrical and clocks passing:
setup +0.118 ns, hold +0.114 ns, a worst transition of 0.842 ns and mean
``clk`` arrivals of 1.817, 1.161 and 0.793 ns, which are 124, 80 and 57 ps
before the B stepping's.

3. Layouts
==========

The trials are given below in the order built. Placed and tree figures are
the flow's worst setup slack at the slow corner after each stage's repair.
Setup and hold are the sign-off command's worst over both modes and every
corner, the transition is the worst at the slow corner, and the arrivals are
the mean ``clk`` arrivals at the slow, typical and fast corners, against
targets of 1.941, 1.241 and 0.850 ns. Power is in the traffic window.

=====  ===================================  =======  =======  =======  =======  =====  =====================  ======
Trial  Change                               Placed   Tree     Setup    Hold     Slew   ``clk`` arrival        Power
                                            (ns)     (ns)     (ns)     (ns)     (ns)   (ns)                   (mW)
=====  ===================================  =======  =======  =======  =======  =====  =====================  ======
a0     low-power netlist and settings       -0.149   +0.174   +0.118   +0.114   0.842  1.817 / 1.161 / 0.793  n/r
a1     synthesis at 5.667 ns                +0.511   +0.117   -0.033   +0.113   0.920  1.811 / 1.162 / 0.794  n/r
a2     a1, placement repair aimed at +0.8   +0.511   +0.418   +0.318   +0.102   0.946  1.793 / 1.144 / 0.777  67.101
a3     a2, later repairs aimed at +0.45     +0.511   +0.131   +0.367   +0.128   0.780  1.785 / 1.139 / 0.774  n/r
a4     a2, trunk step 450 um                +0.511   +0.197   +0.031   +0.121   0.849  1.882 / 1.204 / 0.823  n/r
a5     a3, trunk step 450 um                +0.511   +0.131   +0.203   +0.123   0.828  1.895 / 1.214 / 0.831  67.185
a6     a3, trunk step 350 um                +0.511   +0.131   +0.240   +0.128   0.878  1.981 / 1.267 / 0.868  67.309
=====  ===================================  =======  =======  =======  =======  =====  =====================  ======

The findings behind each change follow.

- Trial a1 synthesized at 5.667 ns, 1.0 ns below the layout period. Synthesis
  gave 37,889 cells and 1,240,518 um2 against 36,956 cells and 1,234,110 um2
  at 6.5 ns (2.5% more cells, 0.5% more area), and estimated its clock missed
  by 0.03 ns. The placed SRAM address miss was gone. Sign-off missed by
  0.033 ns on one endpoint of the transform (``tr_wdata[12]`` to
  ``p1_q_hh[22]``), where the tree stage had read +0.117 ns and the routing
  stage +0.018 ns.
- The placement's repair stopped at met timing on ideal clocks, so every
  group stood between +0.51 and +0.78 ns, below the screen. Trial a2 aimed it
  at +0.8 ns. The repair cannot reach it: the SRAM captures stay at +0.511 ns,
  since the macros' clock to output takes 5.5 ns of the 6.667, and the CLEAN
  and transform groups end between +0.62 and +0.78 ns. It still moved the tree
  stage from +0.117 to +0.418 ns and sign-off from -0.033 to +0.318 ns.
- Trial a3 raised the tree and routing stages' setup aim from 0.30 to 0.45 ns.
  Sign-off rose to +0.367 ns and the worst transition fell to 0.780 ns.
- The ``clk`` arrival came 148 ps early at the slow corner in a3, since the
  low-power revision's trunk step of 520 um gives four trunk buffers. A step
  of 450 um (five buffers, trials a4 and a5) brought it within 46 ps, and the
  released levels' step of 350 um (six buffers, trial a6) put it 40 ps late at
  the slow corner and 26 and 18 ps late at the typical and fast corners. Trial
  a6 also kept more setup slack than a5 (+0.240 against +0.203 ns).

The level takes trial a6's settings: synthesis at 5.667 ns, placement repair
aimed at +0.8 ns (``PLACE_SETUP_MARGIN``), tree and routing repairs at
+0.45 ns (``SETUP_MARGIN``) and the trunk step of 350 um, over the low-power
revision's other settings. ``make fast`` at 8 threads gave exactly trial a6's
sign-off figures.

4. The final layout
===================

The groups of the final layout at sign-off are given below.

==================  ======  =======  ========  ==============================================
Group               Below   Failing  Worst     Worst path
                    +0.8             (ns)
==================  ======  =======  ========  ==============================================
clean cycle 3       82      0        +0.396    ``peak_amp[36]`` to ``iq_high[25]``
clean cycle 5       15      0        +0.246    ``offset_re_s5[0]`` to ``residual_s6[27]``
clean cycle 6       56      0        +0.240    ``residual_s6[23]`` to ``square_q_high[32]``
clean cycle 8       4       0        +0.500    ``run_power[1]`` to ``peak_amp[41]``
transform lanes     88      0        +0.393    ``twiddle_reg[1]`` to ``prod_iq[24]`` of lane 0
transform, other    30      0        +0.327    ``tr_wdata[41]`` to ``p1_i_hl[17]``
sram captures       496     0        +0.367    twiddle bank 1 ``A_DOUT[44]`` to ``capture1[44]``
sram inputs         2       0        +0.720    ``target_sel[2]`` to spectrum buffer 2 ``A_DIN[39]``
other               1       0        +0.241    ``b_word[32]`` to ``duplicate_set`` (writer)
==================  ======  =======  ========  ==============================================

No ``d_*``, ``s_*`` or ``c_*`` port path and no gate enable lies under +0.8 ns.
``d_ready`` to the detection count reads +1.169 ns, and the worst twiddle
capture +0.367 ns.

The first whole sign-off of ``build/digenite_dop_fast`` (without
``--record``) passed 30 checks and failed only ``record``, because
``runs/signoff.csv`` had no row for the level yet: setup +0.240 ns, hold
+0.128 ns, 67.309 mW in the traffic window, 1,154 cycles per bin. The run
with ``--record`` that followed gave SIGNOFF PASS with the same figures and
wrote the level's row. Over the whole workload the layout draws 26.916 mW
(``signoff/analysis/fast_whole_run.toml``, power check alone).

The project's own checks (``make signoff-checks-fast``) passed on the final
layout: the clock check (insertion delay 2.128 ns, skew 0.210 ns, 158 spare
flops counted apart), the floorplan and scan check (chains of
720/720/721/720/721/720/721/133 flops), the scan shift through all eight
chains on the placed and final netlists, the reset check, equivalence of the
synthesized and placed netlists with the gating hints, and the spare, clock
gate and drop-in checks, each of whose faulty copies failed.

5. Levers not taken
===================

The plan's levers 2 to 5 were not needed, and their reasons from the paths
are given below.

- A region for the CLEAN datapath along its loop: the loop's worst paths are
  logic, with at most 0.3 ns of wire, and their cells already lie together
  between the spectrum buffers and the PSF.
- Duplication and fanout buffering at the heads of the multiply and power
  stages: the repairs already buffer ``peak_amp`` and ``residual_s6`` (the
  ``rebuffer`` cells of the reports), and both stages close with +0.24 ns or
  more.
- RTL patches that rebalance the loop's stages: none is needed, so there is
  no ``speed_*.patch``, and the grade's RTL is metal revision 1's.
- Multicycle paths: none is set. Every path from ``peak_amp`` stays
  single-cycle, and sign-off's exceptions check counts the functional mode's
  21 exceptions, the same as the low-power revision's.

6. Checks of the new scripts
============================

``scripts/path_groups.py`` stops with FAIL on a sign-off folder without its
timing table and on a copy of the table with a line of six fields. Both
scripts stop on an endpoint that matches no group, which the table's last
row (``other``, any endpoint) keeps from happening, so that stop was not seen.
``make
check-level-patches`` failed on a patch that touched ``tb/dop_tb.sv``
(``FAIL: ... touches a/tb/dop_tb.sv b/tb/dop_tb.sv``) and passes with no
speed or power patch. No multicycle path is set, so there is no proof or
bound assertion to see failing.

7. Not checked
==============

Trial a0's power and the power of trials a1, a3 and a4 were not measured. The
placed screen of +0.8 ns was not met by any trial, on the SRAM captures in
particular, and the level was accepted on routed sign-off slack instead.
