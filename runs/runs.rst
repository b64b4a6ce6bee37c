.. ----------------------------------------------------------------------------
.. runs.rst  Table of the deciding runs
.. ----------------------------------------------------------------------------

====
Runs
====

1. Table
========

Every run that decided something is listed below, with the commit whose
scripts made it. Timing is at the slow corner (1.08 V, 125 C) in functional
mode with scan flops, clock gates, 5% derates and 250 ps of setup uncertainty.
Placement runs use ideal clocks, so their hold figures are before hold repair.
On the placement rows of run r35 the overflow is that of a global route of the
placed layout in tracks over the adjusted capacity. On routed rows it counts
the gcell edges left without a free track before detailed routing.

=====  ========  ===============  ======  =========  ========  =========  ========  =====  =============  ==============================
Run    Commit    Stage reached    Period  WNS (ns)   TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)     Record
=====  ========  ===============  ======  =========  ========  =========  ========  =====  =============  ==============================
r01    a0e57ef   synthesis        7.8     n/a        n/a       n/a        n/a       n/a    1,284,563      `r01_first_synthesis.rst`_
r02    a0e57ef+  placement        7.8     -0.985     -25.07    n/r        n/a       n/a    n/r            `r02_placement.rst`_
r03    0498de3   placement        7.8     +0.375     0.000     -0.613     n/a       n/a    1,400,108      `r02_placement.rst`_
r04    0498de3   placement        7.5     +0.133     0.000     -0.627     n/a       n/a    1,401,483      `r02_placement.rst`_
r06    e5ea948   route            7.8     +0.485     0.000     +0.061     0         0      n/r            `r06_routing.rst`_
r07    e5ea948   sign-off         7.8     +0.943     0.000     +0.040     0         0      1,433,237      `r07_first_signoff.rst`_
r08    945e437   route            7.8     +1.196     0.000     +0.060     0         n/r    n/r            `r07_first_signoff.rst`_
r09a   acae728+  placement        7.5     -0.056     -0.057    -0.670     n/a       n/a    1,404,671      `r09_synthesis_margin.rst`_
r09b   e5ea948   placement        7.5     +1.101     0.000     -0.647     n/a       n/a    1,404,675      `r09_synthesis_margin.rst`_
r09c   1cf5108   placement        7.5     +1.271     0.000     -0.614     n/a       n/a    1,401,783      `r09_synthesis_margin.rst`_
r10    1cf5108   route            7.8     +1.024     0.000     +0.067     0         0      1,425,958      `r10_utilization.rst`_
r11    1cf5108   sign-off         7.8     +0.971     0.000     +0.056     0         0      1,425,958      `r11_signoff.rst`_
r12    1cf5108   sign-off slack   7.5     +0.671     0.000     +0.056     0         0      1,425,958      `r12_base_at_7p5.rst`_
r13    a255073   sign-off         7.8     +0.971     0.000     +0.056     0         0      1,425,958      `r13_clean_signoff.rst`_
r14    009d3a6   sign-off         7.8     +0.875     0.000     +0.064     0         0      1,419,500      `r14_base_review_fixes.rst`_
r15    10dccb0+  ECO round        7.5     +0.537     0.000     +0.058     n/a       n/a    1,419,500      `r15_eco_first_round.rst`_
r16    009d3a6   ECO sign-off     7.5     +0.575     0.000     +0.140     0         0      1,426,282      `r16_eco_hold_round.rst`_
r17    e0b35ea   release, base    7.8     +0.875     0.000     +0.064     0         0      1,419,500      `r17_release.rst`_
r17    e0b35ea   release, ECO     7.5     +0.575     0.000     +0.140     0         0      1,426,282      `r17_release.rst`_
r18    2d16ce2   sign-off         7.8     +0.644     0.000     +0.054     0         0      1,423,713      `r18_transition_limit.rst`_
r19    a6f7f50   views            n/a     n/a        n/a       n/a        n/a       n/a    n/a            `r19_handoff_sdc_check.rst`_
r20    2d16ce2+  ECO sign-off     7.5     +0.344     0.000     +0.107     n/r       n/r    n/r            `r20_eco_own_pin_hold.rst`_
r21    d356449   CI tool check    n/a     n/a        n/a       n/a        n/a       n/a    n/a            `r21_ci_tool_check.rst`_
r22    d87cda4   record, base     7.8     +0.644     0.000     +0.054     0         0      1,423,713      `r22_record.rst`_
r22    d87cda4   record, ECO      7.5     +0.344     0.000     +0.107     0         0      1,424,635      `r22_record.rst`_
r23    2bfd9ee   release, base    7.8     +0.644     0.000     +0.054     0         0      1,423,713      `r23_release.rst`_
r23    2bfd9ee   release, ECO     7.5     +0.344     0.000     +0.107     0         0      1,424,635      `r23_release.rst`_
r24    19002e9   sign-off         7.8     +0.434     0.000     +0.042     0         0      n/r            `r24_spares_libraries.rst`_
r24    0989b57   ECO round        7.5     +0.942     0.000     +0.101     n/a       n/a    n/r            `r24_spares_libraries.rst`_
r25    81c0afe   record, base     7.8     +0.818     0.000     +0.064     0         0      1,451,094      `r25_record.rst`_
r25    81c0afe   record, ECO      7.5     +0.518     0.000     +0.102     0         0      1,451,211      `r25_record.rst`_
r26    0972b35   release, base    7.8     +0.818     0.000     +0.064     0         0      1,451,094      `r26_release.rst`_
r26    0972b35   release, ECO     7.5     +0.518     0.000     +0.102     0         0      1,451,211      `r26_release.rst`_
r27    0839cc5+  IR and power     n/a     n/a        n/a       n/a        n/a       n/a    n/a            `r27_ir_power.rst`_
r28    7958366   record, base m1  7.8     +0.818     0.000     +0.064     0         0      1,451,094      `r28_metal_revision.rst`_
r28    7958366   record, B m1     7.5     +0.518     0.000     +0.102     0         0      1,451,211      `r28_metal_revision.rst`_
r29    b79525e   release, base    7.8     +0.818     0.000     +0.064     0         0      1,451,094      `r29_release.rst`_
r29    b79525e   release, ECO     7.5     +0.518     0.000     +0.102     0         0      1,451,211      `r29_release.rst`_
r29    b79525e   release, m1      7.8     +0.818     0.000     +0.064     0         0      1,451,094      `r29_release.rst`_
r29    b79525e   release, B m1    7.5     +0.518     0.000     +0.102     0         0      1,451,211      `r29_release.rst`_
r30    5379bd6   power split      n/a     n/a        n/a       n/a        n/a       n/a    n/a            `r30_power_analysis.rst`_
r31    1f6ae0e+  record, LP       7.5     +0.414     0.000     +0.150     0         0      1,432,087      `r31_low_power.rst`_
r32    135475e   release, base    7.8     +0.818     0.000     +0.064     0         0      1,451,094      `r32_release.rst`_
r32    135475e   release, ECO     7.5     +0.518     0.000     +0.102     0         0      1,451,211      `r32_release.rst`_
r32    135475e   release, m1      7.8     +0.818     0.000     +0.064     0         0      1,451,094      `r32_release.rst`_
r32    135475e   release, B m1    7.5     +0.518     0.000     +0.102     0         0      1,451,211      `r32_release.rst`_
r32    135475e   release, LP      7.5     +0.414     0.000     +0.150     0         0      1,432,087      `r32_release.rst`_
r33    49792ce   trial a0, LP     6.667   +0.118     0.000     +0.114     0         0      1,430,566      `r33_fast_grade.rst`_
r33    49792ce   trial a1         6.667   -0.033     -0.033    +0.113     0         0      1,430,091      `r33_fast_grade.rst`_
r33    49792ce   trial a3         6.667   +0.367     0.000     +0.128     0         0      1,432,381      `r33_fast_grade.rst`_
r33    49792ce   record, fast     6.667   +0.240     0.000     +0.128     0         0      1,433,947      `r33_fast_grade.rst`_
r34    00fa9c7   release, base    7.8     +0.818     0.000     +0.064     0         0      1,451,094      `r34_release.rst`_
r34    00fa9c7   release, ECO     7.5     +0.518     0.000     +0.102     0         0      1,451,211      `r34_release.rst`_
r34    00fa9c7   release, m1      7.8     +0.818     0.000     +0.064     0         0      1,451,094      `r34_release.rst`_
r34    00fa9c7   release, B m1    7.5     +0.518     0.000     +0.102     0         0      1,451,211      `r34_release.rst`_
r34    00fa9c7   release, LP      7.5     +0.414     0.000     +0.150     0         0      1,432,087      `r34_release.rst`_
r34    00fa9c7   release, fast    6.667   +0.240     0.000     +0.128     0         0      1,433,947      `r34_release.rst`_
r35    e4fd811   a2, placement    7.5     +0.873     0.000     -0.676     19,936    n/a    1,379,322      `r35_compact_study.rst`_
r35    e4fd811   b, placement     7.5     +0.313     0.000     -0.365     3,007     n/a    1,368,398      `r35_compact_study.rst`_
r35    e4fd811   b10, placement   7.5     +1.106     0.000     -0.418     319       n/a    1,373,308      `r35_compact_study.rst`_
r35    e4fd811   record, compact  7.5     +0.370     0.000     +0.097     0         0      1,415,552      `r35_compact_study.rst`_
r36    f3a4a55   release, base    7.8     +0.818     0.000     +0.064     0         0      1,451,094      `r36_release.rst`_
r36    f3a4a55   release, ECO     7.5     +0.518     0.000     +0.102     0         0      1,451,211      `r36_release.rst`_
r36    f3a4a55   release, m1      7.8     +0.818     0.000     +0.064     0         0      1,451,094      `r36_release.rst`_
r36    f3a4a55   release, B m1    7.5     +0.518     0.000     +0.102     0         0      1,451,211      `r36_release.rst`_
r36    f3a4a55   release, LP      7.5     +0.414     0.000     +0.150     0         0      1,432,087      `r36_release.rst`_
r36    f3a4a55   release, fast    6.667   +0.240     0.000     +0.128     0         0      1,433,947      `r36_release.rst`_
r36    f3a4a55   compact release  7.5     +0.370     0.000     +0.097     0         0      1,415,552      `r36_release.rst`_
r37    f19d526   record, cpt m1   7.5     +0.367     0.000     +0.097     0         0      1,415,552      `r37_compact_m1.rst`_
r38    cd1337c   release, base    7.8     +0.818     0.000     +0.064     0         0      1,451,094      `r38_release.rst`_
r38    cd1337c   release, ECO     7.5     +0.518     0.000     +0.102     0         0      1,451,211      `r38_release.rst`_
r38    cd1337c   release, m1      7.8     +0.818     0.000     +0.064     0         0      1,451,094      `r38_release.rst`_
r38    cd1337c   release, B m1    7.5     +0.518     0.000     +0.102     0         0      1,451,211      `r38_release.rst`_
r38    cd1337c   release, LP      7.5     +0.414     0.000     +0.150     0         0      1,432,087      `r38_release.rst`_
r38    cd1337c   release, fast    6.667   +0.240     0.000     +0.128     0         0      1,433,947      `r38_release.rst`_
r38    cd1337c   compact release  7.5     +0.370     0.000     +0.097     0         0      1,415,552      `r38_release.rst`_
r38    cd1337c   release, cpt m1  7.5     +0.367     0.000     +0.097     0         0      1,415,552      `r38_release.rst`_
r39    42b7d62+  recovery, base   7.8     +0.433     0.000     +0.125     0         0      1,452,297      `r39_coefficient_reset.rst`_
r39    42b7d62   record, base     7.8     +1.003     0.000     +0.081     0         0      1,458,688      `r39_coefficient_reset.rst`_
r39    42b7d62   record, ECO      7.5     +0.703     0.000     +0.110     0         0      1,458,724      `r39_coefficient_reset.rst`_
r39    42b7d62   record, m1       7.8     +1.003     0.000     +0.082     0         0      1,458,688      `r39_coefficient_reset.rst`_
r39    42b7d62   record, B m1     7.5     +0.703     0.000     +0.110     0         0      1,458,724      `r39_coefficient_reset.rst`_
r39    55ca7bf   record, LP       7.5     +0.818     0.000     +0.135     0         0      1,429,251      `r39_coefficient_reset.rst`_
r39    42b7d62   record, fast     6.667   +0.186     0.000     +0.093     0         0      1,429,454      `r39_coefficient_reset.rst`_
r39    42b7d62   record, compact  7.5     +0.839     0.000     +0.095     0         0      1,416,031      `r39_coefficient_reset.rst`_
r39    42b7d62   record, cpt m1   7.5     +0.758     0.000     +0.094     0         0      1,416,031      `r39_coefficient_reset.rst`_
r40    0979341   record, base     7.8     +0.924     0.000     +0.073     0         0      1,447,517      `r40_layout_repairs.rst`_
r40    0979341   record, ECO      7.5     +0.624     0.000     +0.102     0         0      1,447,589      `r40_layout_repairs.rst`_
r40    0979341   record, m1       7.8     +0.924     0.000     +0.073     0         0      1,447,517      `r40_layout_repairs.rst`_
r40    0979341   record, B m1     7.5     +0.624     0.000     +0.100     0         0      1,447,589      `r40_layout_repairs.rst`_
r40    0979341   record, LP       7.5     +0.574     0.000     +0.117     0         0      1,423,207      `r40_layout_repairs.rst`_
r40    0979341   record, fast     6.667   +0.168     0.000     +0.075     0         0      1,427,656      `r40_layout_repairs.rst`_
r40    0979341   record, compact  7.5     +0.534     0.000     +0.078     0         0      1,407,879      `r40_layout_repairs.rst`_
r40    0979341   record, cpt m1   7.5     +0.533     0.000     +0.077     0         0      1,407,879      `r40_layout_repairs.rst`_
r41    7f630d5   release, base    7.8     +0.924     0.000     +0.073     0         0      1,447,517      `r41_release.rst`_
r41    7f630d5   release, ECO     7.5     +0.624     0.000     +0.102     0         0      1,447,589      `r41_release.rst`_
r41    7f630d5   release, m1      7.8     +0.924     0.000     +0.073     0         0      1,447,517      `r41_release.rst`_
r41    7f630d5   release, B m1    7.5     +0.624     0.000     +0.100     0         0      1,447,589      `r41_release.rst`_
r41    7f630d5   release, LP      7.5     +0.574     0.000     +0.117     0         0      1,423,207      `r41_release.rst`_
r41    7f630d5   release, fast    6.667   +0.168     0.000     +0.075     0         0      1,427,656      `r41_release.rst`_
r41    7f630d5   compact release  7.5     +0.534     0.000     +0.078     0         0      1,407,879      `r41_release.rst`_
r41    7f630d5   release, cpt m1  7.5     +0.533     0.000     +0.077     0         0      1,407,879      `r41_release.rst`_
=====  ========  ===============  ======  =========  ========  =========  ========  =====  =============  ==============================

