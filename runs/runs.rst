=============
Table of runs
=============

Each run that decided something is listed in the following table, newest
last. Slack figures are at the slow corner (1.08 V, 125 C) with the
functional SDC; placed figures use ideal clocks and the platform's wire
parasitics, not extracted ones. A dash means the figure does not exist at
that stage. The record of each run is named in the last column.

==========  ============  =====  ==========  ==========  ========  =========  =====  ============  ==========================
Level       Stage         Lanes  WNS (ns)    TNS (ns)    Hold      Overflow   DRC    Area          Record
==========  ============  =====  ==========  ==========  ========  =========  =====  ============  ==========================
both        synthesis     16-32  -           -           -         -          -      see record    First synthesis and the
                                                                                                   lane count
ecr_corr    placement     32     0.000       0.000       -         0          -      55.0% util.   Placement of both levels
frontage    placement     32     -0.037      -0.037      -         0          -      53.1% util.   Placement of both levels
ecr_corr    placement     19     0.000       0.000       -         0          -      54.8% util.   Placement of both levels
frontage    placement     19     0.000       0.000       -         0          -      51.8% util.   Placement of both levels
ecr_corr    clock tree    19     0.000       0.000       +0.056    -          -      54.8% util.   Placement of both levels
ecr_corr    routed        19     0.000       0.000       +0.060    0          0      202,710 um2   Routing of the correlator
                                                                                                   partition
frontage    clock tree    19     0.000       0.000       -0.166    -          -      -             Routing of the chip top
frontage    routed, ECO   19     +0.213      0.000       +0.009    0          33     513,140 um2   Routing of the chip top
frontage    routed, ECO   19     +0.100      0.000       +0.016    0          0      518,998 um2   Closure of the chip top
late chg.   layout ECO    19     -0.258      -           +0.060    0          -      +882/-285     The late change's layout
                                                                                                   ECO
late chg.   layout ECO    19     -0.331      -           -         0          -      +884/-285     The late change's layout
                                                                                                   ECO
frontage    fresh clone   19     +0.100      0.000       +0.016    0          0      518,998 um2   Closure of the chip top
ecr_corr    fresh clone   19     +1.090      0.000       +0.060    0          0      202,710 um2   Closure of the chip top
late chg.   layout ECO    19     +0.081      0.000       +0.052    0          0      +882/-285     The late change's layout
                                                                                                   ECO (grid failed)
late chg.   layout ECO    19     +0.081      0.000       +0.052    0          0      +882/-285     The late change's layout
                                                                                                   ECO
both        make signoff  19     -           -           -         -          -      -             Closure of the chip top
            stopped
ecr_corr    make signoff  19     +1.090      0.000       +0.060    0          0      202,710 um2   Closure of the chip top
frontage    make signoff  19     +0.100      0.000       +0.016    0          0      518,998 um2   Closure of the chip top
late chg.   make signoff  19     +0.081      0.000       +0.052    0          0      +882/-285     Closure of the chip top
ecr_corr    views, 1.0    19     -           -           -         -          -      -             Timing views of the
            top                                                                                    partition
frontage    ECO, dev.     19     +0.318      0.000       -0.104    0          -      -             The closed top's stages
                                                                                                   on corner parasitics
frontage    ECO rounds,   19     +0.318      0.000       +0.029    0          0      516,030 um2   The closed top's stages
            dev.                                                                                   on corner parasitics
ecr_corr    fresh clone   19     +1.090      0.000       +0.060    0          0      202,710 um2   Release 1.1 from a fresh
            1.1                                                                                    clone
frontage    fresh clone   19     +0.318      0.000       +0.029    0          0      516,030 um2   Release 1.1 from a fresh
            1.1                                                                                    clone
late chg.   fresh clone   19     +0.123      0.000       +0.032    0          0      +877/-284     Release 1.1 from a fresh
            1.1                                                                                    clone
ecr_corr    fresh clone   19     +1.196      0.000       +0.068    0          0      202,770 um2   Release 1.1 from a fresh
            8b908d7                                                                                clone, section 6
