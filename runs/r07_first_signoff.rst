.. ----------------------------------------------------------------------------
.. r07_first_signoff.rst  First whole sign-off run and its fixes
.. ----------------------------------------------------------------------------

======================================
r07 and r08: first whole sign-off run
======================================

1. Failing run
==============

The first whole ``signoff run`` on the routed layout (r07, commit e5ea948 with
the crossings listed) passed 28 checks and failed two:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 30 pins over; worst
         u_spectrum.capture2[47]$_DFF_P_/SCE 3.104 ns (at most 2.507)
   ERROR record       runs/signoff.csv has no row for digenite_dop

2. Diagnosis and fix
====================

Both sign-off modes hold ``scan_en`` by case analysis, so repair took its tree
as constant and left a routed leaf net alone. That net ran from a ``buf_1``
around spectrum buffers 1 and 2 to the capture registers of buffer 2. The clock
tree and routing stages now free ``scan_en`` before repair (r08, commit 945e437).

The next timing run then failed ``port_buffers`` on ``scan_in[4]``. The setup
repair that placement had gained in the meantime removed the port buffer,
because the placement stage did not yet take the settings hook that keeps port
buffers. It takes it now.

The ``record`` check needs a run with ``--record``, which is made on the final
layout.

3. Result
=========

The table below compares the runs.

=====  =========================  ============  ==========  =======================
Run    Electrical                 Setup (ns)    Hold (ns)   Other
=====  =========================  ============  ==========  =======================
r07    30 pins over slew          +0.943        +0.040      28 checks passed
r08    19 of 19 items pass        +1.196        +0.060      slack, clocks pass
=====  =========================  ============  ==========  =======================

r07 measured 30.7 mW of power on the workload, a cell area of 761,520 um2 and
a core of 2,535,200 um2, which is 56.5% utilization with the macros.
