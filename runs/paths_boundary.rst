========================================
Boundary paths of the partition, 6ef9826
========================================

The tables below are written by tests/flat_timing/boundary.py in the
recorded run of commit 6ef9826 (``make check-boundary-timing``), in ns.
The first gives the five worst boundary paths of each corner by the
view's slack, the second the five largest differences of each corner.
Those of release 1.1 are in runs/release-1.1/.

Worst paths
===========

======  ===========  ================  ========  ===================================================  =================================================================  =========  =========  ===============
Corner  Mode         Pin               Check     Flat startpoint                                      Flat endpoint                                                      View (ns)  Flat (ns)  Difference (ns)
======  ===========  ================  ========  ===================================================  =================================================================  =========  =========  ===============
slow    func         ``rst_n``         recovery  ``u_core.u_reset_sync.sync_stage2$_DFF_PN0_/Q``      ``u_core.u_corr/gen_lane[18].u_lane.take_i[1]$_DFF_PN0_/RESET_B``  0.549      0.546      +0.003
slow    func, shift  ``res_data[0]``   hold      ``u_core.u_corr/u_result.res_data[0]$_DFF_PN0_/Q``   ``u_core.u_magnitude.a_abs_q[0]$_DFF_PN0_/D``                      0.912      0.910      +0.001
slow    func, shift  ``smp_data[14]``  hold      ``u_core.u_resampler.smp_data[14]$_DFF_PN0_/Q``      ``u_core.u_corr/in_data[14]$_DFF_PN0_/D``                          0.963      0.966      -0.003
slow    func, shift  ``smp_data[9]``   hold      ``u_core.u_resampler.smp_data[9]$_DFF_PN0_/Q``       ``u_core.u_corr/in_data[9]$_DFF_PN0_/D``                           0.967      0.969      -0.002
slow    func, shift  ``smp_data[3]``   hold      ``u_core.u_resampler.smp_data[3]$_DFF_PN0_/Q``       ``u_core.u_corr/in_data[3]$_DFF_PN0_/D``                           0.975      0.978      -0.003
typ     shift        ``res_data[0]``   hold      ``u_core.u_corr/u_result.res_data[0]$_DFF_PN0_/Q``   ``u_core.u_magnitude.a_abs_q[0]$_DFF_PN0_/D``                      0.546      0.544      +0.002
typ     func         ``res_data[0]``   hold      ``u_core.u_corr/u_result.res_data[0]$_DFF_PN0_/Q``   ``u_core.u_magnitude.a_abs_q[0]$_DFF_PN0_/D``                      0.546      0.545      +0.002
typ     func, shift  ``smp_data[14]``  hold      ``u_core.u_resampler.smp_data[14]$_DFF_PN0_/Q``      ``u_core.u_corr/in_data[14]$_DFF_PN0_/D``                          0.572      0.575      -0.003
typ     func, shift  ``smp_valid``     hold      ``u_core.u_resampler.smp_valid$_DFF_PN0_/Q``         ``u_core.u_corr/in_valid$_DFF_PN0_/D``                             0.586      0.589      -0.003
typ     func, shift  ``smp_data[2]``   hold      ``u_core.u_resampler.smp_data[2]$_DFF_PN0_/Q``       ``u_core.u_corr/in_data[2]$_DFF_PN0_/D``                           0.594      0.597      -0.002
fast    func, shift  ``res_data[0]``   hold      ``u_core.u_corr/u_result.res_data[0]$_DFF_PN0_/Q``   ``u_core.u_magnitude.a_abs_q[0]$_DFF_PN0_/D``                      0.331      0.329      +0.001
fast    func, shift  ``smp_data[14]``  hold      ``u_core.u_resampler.smp_data[14]$_DFF_PN0_/Q``      ``u_core.u_corr/in_data[14]$_DFF_PN0_/D``                          0.352      0.354      -0.002
fast    func, shift  ``res_data[26]``  hold      ``u_core.u_corr/u_result.res_data[26]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_i[0]$_DFF_PN0_/D``                      0.364      0.361      +0.003
fast    func, shift  ``smp_valid``     hold      ``u_core.u_resampler.smp_valid$_DFF_PN0_/Q``         ``u_core.u_corr/in_valid$_DFF_PN0_/D``                             0.365      0.367      -0.002
fast    func, shift  ``smp_data[15]``  hold      ``u_core.u_resampler.smp_data[15]$_DFF_PN0_/Q``      ``u_core.u_corr/in_data[15]$_DFF_PN0_/D``                          0.368      0.370      -0.002
======  ===========  ================  ========  ===================================================  =================================================================  =========  =========  ===============

Largest differences
===================

======  ===========  ================  =====  ===================================================  ==============================================  =========  =========  ===============
Corner  Mode         Pin               Check  Flat startpoint                                      Flat endpoint                                   View (ns)  Flat (ns)  Difference (ns)
======  ===========  ================  =====  ===================================================  ==============================================  =========  =========  ===============
slow    func         ``res_data[13]``  setup  ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  3.701      3.713      -0.012
slow    shift        ``res_data[13]``  setup  ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  34.247     34.259     -0.012
slow    func, shift  ``res_data[13]``  hold   ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[13]$_DFF_PN0_/D``  1.198      1.186      +0.012
slow    shift        ``res_data[25]``  setup  ``u_core.u_corr/u_result.res_data[25]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[20]$_DFF_PN0_/D``  35.455     35.466     -0.011
slow    func         ``res_data[25]``  setup  ``u_core.u_corr/u_result.res_data[25]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[20]$_DFF_PN0_/D``  4.909      4.920      -0.011
typ     shift        ``res_data[13]``  setup  ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  36.037     36.045     -0.008
typ     func         ``res_data[13]``  setup  ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  5.491      5.499      -0.008
typ     func, shift  ``res_data[13]``  hold   ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[13]$_DFF_PN0_/D``  0.717      0.710      +0.008
typ     shift        ``res_data[9]``   setup  ``u_core.u_corr/u_result.res_data[9]$_DFF_PN0_/Q``   ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  35.530     35.537     -0.007
typ     func         ``res_data[9]``   setup  ``u_core.u_corr/u_result.res_data[9]$_DFF_PN0_/Q``   ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  4.984      4.991      -0.007
fast    shift        ``res_data[13]``  setup  ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  37.094     37.099     -0.005
fast    func         ``res_data[13]``  setup  ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  6.548      6.553      -0.005
fast    func, shift  ``res_data[13]``  hold   ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[13]$_DFF_PN0_/D``  0.441      0.437      +0.005
fast    shift        ``res_data[18]``  setup  ``u_core.u_corr/u_result.res_data[18]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  37.561     37.565     -0.004
fast    func         ``res_data[18]``  setup  ``u_core.u_corr/u_result.res_data[18]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  7.015      7.019      -0.004
======  ===========  ================  =====  ===================================================  ==============================================  =========  =========  ===============
