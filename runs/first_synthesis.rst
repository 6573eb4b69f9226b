=====================================
First synthesis and the lane count
=====================================

Both levels were synthesised with the project's flow (``flow/synth.tcl``, slow
corner library, ABC without its buffering step) at several values of
ECR_LANES, each in a copy of the package with only that value changed. The
top was synthesised with ecr_corr as a black box. Cells are counted from each
level's ``synth_cells.rpt`` without buffers, tie cells, pads and SRAMs.

The counts are given in the following table.

==========  ==============  ==============  ==============  ===============
ECR_LANES   ecr_corr cells  ecr_corr flops  top cells       sum of levels
==========  ==============  ==============  ==============  ===============
18          8,648                           22,093          30,741
19          9,127           1,661           21,949          31,076
20          9,533                           (not run)
21          9,936                           22,128          32,064
24          11,253                          (not run)
32          14,925          2,638           21,879          36,804
==========  ==============  ==============  ==============  ===============

The top varies by about 150 cells between runs with the lane count, through
ABC's choices, and the partition grows by about 440 cells a lane. The sum
comes nearest the planned 31,000 cells at 19 lanes, so ECR_LANES is set to
19. The planned split was 12,000 cells in the partition and 19,000 at the top.
The top came out about 3,000 cells larger than planned, mainly the resampler
(four 16 x 10 multipliers, tap selection and the position accumulator) and
the CFAR with its detection list. The partition at 19 lanes is about 3,000
cells smaller than the 32-lane estimate.

Consequences
------------

At 19 lanes a pass streams 1,016 + 4 x 18 = 1,088 samples and a hypothesis
takes ceil(1,024 / 19) = 54 passes. The specification's detection bound
scales as 32 / ECR_LANES, to 320,000 x 32 / 19 = 538,947 cycles. The locked
limit bench_max_detect_cycles keeps the 32-lane figure of 320,000, so that
goal stands on the pending list with its figure until the limit follows the
lane count. The worst bin drift across a pass is 4 x 0.014 x 9 = 0.50
samples, inside the 0.9-sample bound.
