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

2 Changes, judged at the clock tree stage
=========================================

2.1 What was built
------------------

The RTL changes follow the specification's section 6.1 and the design review's cases P1 to P5:

- Window word reuse in ecr_resampler (section 5.4). A temporary counter in the RTL's run test=workload, since
  removed, counted 1,880,040 window reads before and 236,720 after, 269 to 278 a pass instead of 2,176.
- A_REN raised only with A_MEN and no write, in ecr_sram.
- Clock gates on every register bank that holds most of the time: 25 gates over 723 flops in the capture,
  monitor, register file, sequencer, transmit unit and window port, 12 gates over 765 of the resampler's 786 flops,
  31 gates over 2,119 flops in the magnitude, CFAR, host, map port and map read registers, and 25 new gates
  over 434 flops of the partition's broadcast side, whose delay line stays open for 75 cycles after a stream.
  Synthesis of the top grew from 20,600 to 22,910 cells (68 clock gates and the hold multiplexers of the
  enables), 1% more area with the SRAMs and pads; the partition from 9,182 to 9,248 cells.
- In the flow, the SRAM clock buffers hang above the read registers' clock gates (section 10.1 of the
  specification), and the scan chains put the core clock's flops first (section 4.3 below).

2.2 Estimate with the workload's activity
-----------------------------------------

Sign-off's power check needs a routed layout, so each change was judged at the clock tree stage by
flow/power_estimate.tcl: the stage's database at the typical corner on sign-off's standard cell views, with
propagated clocks, the placement's wire estimate, and the activity of the whole run test=workload simulated by
sign-off on that stage's own netlist (its power check, run on the stage, writes the activity file before it
stops for want of routed wires). On release 1.2's clock tree stage with release 1.2's activity the estimate read
66.953 mW for the top's instances against sign-off's 66.804 mW on the routed layout, so it is within 0.2% there.

The top's instances at the clock tree stage are given in the following table, in mW, without the partition.

===============  =======================  =======================  =========
Group            Release 1.2 (7_cts.odb)  Gated RTL (7_cts.odb)    Change
===============  =======================  =======================  =========
sequential                        18.393                    3.713    -14.680
combinational                      0.993                    1.202     +0.209
clock                             30.162                    7.806    -22.356
macro                              8.609                    0.096     -8.513
pad                                8.795                    8.798     +0.003
total                             66.953                   21.615    -45.338
===============  =======================  =======================  =========

The clock tree buffers fell from 30.16 to 7.64 mW and the flops from 18.39 to 3.71 mW, because the idle banks'
flops and the leaf buffers behind their gates stop. The pad figure is host_clk's pad and stays.

The macro figure of the gated RTL is too low, and it is kept here only as the estimate gives it. The macro's
Liberty gives read and write energy under conditions on A_MEN, A_WEN and A_REN, which the timer evaluates with
each pin's duty as if the pins were independent. With A_REN equal to A_MEN and not A_WEN, the read condition's
probability is then taken as roughly the square of the read rate. From the activity file, whose A_REN duty is the
read rate itself (0.0407 at each window macro), the window reads draw 3 x 0.0407 x 117.5 MHz x 68.9 pJ =
0.99 mW, and the template and map traffic about 0.3 mW more, about 1.2 mW above the figure. Sign-off's power
check reads the same Liberty the same way, so its macro group of release 1.3 will be low by about as much; the
record of the sign-off runs gives the correction beside it.

3 First layout run of the gated RTL
===================================

The gated RTL was first taken through the flow of release 1.2 (commit 0740e00 and after, on a working build).
Three faults showed there, each fixed in the flow before the run of section 4.

3.1 Scan chain into an SPI flop
-------------------------------

The clock tree stage reported a setup miss of 10.67 ns:

::

    Startpoint: adc_data[3] (input port clocked by core_clk)
    Endpoint: u_core.u_spi.frame_addr[3]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by spi_clk)
    18.656   data arrival time
    -10.669  slack (VIOLATED)

Chain 3 began on an SPI flop, because the stitching kept each clock root's flops together in the order of their
first appearance, and on the gated RTL an SPI flop came first. The chain input is an ADC data pad with 14 ns of
input delay on the core clock, and the crossing into the SPI domain is bounded at one core cycle. The chains now
put the root with the most flops, the core clock's, first (flow/scan_lib.tcl); chain 3 then ends on the SPI
flops, as in release 1.2.