frontage    fresh clone   19     +0.136      0.000       -0.019    0          0      517,320 um2   Release 1.1 from a fresh
            8b908d7                                                                                clone, section 6
late chg.   fresh clone   19     +0.071      0.000       -0.030    0          0      +875/-284     Release 1.1 from a fresh
            8b908d7                                                                                clone, section 6
ecr_corr    make signoff  19     +1.196      0.000       +0.068    0          0      202,770 um2   Release 1.1 from a fresh
            91f7d70                                                                                clone, section 7
frontage    make signoff  19     +0.136      0.000       +0.029    0          0      517,350 um2   Release 1.1 from a fresh
            91f7d70                                                                                clone, section 7
late chg.   make signoff  19     +0.059      0.000       +0.029    0          0      +876/-284     Release 1.1 from a fresh
            91f7d70                                                                                clone, section 7
ecr_corr    release 1.1   19     +1.196      0.000       +0.068    0          0      202,770 um2   Release 1.1 from a fresh
            46edb8a                                                                                clone, section 8
frontage    release 1.1   19     +0.136      0.000       +0.029    0          0      517,350 um2   Release 1.1 from a fresh
            46edb8a                                                                                clone, section 8
late chg.   release 1.1   19     +0.059      0.000       +0.029    0          0      +876/-284     Release 1.1 from a fresh
            46edb8a                                                                                clone, section 8
frontage    ECO trial,    19     +0.147      -           +0.029    0          -      -             The closed top's stages
            margin 0.30                                                                            on corner parasitics, 4
frontage    make signoff  19     +0.549      0.000       +0.029    0          0      517,510 um2   Release 1.1 from a fresh
            6ef9826                                                                                clone, section 9
late chg.   make signoff  19     +0.052      0.000       +0.027    0          0      +875/-284     Release 1.1 from a fresh
            6ef9826                                                                                clone, section 9
metal-only  layout ECO    19     +0.432      0.000       +0.027    0          0      +0/-0         Metal-only change
            d2c6b20
metal-only  sign-off      19     +0.432      0.000       +0.027    0          0      +0/-0         Metal-only change
            a9cb0eb
ecr_corr    fresh clone   19     +1.196      0.000       +0.068    0          0      202,770 um2   Release 1.2 from a fresh
            278f38c                                                                                clone
frontage    fresh clone   19     +0.549      0.000       +0.029    0          0      517,510 um2   Release 1.2 from a fresh
            278f38c                                                                                clone
late chg.   fresh clone   19     +0.052      0.000       +0.027    0          0      +875/-284     Release 1.2 from a fresh
            278f38c                                                                                clone
metal-only  fresh clone   19     +0.432      0.000       +0.027    0          0      +0/-0         Release 1.2 from a fresh
            278f38c                                                                                clone
late chg.   release 1.2   19     +0.052      0.000       +0.027    0          0      +875/-284     Release 1.2 from a fresh
            278f38c                                                                                clone, section 1
metal-only  release 1.2   19     +0.432      0.000       +0.027    0          0      +0/-0         Release 1.2 from a fresh
            278f38c                                                                                clone, section 1
ecr_corr    routed,       19     +0.310      0.000       +0.040    0          0      196,452 um2   Power recovery, release
            1.3 work                                                                               1.3, section 4
frontage    clock tree,   19     0.000       0.000       -0.043    -          -      17.16 mW      Power recovery, release
            1.3 work                                                                               1.3, section 4
ecr_corr    make signoff  19     +0.310      0.000       +0.040    0          0      196,450 um2   Defect repairs at the
            0f2bbfc                                                                                ports, section 4
frontage    make signoff  19     +0.491      0.000       +0.026    0          0      516,600 um2   Defect repairs at the
            0f2bbfc                                                                                ports, section 4
late chg.   layout ECO    19     -           -           -         -          -      stopped       Defect repairs at the
            209d59b                                                                                ports, section 4
