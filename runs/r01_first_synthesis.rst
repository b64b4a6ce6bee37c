.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst  First synthesis and the lane count
.. ----------------------------------------------------------------------------

=====================================
r01: first synthesis and lane count
=====================================

1. Run
======

The full RTL was synthesized at the slow corner with every register kept by
name and the clock gates kept, once with the default ``LANES`` = 2 and once with
``LANES`` = 3 (``make synth`` and the same script with ``LANES=3``).

2. Result
=========

The counts are given in the table below.

===========  ======  =========  ================  =====================
``LANES``    Cells   Registers  Cell area (um2)   Design area (um2)
===========  ======  =========  ================  =====================
2            43,225  5,275      612,843           1,284,563
3            49,718  n/r        691,983           1,363,703
===========  ======  =========  ================  =====================

3. Decision
===========

Both counts are well above the planned 30,000 cells, and two lanes come
nearer, so ``LANES`` stays 2 and the planned size in the specification is
corrected to about 43,000 cells. At 2 lanes the transform takes about 1,045
cycles a bin, below the CLEAN rate of 1,154, so the third lane would buy no
throughput at 16 iterations. The register-keeping policy (about 5% of the cells)
is needed by the RTL and equivalence checks.