3.2 SRAM clocks behind the read registers' gates
------------------------------------------------

The workload failed in sign-off's simulation of the clock tree stage's netlist from the first sample
("monitor ping 0 sample 0: D 7fff, expected 7ff0"), while the RTL passed. The stage had hung each SRAM's clock
buffer two tree buffers above the leaf of its read registers, and those registers now sit behind a clock gate of
their own, so every macro's clock was that gate's output and the macro saw an edge only when a read arrived. Each
SRAM's clock now comes from the tree above that gate, chosen by timing (section 10.1 of the specification), and
the workload passes on the stage's netlist.

3.3 Partition outline
---------------------

The partition's floorplan derived its height from its cell area at 55% utilisation. The gated partition's
177,212 um2 of cells (175,601 before) raised the outline from 403.68 x 793.80 to 403.68 x 801.36 um, and the
partition's sign-off on that layout failed its locked die area (3.2349e+05 um2 against at most 3.205e+05). The
outline of both levels is now held as fixed figures in flow/pnr_libs.tcl, and the floorplan stops on a netlist
that does not fit it; the gated partition fills 55.3% of its outline. The top's core side did not move
(2,086.56 um, 2,071.98 needed).

That run's partition sign-off also read 11.63 mW for the gated partition with release 1.2's clock tree, against
12.28 mW, and passed its other 27 checks, mutants among them with the partition's own testbench.

4 Layout of release 1.3 on the working build
============================================

The flow of commit 39385a4 (the gated RTL, the clock tree of sg13g2_buf_4 leaves and sg13g2_buf_8 elsewhere, the
SRAM clocks by timing, the frozen outline and the clock fanout split) built both levels on a working build, not
from a fresh clone.

4.1 Clock tree
--------------

The clock tree options were first judged on release 1.2's placed database with release 1.2's activity, where the
tree's buffers fell from 30.16 to 9.05 mW at the clock tree stage and from 30.03 to 9.12 mW once routed and
extracted, the skew at the slow corner from 1.111 to 0.618 ns at that stage, and the hold delay cells from 978 to
421. The tree builder had taken the root buffer, sg13g2_buf_16, for every buffer and hung 546 dummy loads, and it
had bent 72 leaf nets up to 1.4 mm around the placement blockages between the SRAM columns, which wires may
cross. Leaves of sg13g2_buf_4 and a trunk of sg13g2_buf_4 were tried: the trunk saved 0.46 mW more but added
0.44 ns of insertion delay and 47 hold cells, and was not taken; nor were clusters of 100 um (0.04 mW, 54 more
hold cells), or a partition root of sg13g2_buf_4 (0.38 mW, with a register 0.22 ns off the mean of a 0.3 ns
window).

On the gated RTL the first clock tree stage left 21 nets above the kit's fanout limit of 8: the roots of the
subtrees below clock gates of 64 or more registers, each driving 16 leaf buffers. The flow's last stage reported
them ("clkbuf_0_u_core.gen_map_read[0].read_clk/X 8 16 -8 (VIOLATED)"), and sign-off's electrical check would
fail on them. The tree stage now splits every clock net over the limit into groups of at most 8, each behind an
sg13g2_buf_8 at its centre (flow/top_lib.tcl, clock_fanout_split): 44 buffers on that database. The partition
had no such net.

The top's cells at the clock tree stage, by the estimate of section 2.2 with each stage's own workload activity,
are given in the following table, in mW.

===============  ===========  ========================  ========================
Group            Release 1.2  Gated RTL, release 1.2's  Gated RTL, release 1.3's
                              tree                      tree
===============  ===========  ========================  ========================
sequential            18.393                     3.713                     3.713
combinational          0.993                     1.202                     1.126
clock                 30.162                     7.806                     3.432
macro                  8.609                     0.096                     0.096
pad                    8.795                     8.798                     8.794
total                 66.953                    21.615                    17.160
===============  ===========  ========================  ========================

