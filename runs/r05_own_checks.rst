.. ----------------------------------------------------------------------------
.. r05_own_checks.rst  The project's own checks and their failing inputs
.. ----------------------------------------------------------------------------

=============================================
r05: own checks on the placed design
=============================================

1. Run
======

The project's own checks ran on the placed layout of r03 (``make checks`` with
``CHECK_DEF`` at the placed DEF). Each was then run once on a deliberately
damaged copy of its input, kept outside the repository, to see it fail.

2. Results
==========

The results on the real design are listed below.

=====================  ======  ===========================================================  =========
Check                  Result  Figures                                                      Time
=====================  ======  ===========================================================  =========
``check-floorplan``    PASS    aspect 1.6001, utilization 55.2%, core height 1,258.7 um     5 s
                               against a stack of 1,142.7 um, no cell in halos or gaps,
                               ten macros R0 or MX, chains 734 to 735 flops (0 to 6) and
                               133 flops (7), signal layers Metal2 to Metal5
``check-scan``         PASS    8 chains, 96 random bits each, no wrong bit                  2 s
``check-reset``        PASS    s_ready, d_valid, c_ack and scan_out are 0 at release and    under 1 s
                               64 cycles later
``check-equiv``        PASS    synthesized netlist and placed netlist (scan_en held at 0,   22 s
                               scan_out removed) proved equivalent to the RTL
=====================  ======  ===========================================================  =========

3. Failing inputs
=================

Each check was seen to fail on the bad inputs below.

=====================  =====================================================================  ===================================
Check                  Bad input                                                              Seen
=====================  =====================================================================  ===================================
``check-floorplan``    twiddle bank 1 turned to R0, a tie cell in the PSF halo, ``d_valid``   four items FAIL, exit non-zero
                       on the west edge, one scan connection moved
``check-floorplan``    70 rows removed, the PSF at R180, signal layers up to TopMetal1        six items FAIL, exit non-zero
``check-scan``         one flop of chain 3 skipped in the scan path                           43 wrong bits, SCAN SHIFT FAIL
``check-reset``        the detection output's valid flag left out of the reset                ``d_valid`` X, RESET X FAIL
``check-equiv``        one NAND2 of the placed netlist turned into a NOR2                     NOT-EQUIVALENT, exit 1
=====================  =====================================================================  ===================================

4. Weak points
==============

The four-state simulation takes a ``case`` on an unknown state into its default
branch, so an unknown hidden behind such a ``case`` is not seen by
``check-reset``. The chain trace of ``check-floorplan`` passes buffers and delay
cells only, not inverters.
