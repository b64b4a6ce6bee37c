.. ----------------------------------------------------------------------------
.. r18_transition_limit.rst  Transition limit of 1.0 ns on the base layout
.. ----------------------------------------------------------------------------

=========================================
r18: Transition limit of 1.0 ns, base
=========================================

1. Finding
==========

Release 1.0 held every net only to the cells' own slew limits, about 2.5 ns at
the slow corner. Its worst pin was ``scan_out_gate_4/B`` at 2.481 ns against
2.507 ns. The specification now sets a maximum transition of 1.0 ns on every
data, scan and reset net (Digenite-DOP Specification, section 9.4). Timed with
that limit on release 1.0's layout and the sign-off command's slow-corner
extraction, 1,460 pins were over it in each mode. The worst are given below.

.. code-block:: text

   scan_out_gate_4/B                       1.000    2.486   -1.486 (VIOLATED)
   scan_out_gate_1/B                       1.000    2.463   -1.463 (VIOLATED)
   rebuffer11138/X                         1.000    2.462   -1.462 (VIOLATED)
   _67324_/B_N                             1.000    2.196   -1.196 (VIOLATED)
   u_spectrum.capture2[29]$_DFF_P_/RESET_B 1.000    1.897   -0.897 (VIOLATED)

Three causes were found on reading the nets.

* Data nets. No limit below the cells' own was set, so the repairs left long
  nets at up to 2.2 ns.
* The ``scan_mode`` net to the eight ``scan_out`` gates. ``scan_mode`` is held
  by case analysis in both modes, so the layout tool's timer takes the net for
  a constant and its repair never saw the net's slew. One ``sg13g2_buf_2``
  drove the eight gates across the die.
* The tie net of the reset pins. Synthesis ties the reset pin of each of the
  4,009 flops without a reset to one tie cell, and the placement stage's
  fanout repair buffered that net into a tree of 731 buffers and inverters
  (``rebuffer*``) across the die. The timer takes the whole tree for a constant,
  so it reads 0 ns of slew on every pin of it (for example ``rebuffer699/X``,
  a ``sg13g2_buf_1`` on 1,473 um of wire, 1.68 ns in sign-off's timing).

2. Fix
======

A constraints file that both modes and both sign-off configurations read sets
``set_max_transition 1.0``, and the configurations state ``max_slew_ns = 1.0``
so that sign-off judges it. The fix lies in the routing stage, after the clock
tree, so the floorplan, placement and tree stages were not changed: their
databases came out byte for byte as in release 1.0.

* Slew is repaired to the limit with a margin of 30%, three times on the
  rerouted nets, and hold is repaired last in each pass, since the slew repair
  sizes up drivers.
* ``scan_mode`` is freed from case analysis for the slew repair.
* The tie tree is taken out, and its loads are tied again in groups of at most
  eight within 40 um squares, 841 tie cells in all.

The steps are given below, each timed on the sign-off command's slow-corner
extraction of its layout with the limit of 1.0 ns.

==================================================  ===========  ===========
Step                                                Pins over    Worst (ns)
==================================================  ===========  ===========
Release 1.0                                         1,460        2.486
Limit read, ``scan_mode`` freed, margin 20%         121          1.906
Tie tree given one tie cell a load, margin 30%      1            1.025
Tie loads grouped by eight, margin 30% (final)      0            0.960
==================================================  ===========  ===========

The third step gave each of the 5,631 tied loads its own tie cell, 4,009 more
cells than release 1.0. The fourth groups the tree's loads, which serves as
well with 841. Its first build named each tie net after its tie cell, and the
sign-off command's extraction then found no parasitics on 840 of those nets.
Named apart, they extracted in full.

3. Clock tree
=============

The tree's cells are those of release 1.0. The routing stage's legalization
moved six of them by 0.5 to 1 um, and one upper net of the tree,
``clknet_6_36__f_clk_trunk_5_out``, routed 462 um longer (1,902 um against
1,440 um) around the new cells. The clock check gives the figures below.

===========================  ======================  ======================
Figure (own check, slow)     Release 1.0 (r17)       This run
===========================  ======================  ======================
Insertion delay              2.085 ns                2.172 ns
Skew, SRAM clock pins in     0.264 ns                0.348 ns
Latest sink                  ``u_clean.cycle[2]``    ``u_clean.cycle[2]``
===========================  ======================  ======================

Both stay within the specification's 3.0 ns and 0.6 ns. Only the branch behind
the longer net moved: the latest ``u_clean`` sink is 87 ps later, and every
other group of sinks is within 46 ps of release 1.0.

4. Sign-off
===========

The whole sign-off of the base at commit 2d16ce2 passed every check but
``record``, whose figures were those of release 1.0 (38 minutes beside other
runs). Sign-off's own timing found no pin over 1.0 ns at any corner in either
mode. The figures that moved are given below.

.. code-block:: text

   FAIL  record       17 of 19 items passed, 0 s
           fail setup_slack_ns: 0.6435, recorded as 0.8746 (within 0.156)
           fail wire_length_um: 2.7403e+06, recorded as 2.8395e+06 (within 5.68e+04)
   SIGNOFF FAIL digenite_dop (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

=========================  =================  =================
Figure (sign-off)          Release 1.0 (r17)  This run
=========================  =================  =================
Setup, ``func``, slow      +0.875 ns          +0.644 ns
Hold, fast                 +0.064 ns          +0.054 ns
Cell area                  747,780 um2        752,000 um2
Wire length                2.840 m            2.740 m
Power on the workload      30.8 mW            30.8 mW
=========================  =================  =================

The setup loss lies on the SRAM read path. The worst path runs from spectrum
buffer 2's ``A_DOUT[45]`` through a ``sg13g2_buf_4`` on 282 fF to its capture
register, and the 1.0 ns limit now puts a second buffer (``load_slew12285``)
on that net. The record is written again by the release runs.
