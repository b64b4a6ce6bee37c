.. ----------------------------------------------------------------------------
.. r10_utilization.rst  Core sized for 54% on the final layout
.. ----------------------------------------------------------------------------

===========================================
r10: core sized for 54% on the final layout
===========================================

1. Failing run
==============

The floorplan sized the core for 54% from the synthesized cells and the scan
swap. The routed layout of r07 filled 56.5% (761,520 um2 of cells and
671,717 um2 of macros over 2,535,200 um2), because the clock tree, port buffers
and repair add about 10% to the standard-cell area.

2. Fix
======

The floorplan adds an allowance for that growth to the standard-cell area
before it sizes the core, and the floorplan check holds the final layout to 52
to 55%. An allowance of 10% gave 53.5%, 9% gave 53.7% and 8% gave 53.9%. 8% was
kept (commit 1cf5108).

3. Result
=========

The table below compares the routed layouts at 7.8 ns.

=====  =====================  ============  ===========  ==========  ============  =========
Run    Core (um)              Utilization   Setup (ns)   Hold (ns)   Insertion     Skew
=====  =====================  ============  ===========  ==========  ============  =========
r08    2,014.1 x 1,258.7      56.5%         +1.262       +0.069      n/r           0.206 ns
r10    2,056.8 x 1,285.2      53.9%         +1.024       +0.067      2.2 ns        0.188 ns
=====  =====================  ============  ===========  ==========  ============  =========

Setup and hold here are the flow's own figures after routing, with nominal
extraction. The channels grew to 122.9, 204.8 and 204.8 um in the west column
and 503.9 um in the east.