The clock tree buffers drew 3.289 mW of it (204 sg13g2_buf_4, 776 sg13g2_buf_8). The macro figure is low by
about 1.2 mW for the reason of section 2.2. Every SRAM hangs on the tree net that feeds its read registers' clock
gate and leads its earliest read register by about 0.5 ns at the slow corner (late arrivals) and 0.18 ns at the
fast one (early arrivals).

4.2 Partition
-------------

The partition's sign-off on this build (``make signoff-level-ecr_corr``, without --record) passed 28 checks and
failed only its record check, whose figures are release 1.2's until a recorded run writes release 1.3's:
power_mw 9.369 mW against 12.278, setup +0.310 ns against +1.196, cell area 196,452 um2 against 202,770. Its die
area is 320,441 um2 again. Its power by unit and cell kind is in runs/power/release_1_3_ecr_corr.rst: the lanes
7.05 mW, the reference 0.83 mW, the input and broadcast registers 0.78 mW, the clock tree 2.70 mW in all (4.85 in
release 1.2), and 8 delay cells (19). The worst setup path at the slow corner still starts at rst_n, whose input
budget is 4.0 ns, and now ends at a lane's accumulator (+0.310 ns) rather than at a lane control (+1.196 ns).

5 Left from release 1.2: byte order of the metal-only change's GDS
=================================================================

Release 1.2's record (its section 3) left open why the metal-only change's patched GDS once came out with the same
shapes in another byte order from inputs equal in content. The cause is the order in which flow/ovr_patch_gds.py
applied the differences that KLayout's LayoutDiff reported. LayoutDiff sorts the shapes that differ by their
property set first, and in KLayout 0.30.8 a property set's identifier is its address in memory, which moves with
the size of the process's environment. The script added the new routing to the top cell in that order, and the
GDS writer writes shapes in the order they were added.

On release 1.2's inputs the unchanged script wrote release 1.2's bytes (SHA-256 632a66b7...) with PYTHONHASHSEED
1 and 2 alike, so string hashing plays no part, and the other order (SHA-256 ecc9d7a8...) under ``env -i`` with a
small environment or with two extra 60 KB variables; that file equals, byte for byte, the working build's
patched.gds of that day. The 65 permuted elements are whole nets of the added Metal2 to Metal4 routing in the top
cell.

The script now sorts the removed and added shapes by their properties' content (the net name), shape type and
shape, and the via instances by properties, via cell and placement, before it applies them. Five runs of the fixed
step (PYTHONHASHSEED 11 and 12 side by side, a plain rerun, ``env -i``, and one with the nets' property sets made
in reverse order) each wrote the same patched.gds (SHA-256 538f3a65cb3dacfa4c34cd42f7bf8c619bba8dc6105e53791199b23534afb27b)
and windows.gds equal to release 1.2's. Its shapes equal release 1.2's in every cell and layer, by a sorted list of
shapes with properties and by LayoutDiff, and the fill and final GDS made from it by the rest of the chain have
release 1.2's shapes; comparing with the late change's final GDS, which must differ, found the differences.
Reading the other GDS steps found one more source of changing bytes: flow/fill_gds.py wrote time stamps into its
Activ and GatPoly fill, which finish_gds.py zeroes in the final GDS but which made every stage stamped on the fill
run again. It now writes none.

6 Tests of the gated RTL
========================

The locked testbench passes unchanged on the gated RTL at both levels: its seven runs at the top with pass_cycles
1105, detect_cycles 488005 and monitor_latency 6, as in release 1.2, and its three runs through the partition.
The workload and short runs also pass from random starts 1 to 3 and from all ones in an own Verilator build of the
RTL, which the first version of the gates failed: a gate that stayed closed while a reset with no falling edge was
held left its bank's start value, and the resampler's output_hold assertion fired at seed 1. Every gate now also
opens while its unit's reset is low.

Sign-off's mutants and coverage, in ``make ci`` of commit d869962 and sign-off's own runs, are given in the
following table.

============  ==============================  ==============================  ===================
Level         Mutants, all (bar)              Mutants, control (bar)          Lines, branches
============  ==============================  ==============================  ===================
top           26 of 30, 86.7% (26)            17 of 20, 85.0% (14)            99.5%, 99.0%
partition     24 of 30, 80.0% (85%)           16 of 20, 80.0% (70%)           94.2%, 91.5%
partition     26 of 30, 86.7% with its own    16 of 20, 80.0%                 -
              testbench
