=========================================
Power recovery, release 1.3: run record
=========================================

Release 1.3 lowers the power of the workload below the specification's bound of 67.0 mW at every top level,
with the function, targets, outline, pad ring, macro placement, lane count and clocks of release 1.2. This
record gives the breakdown that the RTL changes rest on, then each change with its measured gain.

1 Breakdown of release 1.2
==========================

1.1 Runs
--------

Release 1.2's four layouts were built by the fresh clone of 278f38c (runs/release_1_2.rst). Its flow inputs
(rtl/, flow/ scripts, constraints/, signoff/ configurations) are equal to those of main at bc471b9, whose later
commits add checks and records only, so a clean checkout of bc471b9 on that build folder rebuilds nothing.
From such a checkout, with build/ linked to that folder, sign-off's power check was run alone on each level:

::

    signoff run signoff/LEVEL.toml -j 3 --only power --out build/power_1_2/LEVEL

Each run took about eight minutes (the workload on the final netlist, 1,940,000 core cycles in 180 s of
simulation, then extraction and power) and gave the recorded figure of release 1.2 to the microwatt. The
per-instance files were summed by flow/power_breakdown.py (``make power-breakdown``), whose outputs are
runs/power/release_1_2_LEVEL.rst.

1.2 Sign-off's groups
---------------------

Sign-off's power groups of the four levels are given in the following table, in mW at the typical corner, mode
func, over the whole run test=workload. At a top level the partition's own run (12.278 mW) is part of
power_mw and of the macro group, not of internal, switching or leakage.

==========================  ========  ============  ================  ================
Group                       ecr_corr  frontage_ecr  frontage_ecr-eco  frontage_ecr-ovr
==========================  ========  ============  ================  ================
power_mw                      12.278        79.082            80.393            80.404
internal                       8.943        47.181            47.542            47.548
switching                      3.332        19.612            20.561            20.566
leakage                        0.003         0.011             0.012             0.012
clock                          5.036        30.029            30.381            30.386
sequential                     5.203        18.387            18.623            18.628
combinational                  2.039         1.010             1.749             1.749
macro                              0        20.889            20.874            20.874
pad                                0         8.766             8.767             8.767
==========================  ========  ============  ================  ================

1.3 By cell kind and by unit
----------------------------

The closed top's power by cell kind is given in the following table (runs/power/release_1_2_frontage_ecr.rst,
section 2). The late change and the metal-only change differ by at most 0.74 mW in any kind.

===================  =========  ==========  ======
Kind                 Instances  Power (mW)  Share
===================  =========  ==========  ======
clock tree buffers       1,567      30.029   38.0%
flops                    3,910      18.387   23.3%
partition                    1      12.278   15.5%
pads                        53       8.766   11.1%
SRAMs                       10       8.611   10.9%
other logic             21,722       0.970    1.2%
delay cells                980       0.040    0.1%
===================  =========  ==========  ======

The units that draw most are given in the following table, with the clock buffers that reach only one unit
counted in that unit (section 3 of the same file).

=================  ==========  ==============================================================================
Unit               Power (mW)  What draws it
=================  ==========  ==============================================================================
shared clock tree      13.716  the tree's upper levels and 215 leaf buffers whose flops lie in several units
cfar                   12.651  1,374 flops clocked every cycle, and their leaf buffers, for a run of
                               about 2% of the workload
partition              12.314  its own run, of which lanes 7.734 and its clock tree 4.852 (ecr_corr's file)
resampler               9.025  774 flops clocked every cycle, busy in half of the workload
pads                    8.766  host_clk's pad 7.265 (a free-running forwarded clock into 10 pF)
window SRAMs            8.028  two 64-bit reads a stream sample, 68.9 pJ each
capture                 4.216  template and difference registers, busy a few cycles a sample
map port                3.696  380 flops (256 map read registers and the port registers), clocked every cycle
=================  ==========  ==============================================================================

Every clock buffer of the top is an sg13g2_buf_16 (1,032 of them, 28.07 mW, and 1.96 mW of dummy loads). The
tree script names sg13g2_buf_16 as the root buffer and sets neither a sink nor a tree buffer, so the tree
builder takes the root buffer for both ("Sink buffer is sg13g2_buf_16" in 7_cts.log). A leaf buffer drives about
five flop clock pins of 2.9 fF each with an input of 17 fF of its own; the partition's tree is built the same way
(4.852 mW, 39.5% of the partition). The 980 delay cells of the top cover 15,999 um2 and draw 0.040 mW; the
partition has 19 (310 um2, 0.011 mW).

1.4 Against the plan
--------------------

The specification's estimate (section 11 of the architecture) set the clock tree at 5 to 8 mW and the flops' clock
pins at 9.9 mW; the measured figures are 30.0 mW for the tree and 18.4 mW for the flops. The window reads (8.0 mW)
and the partition (12.3 mW) are as estimated, the template, map and CFAR SRAM traffic is 0.7 mW rather than about 2,
and the delay cells draw almost nothing. The measured breakdown supports the planned changes with margin: the CFAR,
resampler, capture, map port and magnitude draw 31.4 mW in their flops and the leaf buffers that reach them alone,
and most of it stops while their units are idle, which is most of the workload for all but the resampler. With
the window reads down to about one read a four samples, the planned changes reach the bound on their own if
gating removes about half of that 31.4 mW.

One further saving is named here because the breakdown shows it and the plan does not: the clock tree's buffer
sizes. A leaf buffer of sg13g2_buf_4 (3.7 fF input) in place of sg13g2_buf_16 (17 fF) drives the same five pins
within the clock slew limit, and the levels above it then drive a quarter of the load. It needs no RTL change;
it is a setting of the tree scripts of both levels, judged at the clock tree stage with the workload's activity.
The host_clk pad (7.3 mW) is left as it is, since the interface gives a free-running forwarded clock.
