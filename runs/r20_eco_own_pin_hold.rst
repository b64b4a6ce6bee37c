.. ----------------------------------------------------------------------------
.. r20_eco_own_pin_hold.rst  ECO round with hold cells at each endpoint's pin
.. ----------------------------------------------------------------------------

=================================================
r20: ECO round with hold cells at own pins
=================================================

1. Cause of the short endpoints
===============================

The round times the base layout on the sign-off command's extraction at every
corner. On the base of run r18, 101 endpoints were under the hold aim of
0.10 ns, all at the fast corner (four also at typical), the worst
``u_spectrum.u_buffer0.u_macro/A_DIN[30]`` at 0.021 ns. Release 1.0's round
saw 66 on its own base. The endpoints fall into the groups below, with means at
the fast corner on the sign-off extraction against the flow's own.

====================  =====  ===============  =================  =================
Endpoints             Count  Slack (ns)       Capture minus      Liberty hold
                             sign-off / flow  launch clock (ns)  (ns)
====================  =====  ===============  =================  =================
SRAM ``A_DIN``        49     0.081 / 0.123    0.108 / 0.082      +0.380
SRAM ``A_ADDR``       5      0.084 / 0.114    0.127 / 0.105      +0.328
SRAM ``A_REN/A_WEN``  2      0.088 / 0.093    0.095 / 0.090      +0.17
Flop scan input       24     0.090 / 0.113    0.153 / 0.129      -0.095
Flop, ``s_*`` inputs  10     0.089 / 0.119    0.086 / 0.063      -0.098
Flop, ``c_*`` inputs  10     0.098 / 0.103    0.027 / 0.024      -0.094
Flop, internal        1      0.099 / 0.110    0.163 / 0.149      -0.092
====================  =====  ===============  =================  =================

Three causes stand out.

* The SRAMs' data inputs need 0.36 to 0.42 ns of hold at the fast corner with
  sharp edges, and their addresses 0.28 to 0.34 ns, where a flop needs
  -0.095 ns. Fifty-six of the endpoints are SRAM inputs.
* Each macro's clock pin hangs on a leaf buffer of its own and is clocked 0.11
  to 0.13 ns after the flops that launch into it.
* The sign-off extraction makes the clock tree 0.04 to 0.08 ns later at the
  fast corner than the flow's own extraction, on which the base flow repairs
  hold to 0.10 ns. On the flow's extraction only 17 of the 101 are short.

The round times with the kit's Liberty, as the flow does. The sign-off command
reads the flow platform's copy of an earlier release, and by its own timing
only 22 of the 101 endpoints are under 0.10 ns (worst 0.054 ns). The round's
timing is 5 to 49 ps more pessimistic at every one of them and never
optimistic, so 79 of its cells are asked for by the round's timing alone.

A first trial also showed that the round read its constraints before any
corner existed, so its port budgets counted from another reference register
than sign-off's at the fast corner, which made ``d_data`` hold 0.10 ns tighter
and cost 16 needless buffers. The round now reads them again with the fast
corner alone, and no port endpoint is short.

2. Round
========

The round's blanket hold repair padded the nets shared ahead of the SRAM
inputs (908 buffers for 66 endpoints in run r16). Each short endpoint now gets
one cell right in front of its own pin, so that no path to another endpoint is
slowed: ``sg13g2_buf_1``, then the kit's delay cells ``sg13g2_dlygate4sd1_1``
to ``sg13g2_dlygate4sd3_1``, the first that brings the endpoint to 0.10 ns in
every mode and corner, unless it takes the endpoint's setup slack under the
0.10 ns guard. The new cells are legalized with every other cell locked, timed
again, and an endpoint still short takes the next longer cell, for up to four
passes. One pass served here, and setup never bound (2.9 ns or more at every
repaired endpoint). The changed instances are given below.

==========================  =================  =================
Kind                        Run r16 (1.0)      This round
==========================  =================  =================
Base instances (no fill)    50,675             50,995
Added delay cells           n/r                26
Added buffers               908 (hold)         75
Resized                     88                 0
Moved                       12 (all resized)   0
Removed                     0                  0
Changed                     996 (1.97%)        101 (0.20%)
==========================  =================  =================

No start cell moves, so the ``[frozen]`` exceptions of the ECO configuration
are empty. ``make eco`` compares them with the cells that the round moved or
removed and stops with both lists where they differ. Given release 1.0's
configuration, it stopped as shown below.

.. code-block:: text

   [frozen] except of .../eco_old_except.toml differs from the cells that the round moved or removed
     except list (12): hold11727 hold11729 hold11733 hold11822 hold11851 hold11897 hold11899 hold12029 input7016 output7089 output7099 rebuffer3689
     round       (0): (empty)
   make: *** [Makefile:467: eco] Error 2

``make eco`` then times the ECO layout on its own sign-off extraction against
the round's aims (``make check-eco-timing``), which was seen failing on the
base layout (worst hold 0.021 ns, 101 endpoints under 0.10 ns), and proves the
netlist equal to the RTL.

3. Result
=========

On the ECO layout's own sign-off extraction every repaired endpoint has at
least 0.101 ns of hold in the round's timing, and the sign-off command gives the
worst slacks below.

======  ==================  ==================
Mode    Setup, slow (ns)    Hold, fast (ns)
======  ==================  ==================
func    +0.3435             +0.1068
shift   +20.758             +0.1068
======  ==================  ==================

A few endpoints that the round did not touch sit at 0.1002 ns in its timing,
at the aim with no margin of their own.