n/a marks a figure that the stage does not have, and n/r one that the run did
not report. Area is the design area with the macros (671,717 um2), and for
routed runs the standard cells without fill plus the macros. Overflow counts
real tracks. DRC is the router's count on the routed layout, and the sign-off
deck's where a sign-off run was made. Routed figures of the flow use nominal
extraction, those of sign-off runs maximum RC at the slow corner, and those of
ECO rounds the sign-off extraction at every corner. A commit
marked + had flow changes not yet committed, which the next commit took in.
The project's own checks and their failing inputs are recorded in
`r05_own_checks.rst`_.

.. _r01_first_synthesis.rst: r01_first_synthesis.rst
.. _r24_spares_libraries.rst: r24_spares_libraries.rst
.. _r25_record.rst: r25_record.rst
.. _r26_release.rst: r26_release.rst
.. _r27_ir_power.rst: r27_ir_power.rst
.. _r28_metal_revision.rst: r28_metal_revision.rst
.. _r29_release.rst: r29_release.rst
.. _r30_power_analysis.rst: r30_power_analysis.rst
.. _r31_low_power.rst: r31_low_power.rst
.. _r32_release.rst: r32_release.rst
.. _r33_fast_grade.rst: r33_fast_grade.rst
.. _r34_release.rst: r34_release.rst
.. _r35_compact_study.rst: r35_compact_study.rst
.. _r36_release.rst: r36_release.rst
.. _r37_compact_m1.rst: r37_compact_m1.rst
.. _r38_release.rst: r38_release.rst
.. _r02_placement.rst: r02_placement.rst
.. _r06_routing.rst: r06_routing.rst
.. _r07_first_signoff.rst: r07_first_signoff.rst
.. _r09_synthesis_margin.rst: r09_synthesis_margin.rst
.. _r10_utilization.rst: r10_utilization.rst
.. _r11_signoff.rst: r11_signoff.rst
.. _r12_base_at_7p5.rst: r12_base_at_7p5.rst
.. _r13_clean_signoff.rst: r13_clean_signoff.rst
.. _r14_base_review_fixes.rst: r14_base_review_fixes.rst
.. _r15_eco_first_round.rst: r15_eco_first_round.rst
.. _r16_eco_hold_round.rst: r16_eco_hold_round.rst
.. _r17_release.rst: r17_release.rst
.. _r18_transition_limit.rst: r18_transition_limit.rst
.. _r19_handoff_sdc_check.rst: r19_handoff_sdc_check.rst
.. _r20_eco_own_pin_hold.rst: r20_eco_own_pin_hold.rst
.. _r21_ci_tool_check.rst: r21_ci_tool_check.rst
.. _r22_record.rst: r22_record.rst
.. _r23_release.rst: r23_release.rst
.. _r05_own_checks.rst: r05_own_checks.rst
.. _r39_coefficient_reset.rst: r39_coefficient_reset.rst
.. _r40_layout_repairs.rst: r40_layout_repairs.rst
.. _r41_release.rst: r41_release.rst
