.. ----------------------------------------------------------------------------
.. integration.rst  Notes for the SoC integration
.. ----------------------------------------------------------------------------

==============================
Digenite-DOP Integration Notes
==============================

1. Instances
============

The SoC carries four instances of ``digenite_dop``. Each serves 16 of the 64
virtual channels over 256 range bins, which is 4,096 bins a frame. The channel
field ``s_bin[11:8]`` carries the channel number within the instance (0 to 15),
so the SoC routes each group of 16 virtual channels to its own instance and adds
the instance number back to the bin of each detection. The four instances use
the same hard macro and views. Ports, registers and every
rule seen at them are specified in the Digenite-DOP Interface.

The pins are placed by function, as given below.

=========================  =========  =============================================================
Ports                      Edge       Position
=========================  =========  =============================================================
``clk``, ``rst_n``         West       About 125 um above the southwest corner
``s_*``                    West       Upper part, between the snapshot memories
``d_*``                    East       Along the CLEAN side
``c_*``, ``scan_*``        South      Middle of the edge, under the control block
``VDD``, ``VSS``           Top        TopMetal2 straps across the whole block
=========================  =========  =============================================================

2. Clocks and resets
====================

The clocks and resets to be provided are given below.

================  =========================================  ===================================
Pin               Functional mode                            Scan shift mode
================  =========================================  ===================================
``clk``           128.2 MHz (base), 133.3 MHz (B stepping)   25 MHz
``c_clk``         50 MHz, asynchronous to ``clk``            25 MHz
``rst_n``         Active low, asserted asynchronously        Taken directly by the registers
``c_rst_n``       Active low, asserted asynchronously        Taken directly by the registers
================  =========================================  ===================================

Each reset must stay low for at least 4 cycles of ``clk`` and 4 cycles of
``c_clk``, which is 80 ns at the nominal clocks. The block synchronizes the
release itself, so the resets may be released in any order and at any time. The
control master is expected to share ``c_rst_n``.

The block's clock tree is built for at most 3.0 ns of insertion delay and 0.6 ns
of skew at the slow corner, in both revisions. The SoC must balance ``clk`` so that the
mean arrival at the block's registers equals the arrival at the registers of the
range-FFT block, the radar cube memory path and the detection-list block. The
measured mean arrival of each revision is given below for the SoC's tree.

.. table:: Mean clock arrival at the block's registers

   =============  ======================================  ======================================
   Revision       Slow corner (ns, measured at sign-off)  Fast corner (ns, measured at sign-off)
   =============  ======================================  ======================================
   Base (7.8 ns)  1.833 (run r11)                         0.809 (run r11)
   ECO (7.5 ns)   not built yet                           not built yet
   =============  ======================================  ======================================

3. Port budgets
===============

The block's port constraints are set against the mean clock arrival at its
registers, so the neighbours' clock is taken as balanced with the block's at
every corner. The SoC's side of each port path may use the external delay given
below, counted from that same balanced edge.

=========  ================================  ================  ================
Ports      External delay                    At 7.8 ns         At 7.5 ns
=========  ================================  ================  ================
``s_*``    45% of the ``clk`` period         3.51 ns           3.38 ns
``d_*``    40% of the ``clk`` period         3.12 ns           3.00 ns
``c_*``    8 ns of the ``c_clk`` period      8 ns              8 ns
=========  ================================  ================  ================

The inputs are characterized with an ``sg13g2_buf_4`` driver and the outputs with
a 20 fF load. ``d_ready`` is the one input that reaches logic before a register,
so the detection-list block should drive it from a register.

4. Reset and programming sequence
=================================

After power-up the twiddle and PSF memories hold no defined data, and the block
emits no detection until the thresholds are programmed. The block is brought up
in the steps below.

1. Assert ``rst_n`` and ``c_rst_n`` for at least 80 ns with both clocks running,
   then release them.
2. With CONTROL.ENABLE at its reset value of 0, write the 2,048 twiddles to
   0x000 to 0x7FF and the 64 PSF words to 0x800 to 0x83F.
3. Write the eight zone thresholds to 0xC08 to 0xC0F and the iteration limit to
   MAX_ITER (0xC02).
4. Read STATUS (0xC01), check that ACCESS_ERR, ADDR_ERR and CFG_ERR are 0, and
   clear any flag by writing 0x3E.
5. Write 1 to CONTROL (0xC00). The block then accepts samples.

Thresholds and MAX_ITER may be changed at any time, and they apply from the next
bin that enters CLEAN. To reload the twiddles or the PSF, write 0 to CONTROL,
poll STATUS until BUSY is low (``d_ready`` must let the detections drain), load
the memories and write 1 to CONTROL again. An open segment continues where it
stopped.

5. Hand-off views
=================

``make views`` writes the views of the base revision's final layout under
``build/digenite_dop/views/``. The ECO revision is not built yet. The views are
listed below.

=============  ===================================================================
View           Contents
=============  ===================================================================
GDS            Layout of the block, with the SRAM macros merged in
LEF            Abstract with pins, outline and obstructions over every layer
Liberty        Timing model at the slow, typical and fast corners
Netlist        Routed Verilog netlist with the scan chains stitched
SPEF           Parasitics of the routed layout, extracted with nominal rules
SDC            Constraints of the ``func`` and ``shift`` modes
=============  ===================================================================

The three Liberty models are timed with the nominal parasitics of the routed
layout, so they are estimates. The sign-off timing of the block itself uses
maximum RC at the slow corner and minimum RC at the fast one. The timing model
leaves out the exceptions that end on a clock (the bounds of the control-port
crossing), so its arcs there may be tighter than the block's own constraints.

The ECO revision will share the clock tree, the macro placement and the pins
with the base revision, and differ only in resized, buffered or moved standard
cells.

6. Power
========

The supplies are ``VDD`` and ``VSS`` at 1.2 V nominal (1.08 V at the slow corner).
Their pins are the block's east-west TopMetal2 straps, which run across the whole
block at a pitch of 75 um. The SoC's TopMetal2 supply straps are aligned with
these pins and connect over their length. The block obstructs every other part
of Metal1 to TopMetal2. The block's static IR drop is at most 3% per rail,
counted from its pins. The SoC's own drop to the pins adds to it and must be
budgeted by the SoC.

7. Scan
=======

Full scan uses eight chains through ``scan_in[7:0]`` and ``scan_out[7:0]``.
Chains 0 to 6 shift on ``clk`` and chain 7 on ``c_clk``, so the tester drives
both clocks at 25 MHz in shift mode. ``scan_mode`` is held at 1 for test and at 0
in functional use, where ``scan_out`` is held low. ``scan_en`` is 1 while
shifting and also enables every clock gate. In scan mode the reset pins reach the
registers directly. The chain lengths are listed in the Digenite-DOP
Specification, section 13, and the chain order is that of the hand-off netlist.
