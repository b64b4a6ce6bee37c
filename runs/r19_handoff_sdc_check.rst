.. ----------------------------------------------------------------------------
.. r19_handoff_sdc_check.rst  Hand-off constraints per corner and their check
.. ----------------------------------------------------------------------------

===================================================
r19: Hand-off constraints per corner, slack check
===================================================

1. Finding
==========

Release 1.0 handed over one SDC file a mode for every corner. Its port delays
held the slow corner's mean clock arrival at the registers (1.863 ns on
``clk``), added to every input delay and taken from every output delay. The
block's own constraints count from a reference register's arrival at each
corner, which is 0.819 ns at the fast corner, and the timer takes the early
arrival for hold and the late one for setup.

2. Check
========

The view check now times the final netlist at every corner and mode twice, in
fresh sessions with only that corner's Liberty and sign-off extraction: under
the hand-off file and under the mode's own constraints. It compares the worst
setup and hold slack of every port (396 in ``func``, 428 in ``shift``), and
fails where the hand-off reads more than 10 ps more slack, or where a port is
timed in one session only (``make views-check-sdc``, called by ``views-check``).

2.1 Release 1.0's files
-----------------------

Release 1.0's file of each mode was given to the check under every corner's
name, with release 1.0's netlist and extraction. The check failed at every
corner and mode of both revisions, with about half of the port slacks over the
bar. The worst port of each run is given below.

========  ======  ======  ===================  ============  ==================
Revision  Mode    Corner  Worst port, check    Difference    Slacks over 10 ps
========  ======  ======  ===================  ============  ==================
Base      func    slow    ``s_bin[8]`` hold    +119.6 ps     198 of 396
Base      func    typ     ``s_valid`` hold     +744.2 ps     197 of 396
Base      func    fast    ``s_bin[9]`` hold    +1,102.4 ps   197 of 396
Base      shift   slow    ``s_bin[8]`` hold    +119.6 ps     214 of 428
Base      shift   typ     ``s_valid`` hold     +744.2 ps     213 of 428
Base      shift   fast    ``s_bin[9]`` hold    +1,102.4 ps   213 of 428
ECO       func    slow    ``s_bin[2]`` hold    +113.3 ps     198 of 396
ECO       func    typ     ``s_data[14]`` hold  +744.4 ps     197 of 396
ECO       func    fast    ``s_bin[8]`` hold    +1,102.4 ps   197 of 396
ECO       shift   slow    ``s_bin[2]`` hold    +113.3 ps     214 of 428
ECO       shift   typ     ``s_data[14]`` hold  +744.4 ps     213 of 428
ECO       shift   fast    ``s_bin[8]`` hold    +1,102.4 ps   213 of 428
========  ======  ======  ===================  ============  ==================

Even at the slow corner the file read 0.12 ns optimistic on ``clk`` inputs,
28 ps on ``c_clk`` inputs, and 0.12 ns on ``rst_n``, whose bound the timer
also counts from the reference arrival under ``-ignore_clock_latency``.

2.2 Per-corner files
--------------------

Each mode now gets one file a corner, written in a session with only that
corner loaded. Input ``-max`` delays hold the reference register's late
arrival and ``-min`` delays its early one; output ``-max`` delays hold the
early arrival and ``-min`` delays the late one. Written from the same release
1.0 layouts, the files passed at every corner and mode of both revisions, with
a worst difference of +0.0 ps (rounding goes to the pessimistic side). Outputs
read less slack than the block's own constraints by the reference register's
early to late spread: 238, 152 and 116 ps at slow, typical and fast for the
base. The arrivals written are given below (ns, ``clk``).

========  =================  =================  =================
Revision  Slow, early/late   Typ, early/late    Fast, early/late
========  =================  =================  =================
Base      1.7430 / 1.9812    1.1184 / 1.2702    0.7603 / 0.8761
ECO       1.7495 / 1.9750    1.1184 / 1.2702    0.7603 / 0.8760
========  =================  =================  =================

2.3 Bad inputs
--------------

The check was also seen failing on copies of the base's fast ``func`` file
with a fault made in each, as given below.

================================================  ===========================================
Fault                                             Result
================================================  ===========================================
Both input delays of ``s_valid`` deleted          FAIL, a slack timed in one session only
``s_chirp[3]`` ``-min`` raised by 15 ps           FAIL, ``s_chirp[3]`` hold +15.0 ps
Every ``set_driving_cell`` removed                FAIL, 133 slacks, worst ``c_wdata[18]`` hold +53.8 ps
================================================  ===========================================

The last is why the hand-off keeps the driving cell on every input, the clock
ports included. The per-corner files of release 1.1's layouts are checked in
the release run.
