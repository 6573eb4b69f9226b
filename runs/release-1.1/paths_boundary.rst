==============================================
Boundary paths of the partition, release 1.1
==============================================

The tables below are written by tests/flat_timing/boundary.py in the
recorded run of release 1.1 (fresh clone of commit 46edb8a,
``make check-boundary-timing``), in ns. The first gives the five worst
boundary paths of each corner by the view's slack, the second the five
largest differences of each corner.

Worst paths
===========

======  ===========  ================  ========  ===================================================  =================================================================  =========  =========  ===============
Corner  Mode         Pin               Check     Flat startpoint                                      Flat endpoint                                                      View (ns)  Flat (ns)  Difference (ns)
======  ===========  ================  ========  ===================================================  =================================================================  =========  =========  ===============
slow    func         ``rst_n``         recovery  ``u_core.u_reset_sync.sync_stage2$_DFF_PN0_/Q``      ``u_core.u_corr/gen_lane[18].u_lane.take_i[1]$_DFF_PN0_/RESET_B``  0.548      0.546      +0.002
slow    func, shift  ``res_data[0]``   hold      ``u_core.u_corr/u_result.res_data[0]$_DFF_PN0_/Q``   ``u_core.u_magnitude.a_abs_q[0]$_DFF_PN0_/D``                      0.911      0.910      +0.001
slow    func, shift  ``smp_data[14]``  hold      ``u_core.u_resampler.smp_data[14]$_DFF_PN0_/Q``      ``u_core.u_corr/in_data[14]$_DFF_PN0_/D``                          0.949      0.951      -0.002
slow    func, shift  ``smp_data[9]``   hold      ``u_core.u_resampler.smp_data[9]$_DFF_PN0_/Q``       ``u_core.u_corr/in_data[9]$_DFF_PN0_/D``                           0.967      0.969      -0.002
slow    func, shift  ``smp_data[3]``   hold      ``u_core.u_resampler.smp_data[3]$_DFF_PN0_/Q``       ``u_core.u_corr/in_data[3]$_DFF_PN0_/D``                           0.976      0.979      -0.003
typ     func, shift  ``res_data[0]``   hold      ``u_core.u_corr/u_result.res_data[0]$_DFF_PN0_/Q``   ``u_core.u_magnitude.a_abs_q[0]$_DFF_PN0_/D``                      0.546      0.544      +0.002
typ     func, shift  ``smp_data[14]``  hold      ``u_core.u_resampler.smp_data[14]$_DFF_PN0_/Q``      ``u_core.u_corr/in_data[14]$_DFF_PN0_/D``                          0.563      0.566      -0.003
typ     func, shift  ``smp_valid``     hold      ``u_core.u_resampler.smp_valid$_DFF_PN0_/Q``         ``u_core.u_corr/in_valid$_DFF_PN0_/D``                             0.586      0.589      -0.003
typ     func, shift  ``smp_data[2]``   hold      ``u_core.u_resampler.smp_data[2]$_DFF_PN0_/Q``       ``u_core.u_corr/in_data[2]$_DFF_PN0_/D``                           0.595      0.597      -0.002
typ     func, shift  ``smp_data[3]``   hold      ``u_core.u_resampler.smp_data[3]$_DFF_PN0_/Q``       ``u_core.u_corr/in_data[3]$_DFF_PN0_/D``                           0.596      0.598      -0.002
fast    func, shift  ``res_data[0]``   hold      ``u_core.u_corr/u_result.res_data[0]$_DFF_PN0_/Q``   ``u_core.u_magnitude.a_abs_q[0]$_DFF_PN0_/D``                      0.330      0.329      +0.001
fast    func, shift  ``smp_data[14]``  hold      ``u_core.u_resampler.smp_data[14]$_DFF_PN0_/Q``      ``u_core.u_corr/in_data[14]$_DFF_PN0_/D``                          0.347      0.349      -0.002
fast    func, shift  ``res_data[26]``  hold      ``u_core.u_corr/u_result.res_data[26]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_i[0]$_DFF_PN0_/D``                      0.363      0.361      +0.003
fast    func, shift  ``smp_data[15]``  hold      ``u_core.u_resampler.smp_data[15]$_DFF_PN0_/Q``      ``u_core.u_corr/in_data[15]$_DFF_PN0_/D``                          0.365      0.367      -0.002
fast    func, shift  ``smp_valid``     hold      ``u_core.u_resampler.smp_valid$_DFF_PN0_/Q``         ``u_core.u_corr/in_valid$_DFF_PN0_/D``                             0.365      0.367      -0.002
======  ===========  ================  ========  ===================================================  =================================================================  =========  =========  ===============

Largest differences
===================

======  ===========  ================  =====  ===================================================  ==============================================  =========  =========  ===============
Corner  Mode         Pin               Check  Flat startpoint                                      Flat endpoint                                   View (ns)  Flat (ns)  Difference (ns)
======  ===========  ================  =====  ===================================================  ==============================================  =========  =========  ===============
slow    func         ``res_data[13]``  setup  ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  3.701      3.714      -0.013
slow    shift        ``res_data[13]``  setup  ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  34.247     34.260     -0.012
slow    func, shift  ``res_data[13]``  hold   ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[13]$_DFF_PN0_/D``  1.197      1.185      +0.012
slow    shift        ``res_data[25]``  setup  ``u_core.u_corr/u_result.res_data[25]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[20]$_DFF_PN0_/D``  35.456     35.466     -0.011
slow    func         ``res_data[25]``  setup  ``u_core.u_corr/u_result.res_data[25]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[20]$_DFF_PN0_/D``  4.909      4.920      -0.011
typ     shift        ``res_data[13]``  setup  ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  36.038     36.045     -0.008
typ     func         ``res_data[13]``  setup  ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  5.492      5.499      -0.008
typ     func, shift  ``res_data[13]``  hold   ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[13]$_DFF_PN0_/D``  0.717      0.710      +0.007
typ     shift        ``res_data[9]``   setup  ``u_core.u_corr/u_result.res_data[9]$_DFF_PN0_/Q``   ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  35.530     35.537     -0.007
typ     func         ``res_data[9]``   setup  ``u_core.u_corr/u_result.res_data[9]$_DFF_PN0_/Q``   ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  4.984      4.991      -0.007
fast    shift        ``res_data[13]``  setup  ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  37.094     37.099     -0.005
fast    func         ``res_data[13]``  setup  ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  6.548      6.553      -0.005
fast    func, shift  ``res_data[13]``  hold   ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[13]$_DFF_PN0_/D``  0.441      0.437      +0.005
fast    shift        ``res_data[18]``  setup  ``u_core.u_corr/u_result.res_data[18]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  37.561     37.565     -0.004
fast    func         ``res_data[18]``  setup  ``u_core.u_corr/u_result.res_data[18]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  7.015      7.019      -0.004
======  ===========  ================  =====  ===================================================  ==============================================  =========  =========  ===============