late chg.   layout ECO    19     -           -           -         -          -      stopped       Defect repairs at the
            0f2bbfc                                                                                ports, section 4
late chg.   layout ECO    19     +0.325      0.000       +0.026    -          0      +1805/-1109   Defect repairs at the
            24e8bde                                                                                ports, section 4
metal-only  layout ECO    19     -           -           -         -          -      stopped       Defect repairs at the
            24e8bde                                                                                ports, section 4
metal-only  layout ECO    19     +0.317      0.000       +0.026    -          0      +0/-0         Defect repairs at the
            146678f                                                                                ports, section 4
late chg.   sign-off      19     +0.325      0.000       +0.026    0          0      +1796/-1109   Defect repairs at the
            146678f                                                                                ports, section 5
metal-only  sign-off      19     +0.317      0.000       +0.026    0          0      +0/-0         Defect repairs at the
            7c09548                                                                                ports, section 5
frontage    sign-off      19     +0.491      0.000       +0.026    0          0      516,600 um2   Defect repairs at the
            b872935                                                                                ports, section 6
late chg.   sign-off      19     +0.325      0.000       +0.026    0          0      +1796/-1109   Defect repairs at the
            b872935                                                                                ports, section 6
metal-only  sign-off      19     +0.317      0.000       +0.026    0          0      +0/-0         Defect repairs at the
            b872935                                                                                ports, section 6
==========  ============  =====  ==========  ==========  ========  =========  =====  ============  ==========================

The routed top's figures are sign-off's, worst over both modes and all
corners; its DRC count is the markers that sign-off counts, and its area is
the cell area without fill. The placement of the top at 19 lanes read WNS 0
after a trial global route with no repair; the partition kept +2.84 ns
there. The routed partition's slack is sign-off's, from extracted wires,
with hold the worst over both modes and all corners, and its area is the
cell area without fill. The row "views, 1.0 top" is the boundary check of
the new partition views on release 1.0's top: 8 pin checks over 20 ps
(largest 23 ps), against 472 with release 1.0's views. The development
rows of release 1.1 give the flow's figures of its last stage, which
sign-off's timing on the same database repeated to the picosecond. The
rows 8b908d7 and 91f7d70 are the runs of sections 6 and 7 of the release
record: the first a fresh clone, the second a make signoff that reused the
first one's layout stages up to the closed top's ECO. The rows 46edb8a are
release 1.1's fresh clone. The ECO trial gives the flow's figures after
its last extraction; the rows 6ef9826 are a make signoff that reused
section 7's layout stages up to the closed top's final stage. The rows
metal-only are the overrange interrupt built by metal on the late change's
database of the 6ef9826 run: the layout ECO's own extracted figures, then
sign-off of frontage_ecr-ovr with --record (SIGNOFF PASS); a first run
without --record failed only its record check, for want of a row. The rows
278f38c are release 1.2's fresh clone, whose four databases are
bit-identical to the working build's; the rows "release 1.2" are the two
changes' ``make release`` runs in that clone, which read the same
databases and wrote the same figures.

The rows "1.3 work" are release 1.3's first layouts on a working build of
commit 39385a4: the partition's sign-off (28 checks pass, record fails on
the new figures) and the top's clock tree stage with its power estimate on
the workload's activity instead of an area.

The rows 209d59b to b872935 are the layouts of the defect repairs on an
empty build folder, each named by the commit of its flow or of its
sign-off run. The late change's layout stage stopped twice, first on its
scan stitching and then in the incremental global router, and ran
through with the flow of 24e8bde. The metal-only change's stage stopped
on that late change for want of a clock leaf within its reach and ran
through with the flow of 146678f. The layout rows give the flow's own
figures after its last extraction (the ECO logs print no overflow); the
sign-off rows give sign-off's, with the cells added and removed that its
goals and frozen checks count. The runs of 146678f and 7c09548 failed on
two stale pending rows, since removed, and the first also on its cells
added; those of b872935 are the recorded result.