============  ==============================  ==============================  ===================

The gated partition's draw landed on lines that the chip testbench cannot see. Two survivors flip the sign of one
lane's I and Q together (its negate control inverted), which the magnitude hides; the partition's own testbench,
tests/ecr_corr_tb.sv, written from the specification's sections 3 and 5.5, compares every lane's raw I and Q with
a model of its own and catches both. The other four change no output: a lost reset of a gated group copy and of
three lane enables (their gates are open during reset, so they load before use), the delay line's drain stuck or
inverted (the line then stops with the stream or never stops, which changes only power; the RTL assertions
line_hold and lane_drained catch it, but sign-off simulates mutants without the design's assertions), a stuck
negate_bits bit whose error cancels modulo 2^26 over a pass, and 'sample_valid stuck at 1' in the finish logic,
already a survivor in release 1.2. At ``signoff run --release`` the partition's own testbench does not count,
and the draw reads 24 of 30 there.

The planted faults: pass_clear_dropped (the sequencer's pass gate without its clear) fails bench runs workload,
short, bins and status, and map_port_without_host (the map port's gate without the host's request) fails runs
workload, short, resets, bins and status at the first map byte; sign-off's faults check lists both as caught.
The late change's bench (11 runs) and its seven planted faults, and the metal-only change's bench (12 runs) and
its five, pass on the rebased patches, with the bank assertions active.

7 The late change on the new closed database
============================================

The late change's layout ECO was started on the closed top of section 4 (``make eco-layout``). Its patch step
(flow/eco_netlist.py) stopped before any layout change:

::

    eco_netlist: registers gone from the patched netlist: ['u_core.u_cfar.test1_low\\[0\\]', ...,
      'u_core.u_cfar.test2_threshold\\[5\\]']

The CFAR is the same in both designs, but the synthesis of the patched RTL left out the flops of test1_low[3:0]
and test2_threshold[5:0], which the closed synthesis kept. They cannot change an output: the detection compares
{value, 8'd0} with the threshold, so the threshold's low eight bits, of which test1_low[3:0] are the low four,
never decide it, and one synthesis found that where the other did not. The patch step required every register of
the closed netlist to stay in the patched one, so it refused.

The step now removes a register that the patched synthesis drops, with the logic that only it feeds, once every
register pin that reads it in the closed database is shown to give the same result with the dropped registers at
0 (random patterns, then a proof by ABC); those pins are rebuilt from the patched cones and the scan chain is
relinked around the removed flops. It refuses a dropped register that still decides a register, drives a port or
a macro pin, or whose reader has no twin in the patched netlist. On release 1.3's inputs it removes twelve flops
(test1_low[3:0], test2_threshold[7:0]) and rebuilds detect/D; three planted losses (a bit of the CFAR's
detect_entry, of the host's det_entry, and a window address bit) are refused; on release 1.2's inputs it writes
release 1.2's patch record for record.

The step then stops at a second item: the rebased late change puts ecr_skip's 18 scan flops behind a clock gate of
their own (u_core.u_skip.u_scan_gate), and the patch format cannot add a clock gate or clock new flops from one.
On a scratch copy of the patched synthesis with that bank on the core clock, the step wrote a patch (1,449 gates
and 40 flops added) that its own check found equal to that synthesis at all 14,904 pins, and the layout stage
placed and routed it but stopped after three repair rounds at -0.972 ns of setup, every miss on the SPI read
crossing into read_hold (-1.957 ns at read_hold[13] after the first route), whose read decode the patch widens.
The late change's layout therefore needs the ECO script to place a clock gate and more room on the SPI read
crossing; its layout, GDS and sign-off, and the metal-only change's, wait on it.

8 The closed top's sign-off on the working build
================================================

``signoff run signoff/frontage_ecr.toml -j 5`` on the working build of section 4 (without --record) started at
23:34. Its power check passed and gave the closed top at 26.632 mW on the workload, against 79.08 mW in
release 1.2; flow/power_breakdown.py sums it in runs/power/release_1_3_frontage_ecr.rst. The top's power by cell
kind is given in the following table, in mW.

==================  ===========  ===========
Kind                Release 1.2  Release 1.3
==================  ===========  ===========
clock tree buffers       30.029        3.374
flops                    18.387        3.701
partition                12.278        9.369
pads                      8.766        8.766
SRAMs                     8.611        0.098
other logic               0.970        1.061
clock gates                   -        0.144
delay cells               0.040        0.120
total                    79.082       26.632
==================  ===========  ===========

The units that drew most in release 1.2 now draw: the CFAR 0.27 mW (12.65), the resampler 4.12 mW (9.03), the
shared clock tree 1.55 mW (13.72), the capture 0.25 mW (4.22) and the map port 0.20 mW (3.70). The SRAM figure is
low by about 1.2 mW for the reason of section 2.2, so the closed top draws about 27.8 mW on the workload. The
delay cells number 754 (12,309 um2) against 980 (15,999 um2) in release 1.2.

Of its 32 checks, 26 passed. Three failed for reasons of the working run alone: record (the figures differ from
release 1.2's in runs/signoff.csv until a recorded run), levels (the partition's run failed only its record) and
goals (the pending row of the top's power, which this run's figure no longer needs, was removed after the run
started). The faults check could not apply the planted fault map_port_without_host, whose context the gates'
reset terms had moved; the patch was redone, and ``--only faults`` then caught both gate faults. Two failures are
the design's:

::

    FAIL  clocks  port_skew/func/slow_1p08V_125C/core_clk: 0.75891 ns (at most 0.5),
          u_core.u_host.host_valid$_DFFE_PN0N_/CLK at 1.717, mean 2.476; 19 of 30 port registers over
    FAIL  slack   hold/shift/slow_1p08V_125C: -0.93022 ns (at least 0), spi_mosi to
          u_core.u_spi.mosi_shift[0]$_DFF_PN0_/D; 4 of 13268 endpoints miss

The first is the gates' own effect on the tree. Most registers now sit behind a clock gate and its subtree, which
raised the mean clock arrival at the slow corner to 2.476 ns, while the port registers stay on ungated leaves
near 1.72 ns, and sign-off requires them within 0.5 ns of that mean. The tree must delay the port registers'
leaves towards the mean (as the partition's clock branch is delayed towards its target), which the tree script
does not do yet.

The second is an input hold check of mode shift alone. There the SPI registers are clocked by clk through the
SPI clock mux, and the tree of sg13g2_buf_4 and sg13g2_buf_8 brings clk to mosi_shift[0] at 2.541 ns at the slow
corner, against 1.387 ns of data path from the spi_mosi pad with no input delay. The flow repairs hold only with
the functional constraints, in which spi_mosi is timed against spi_clk, so it never saw this check; with release
1.2's tree of sg13g2_buf_16 the clock came early enough. The repair must also time the shift constraints.

Both need the flow changed and the top rebuilt from its clock tree stage; section 9 gives that rebuild, in which
both pass.

Two own checks ran on that build. ``make check-sram-read`` passed: all 640 read registers sit on their DOUT nets
at most 42.7 um away, the worst read slack at the slow corner is 1.612 ns (0.656 ns in release 1.2), and every
macro's clock leads its earliest read register at every corner, by 0.208 ns at least (u_map2, fast). ``make
check-scan`` passed: every chain of both levels (the partition's two of 834 flops, the top's four of 1,393 to
1,394) shifts 256 or 257 bits through unchanged. The other own checks were not run.

9 The closed top rebuilt from its clock tree stage
==================================================

The working build of section 4 was copied to a new folder and the top rebuilt from 7_cts to its GDS with the flow
of 05e20f7, the partition and every earlier stage reused by their content stamps. Two changes went in.

9.1 Port registers' leaves
--------------------------

flow/top_lib.tcl's port_register_leaves, called by the tree stage after the SRAM and partition clocks are
attached, finds the core_clk registers that a signal input reaches or that reach an output (through the arcs that
the functional case analysis leaves enabled; the partition is left to its own branch), groups them by leaf net and
extends each leaf whose earliest port register arrives more than 0.2 ns below the mean arrival of all core_clk
registers by a chain of sg13g2_buf_4 beside its registers, one buffer at a time, on the placement's estimate. The
stage printed:

::

    port registers: 12 of 13 leaves extended by 29 buffers; 31 registers from 2.716 to 3.230 ns,
      mean 2.909, target 2.709

Sign-off (section 9.3) found the 30 port registers within 0.385 ns of the mean at the slow corner (0.759 ns
before), 0.246 ns at the typical and 0.167 ns at the fast one, none over the 0.5 ns allowed. The farthest is now a
scan chain's last flop, read_q[61] of a template read bank, which sign-off counts as a port register through the
scan multiplexer ahead of host_data and which sits 0.38 ns above the mean; the function finds it too and leaves it,
since it is not early.

9.2 SPI inputs in mode shift
----------------------------

test_input_references (flow/top_lib.tcl) gives spi_mosi, spi_cs_n and scan_en a minimum input delay of 0 against
core_clk at the pin, for repair only, so that hold repair with test_mode free sees the SPI registers clocked by
clk through their mux, as mode shift has them. The tree stage, the global route stages and the routed top's ECO
call it. The first run of the ECO still left spi_mosi 0.896 ns short: with test_mode free, the functional budget of
spi_mosi and spi_cs_n against spi_clk (40 ns of 100) also reached those registers on core_clk and read as a setup
miss of about 34 ns, under which repair adds no hold delay (flow/hold_cells.tcl printed setup slack -34.1 ns at
mosi_shift[0]/D). No mode has that path: in func the SPI registers run on spi_clk, and in shift the tester's budgets
against clk apply. The ECO (flow/eco_frontage_ecr.tcl) now cuts setup from both inputs into core_clk for its
repair, and its first route read hold +0.059 ns. At the tree and global route stages the cut is not made, so their
hold repair still passes over these endpoints and the ECO alone repairs them; folding the cut into
test_input_references would restamp every top stage, and is left to the next full rebuild.

9.3 Sign-off
------------

``signoff run signoff/frontage_ecr.toml -j 5`` on that build (without --record, 03:35 to 04:27) passed 28 of its 32
checks. slack and clocks failed only on the two pending rows of section 8, whose items now pass ("nothing fails
under the pending row"), and the rows were removed. levels failed because the partition's working run fails its
record, and record because the figures are not release 1.2's. The closed top's figures:

==============================  ==============  ==============================================================
Item                            Section 8       Rebuilt (section 9)
==============================  ==============  ==============================================================
power_mw                        26.632          26.777
setup, slow, func               +0.267 ns       +0.244 ns, SPI read crossing into read_hold[8]
hold, worst of modes            -0.930 ns       +0.059 ns, fast, map3 A_DIN[45]
hold, shift, slow               -0.930 ns       +0.121 ns, win_addr[3] to u_win0's A_ADDR[3]
port skew, slow                 0.759 ns        0.385 ns
clock tree buffers              3.374 mW        3.521 mW (1,057 cells)
delay cells                     754, 12,309 um2 760, 12,410 um2, 0.122 mW
==============================  ==============  ==============================================================

runs/power/release_1_3_frontage_ecr_rebuilt.rst gives its power by unit and cell kind (flow/power_breakdown.py). The
29 port leaf buffers and the shift hold cells cost about 0.15 mW.

The own checks of the closed top were run on that build in turn (build/signoff_CHECK.log): check-scan (every chain
of both levels shifts through; top chains of 1,393 and 1,394 flops), check-xprop (and its bad case fails) and
check-flat-timing (both levels' netlists and extractions together: setup +0.244 ns slow func, hold +0.039 ns fast)
passed; the others are given in section 12.

10 The late change on the rebuilt closed top
============================================

10.1 A clock gate in the patch
------------------------------

The patch step (flow/eco_netlist.py) now adds a clock gate that the patched synthesis has and the database lacks:
the gate keeps its patched name, its enable is built like a changed sink's cone (every tapped net proved by ABC),
and its clock and test enable join nets of existing flops whose functions equal the patched gate's inputs, each
group proved equal to the patched net, as new flops' clocks and resets already were. New flops behind the gate
take its output. The patch record names the gate and its two groups, and the step refuses a new gate that clocks
no new flop. On release 1.3's inputs it wrote:

::

    eco_netlist: new clock gate u_core.u_skip.u_scan_gate.u_cell (sg13g2_slgcp_1) clocks 18 new flops,
      its clock from group clk_0, its test enable from group sce_3
    eco_netlist: patch: 1450 gates and 40 flops added, 53 sink pins reconnected, 241 database nets tapped
      (241 behind a buffer), 1074 dead cells and 0 diodes removed (10 s)

flow/eco_late_change.tcl places the gate with the other new cells, gives its clock and test enable the nearest
free leaf of its groups, and splits its output, which drives 18 flops against the kit's fanout limit of 8, into
three groups along their longer spread, each behind an sg13g2_buf_4 at its centre, as the closed top's tree does.
The split first used insert_buffer after the new cells were legalised, and then set the gate's nets to clock nets
at once; both runs stopped with signal 11 in the incremental global router (GlobalRouter::updateDirtyRoutes) at
the end of the patch's routing. The buffers are now made in the database with the other new cells before their
legalisation, and the nets become clock nets once the patch has its global routes; the run then went through.

10.2 The SPI read crossing
--------------------------

The patch rebuilds read_hold's 16 inputs, since the late change widens the register map, and taps the existing
read decode. The first route on the rebuilt closed top read -2.865 ns on the SPI read crossing (read_addr[3] to
read_hold[13], bound to 8.51 ns by set_max_delay), after the repair on placement estimates had read +0.368 ns. The
path ran through existing cells whose nets the patch had touched: the net of _24979_ (an sg13g2_nor2_1 of the read
decode) carried 0.202 pF once rerouted, against 0.032 pF in the closed top with its pins in the same places
(eco_route1.spef and 12_eco.spef), and the nets of fanout80 and _24887_ 0.16 and 0.15 pF, so that three cells of
drive 1 took 4.5 ns. In the previous trial the same repair rounds, which judged sizes after the change's wires
were detached, on the placement's estimate, read +0.144 ns for repair and -1.1 to -0.9 ns once routed, three
rounds running.

Sizes are now judged on the extracted wires, before the change's wires are detached: the new cells on short
paths go one size up where that raises their endpoint's slack, and where setup is still missed each data cell of
a path within 0.30 ns goes one size up too, existing cells included, which keep the larger size only where it fits
in place. The rounds of the run on the rebuilt closed top (build/eco/frontage_ecr/eco.log, flow of 855cfa3):

===========  ==================  ================
Route        Worst setup (ns)    Worst hold (ns)
===========  ==================  ================
route1       -2.865              +0.020
route2       -0.640              +0.020
route3       -0.091              +0.020
route4       +0.007              +0.026
final        +0.001              +0.026
===========  ==================  ================

The ECO added 1,669 cells (1,491 from the patch), removed 1,086, resized 52 existing cells in place and rerouted
2,946 nets; 59 of the 78 cells taken one size up kept it (build/eco/frontage_ecr/eco_summary.rpt). The step wrote
its frozen except list of the 1,086 removed cells. The margin of +0.001 ns on the flow's extraction leaves no room:
sign-off's reading of the same path decides (section 10.3).

10.3 Sign-off
-------------

``signoff run signoff/frontage_ecr-eco.toml -j 5`` on that build (without --record, 04:47 to 05:50) passed 29 of
its 34 checks. The late change reads 26.891 mW on the workload (80.39 mW in release 1.2), its setup +0.001 ns on
the SPI read crossing into read_hold[13] and its hold +0.026 ns (u_skip.skip into skip_guard[0]'s scan input, fast
corner); frozen passes with the derived list of 1,086 removed cells, the bench's seven planted faults are caught,
and mutants, LVS, DRC and IR pass. runs/power/release_1_3_frontage_ecr-eco.rst gives its power by unit and cell
kind. It failed on:

::

    FAIL  electrical  fanout/shift/*: 6 pins over; worst fanout4047/X 12 (at most 8), fanout4028/X 11
                      capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout3711/X 301.3 fF (at most 300)
    FAIL  goals       cells_added: 1659 (at most 1000)
    FAIL  goals       pending/power_mw: nothing fails under the pending row ...: remove the row

and on levels and record for the reasons of section 9.3. The pending row of its power was removed.

The three nets over the limits are scan enable nets (their loads are SCE pins). The ECO joins each new flop's scan
enable to the nearest leaf of its group with room and takes the nearest leaf where none has room, and its repair
ran with scan_en held at 0 by the functional constraints, under which those nets are constant and repair passes
over them; the closed top repairs its own with scan_en free. 0db06a1 makes the ECO's repair do the same, and adds
a count of slew, capacitance and fanout misses with the scan enable free to its summary; it is not yet run.

The added cells are 1,659 against the specification's bound of 1,000 (875 in release 1.2). The patch reconnects 53
sink pins against 16 in release 1.2: besides the SPI read multiplexer and the detection index, the 29 inputs of the
host's detection entry registers, whose clock gate the rebased change opens from each scan step (P3), so that
their inputs must now hold the registers whenever the gate is open without a fetch. The patch builds those cones
from the patched synthesis, tapping the existing logic only where a net's function equals a patched net's: 1,450
gates and 241 isolation buffers are added and 1,086 cells of the old logic removed. How the added gates divide
between the entry registers' cones and the read multiplexer was not measured. This is the first attempt at the bound; the item is in signoff/pending. A patch that keeps
the entry registers' fetch multiplexer and adds only the hold term, or a late change that leaves the entry bank's
gate as it is and holds the registers by their own enable, are the next attempts.

The late change's own checks ran on that build: check-eco-scan, check-eco-flat-timing, check-eco-em, check-eco-tm2
and eco-equiv (the ECO netlist equals the patched synthesis at 14,907 sink pins; the frozen netlist differs at 46)
passed, and check-eco-boundary-timing failed as the closed top's did (section 12).

12 Own checks of the closed top, and the partition's clock pin
==============================================================

The own checks of the closed top of section 9 were run in turn on that build (build/signoff_CHECK.log). check-scan,
check-xprop (its bad case failing), check-flat-timing, check-em, check-tm2, check-clock-slew (no SDC sets a clock
path limit, as before), check-sram-read (640 read registers within 38.6 um, worst read slack 1.607 ns at the slow
corner, least clock lead 0.209 ns, u_map2 at the fast corner; both bad cases failing) and check-boundary-timing-bad
passed.

check-floorplan first failed: "chain 0 runs from adc_data[0] to None". Placement repair had put a buffer
(wire793, sg13g2_buf_8) between chain 0's scan multiplexer and the host_data[0] pad, and the check looked for the
pad on the multiplexer's own net. It now follows repair buffers after the multiplexer, as it already did between
the chain's flops (tests/check_floorplan.py), and passed: four chains of 1,393 and 1,394 flops, utilisation 52.6%.
Its unit test, which plants a chain ending on a synchroniser's first stage, still fails that case.

check-boundary-timing failed: at 265 pins, corners and modes the partition's timing views differ from flat timing
by more than 20 ps, by 27 ps at most, the views early (setup better and hold worse on the outputs, the reverse on
the inputs, by about the same amount everywhere). The partition's clock pin hung on the root buffer's own net,
about 260 um of wire from the buffer: partition_clock_branch adds buffers only while the pin's arrival is below
its target, and the root's net alone already reached it (1.369 ns against 1.199 ns at the tree stage), so no
buffer stood beside the pin. On the routed top the pin's slew read 0.082 ns at the slow corner, against the 0.039
ns of an sg13g2_buf_8 beside the pin that the partition's views are written for (flow/abstract_ecr_corr.tcl), and
the partition's own tree then runs about 25 ps later than its views say. Release 1.1 had met the same effect with a
buffer beside the pin (the README, Releases); the tree of release 1.3 lost it. 36e2b45 puts one sg13g2_buf_8
beside the pin whenever the chain would be empty. At the tree stage of a new rebuild of the top with that change
the stage printed:

::

    partition clock: 1 buffers from clkbuf_regs_0_core_clk, arrival 1.499 ns, target 1.199
      (register mean 2.909 less 1.710 inside)

That rebuild, and the late change and the metal-only change on it, were still running at the time of this
record; the closed top, the late change and the metal-only change of sections 9 to 11 are without the buffer.
