========================================================
Boundary paths of the partition, release 1.1, first run
========================================================

The tables below are written by tests/flat_timing/boundary.py in the
first recorded run of release 1.1 (layouts of commit 91cebdb, own checks
at 066393c, ``make check-boundary-timing``), in ns. The
first gives the five worst boundary paths of each corner by the view's
slack, the second the five largest differences of each corner.

Worst paths
===========

======  ===========  ================  =====  ==================================================  =============================================  =========  =========  ===============
Corner  Mode         Pin               Check  Flat startpoint                                     Flat endpoint                                  View (ns)  Flat (ns)  Difference (ns)
======  ===========  ================  =====  ==================================================  =============================================  =========  =========  ===============
slow    func, shift  ``smp_data[8]``   hold   ``u_core.u_resampler.smp_data[8]$_DFF_PN0_/Q``      ``u_core.u_corr/in_data[8]$_DFF_PN0_/D``       0.466      0.476      -0.010
slow    func, shift  ``smp_data[0]``   hold   ``u_core.u_resampler.smp_data[0]$_DFF_PN0_/Q``      ``u_core.u_corr/in_data[0]$_DFF_PN0_/D``       0.877      0.887      -0.010
slow    func, shift  ``smp_data[2]``   hold   ``u_core.u_resampler.smp_data[2]$_DFF_PN0_/Q``      ``u_core.u_corr/in_data[2]$_DFF_PN0_/D``       0.913      0.923      -0.010
slow    func, shift  ``smp_data[14]``  hold   ``u_core.u_resampler.smp_data[14]$_DFF_PN0_/Q``     ``u_core.u_corr/in_data[14]$_DFF_PN0_/D``      0.928      0.938      -0.010
slow    func, shift  ``smp_valid``     hold   ``u_core.u_resampler.smp_valid$_DFF_PN0_/Q``        ``u_core.u_corr/in_valid$_DFF_PN0_/D``         0.935      0.945      -0.009
typ     func, shift  ``smp_data[8]``   hold   ``u_core.u_resampler.smp_data[8]$_DFF_PN0_/Q``      ``u_core.u_corr/in_data[8]$_DFF_PN0_/D``       0.293      0.302      -0.009
typ     func, shift  ``smp_data[0]``   hold   ``u_core.u_resampler.smp_data[0]$_DFF_PN0_/Q``      ``u_core.u_corr/in_data[0]$_DFF_PN0_/D``       0.542      0.552      -0.009
typ     func, shift  ``smp_data[14]``  hold   ``u_core.u_resampler.smp_data[14]$_DFF_PN0_/Q``     ``u_core.u_corr/in_data[14]$_DFF_PN0_/D``      0.548      0.558      -0.009
typ     func, shift  ``smp_data[2]``   hold   ``u_core.u_resampler.smp_data[2]$_DFF_PN0_/Q``      ``u_core.u_corr/in_data[2]$_DFF_PN0_/D``       0.553      0.562      -0.009
typ     func, shift  ``smp_valid``     hold   ``u_core.u_resampler.smp_valid$_DFF_PN0_/Q``        ``u_core.u_corr/in_valid$_DFF_PN0_/D``         0.556      0.566      -0.010
fast    func, shift  ``smp_data[8]``   hold   ``u_core.u_resampler.smp_data[8]$_DFF_PN0_/Q``      ``u_core.u_corr/in_data[8]$_DFF_PN0_/D``       0.183      0.188      -0.005
fast    func, shift  ``smp_data[14]``  hold   ``u_core.u_resampler.smp_data[14]$_DFF_PN0_/Q``     ``u_core.u_corr/in_data[14]$_DFF_PN0_/D``      0.339      0.344      -0.005
fast    func, shift  ``res_data[0]``   hold   ``u_core.u_corr/u_result.res_data[0]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[0]$_DFF_PN0_/D``  0.341      0.337      +0.004
fast    func, shift  ``smp_valid``     hold   ``u_core.u_resampler.smp_valid$_DFF_PN0_/Q``        ``u_core.u_corr/in_valid$_DFF_PN0_/D``         0.347      0.353      -0.006
fast    func, shift  ``smp_data[15]``  hold   ``u_core.u_resampler.smp_data[15]$_DFF_PN0_/Q``     ``u_core.u_corr/in_data[15]$_DFF_PN0_/D``      0.351      0.357      -0.005
======  ===========  ================  =====  ==================================================  =============================================  =========  =========  ===============

Largest differences
===================

======  ===========  ================  =====  ===================================================  ==============================================  =========  =========  ===============
Corner  Mode         Pin               Check  Flat startpoint                                      Flat endpoint                                   View (ns)  Flat (ns)  Difference (ns)
======  ===========  ================  =====  ===================================================  ==============================================  =========  =========  ===============
slow    func         ``res_data[13]``  setup  ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  3.691      3.711      -0.021
slow    shift        ``res_data[13]``  setup  ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  34.237     34.257     -0.021
slow    func, shift  ``res_data[13]``  hold   ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[13]$_DFF_PN0_/D``  1.223      1.204      +0.019
slow    func         ``res_data[9]``   setup  ``u_core.u_corr/u_result.res_data[9]$_DFF_PN0_/Q``   ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  2.870      2.889      -0.019
slow    shift        ``res_data[9]``   setup  ``u_core.u_corr/u_result.res_data[9]$_DFF_PN0_/Q``   ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  33.416     33.435     -0.019
typ     shift        ``res_data[13]``  setup  ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  36.027     36.041     -0.015
typ     func         ``res_data[13]``  setup  ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  5.481      5.495      -0.015
typ     shift        ``res_data[9]``   setup  ``u_core.u_corr/u_result.res_data[9]$_DFF_PN0_/Q``   ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  35.517     35.531     -0.014
typ     func         ``res_data[9]``   setup  ``u_core.u_corr/u_result.res_data[9]$_DFF_PN0_/Q``   ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  4.971      4.984      -0.014
typ     func, shift  ``res_data[13]``  hold   ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[13]$_DFF_PN0_/D``  0.736      0.723      +0.013
fast    shift        ``res_data[13]``  setup  ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  37.087     37.094     -0.008
fast    func         ``res_data[13]``  setup  ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  6.541      6.548      -0.008
fast    func, shift  ``res_data[13]``  hold   ``u_core.u_corr/u_result.res_data[13]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[13]$_DFF_PN0_/D``  0.453      0.446      +0.007
fast    shift        ``res_data[18]``  setup  ``u_core.u_corr/u_result.res_data[18]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  37.550     37.556     -0.007
fast    func         ``res_data[18]``  setup  ``u_core.u_corr/u_result.res_data[18]$_DFF_PN0_/Q``  ``u_core.u_magnitude.a_abs_q[25]$_DFF_PN0_/D``  7.004      7.010      -0.007
======  ===========  ================  =====  ===================================================  ==============================================  =========  =========  ===============
