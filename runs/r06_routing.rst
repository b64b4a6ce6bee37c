.. ----------------------------------------------------------------------------
.. r06_routing.rst  First clock tree and routed layout
.. ----------------------------------------------------------------------------

====================================
r06: first clock tree and routing
====================================

1. Run
======

The clock tree, routing and GDS stages ran for the first time on the placed
layout at 7.8 ns (``make gds``), with setup repaired toward a 0.30 ns margin and
hold toward 0.10 ns in both modes at both corners.

2. Failing attempts
===================

A tree built per gated branch (the trunk end and the seven gate outputs as
separate roots) balanced each branch on its own. The gated registers then came
about 1 ns after the others, a skew of 1.6 ns against the cap of 0.6 ns. The tree
is now built from the ``clk`` port with the placed trunk held, so that the
builder balances the gated branches against the free ones. A skew bound of
0.30 ns in the builder gave 0.48 ns on the routed layout, and 0.15 ns gives
0.24 to 0.35 ns.

The router's default left about a fifth of the wire off the tracks after giving
up on the crowded rounds, and detailed routing then began at 1,703 violations.
Keeping the global routes on the tracks brought the first iteration down to 369,
and the final count to zero.

3. Result
=========

The stage figures are listed below (slow corner setup, worst hold over both
modes and corners).

======================  ==========  ==========  ================================
Stage                   Setup (ns)  Hold (ns)   Note
======================  ==========  ==========  ================================
Tree, repaired          +0.565      +0.101      341 hold buffers
Global route            +0.135      -0.223      before repair, no real overflow
Global route, repaired  +0.393      +0.100
Routed, extracted       +0.485      +0.061      0 router violations, 0 antenna
======================  ==========  ==========  ================================

The clock check read 2.139 ns of insertion and 0.354 ns of skew over 5,154
``clk`` sinks, the ten SRAM clock pins included. The trunk is six
``sg13g2_buf_16`` from the west-edge pin along channel W3 to the core's middle,
on Metal4 and Metal5 with a rule of double width and spacing.

4. Not checked
==============

Global routing reports 52 gcell edges over the adjusted capacity but within the
real track count, so there is no overflow of real tracks. The flow's own
extraction uses nominal rules, while the sign-off's slow corner uses maximum RC.
