Placement of both levels
========================

Both levels were built at ECR_LANES = 19 from their synthesised netlists
through floorplan, scan replacement, power grid, global placement, chain
stitching and detailed placement (``make pnr``, four threads), the partition
first and the top on the partition's abstract and timing views. Timing is
read at the slow corner (1.08 V, 125 C) with ideal clocks, the functional
SDC (3% setup uncertainty, 5% OCV derates) and the platform's wire
parasitics. The partition's clock tree was then built (``make
cts-ecr_corr``). A global route of each placed database was run afterwards
in a scratch session for its overflow and its parasitics only, with no
repair.

1 Sizes
-------

The floorplan scripts derive the sizes from the netlists, as given in the
following table.

==============================  =========================================
Item                            Value
==============================  =========================================
ecr_corr cells, flops           9,182, 1,661
ecr_corr cell area              175,601 um2 (flops at their scan twins)
ecr_corr outline                403.68 x 793.80 um, 54.8% utilisation
Top SRAM, partition, cells      1,501,024, 320,441 and 423,440 um2
Top core side                   2,086.56 um (2,058.07 needed)
Die                             2,850.12 um square
Rows before column 1            151.0 um
Rows before columns 2 and 3     210.0 um
Rows before column 4            150.8 um
Rows before column 5            155.0 um
Strip density (west, channel,   4.2%, 13.5%, 7.6%
east)
==============================  =========================================

The partition stands against the back of column 3 from the south core edge
and ends 9.3 um above the SRAM behind it, so its west edge has no rows in
front of it. The sample stream therefore enters on the north edge's west
end, next to the corridor, and the results leave on the east edge's north
end. The floorplan puts the stream back on the west edge when the outline
rises far enough above the macro, as it did at 32 lanes.

2 Results
---------

The following table compares this run with the record at 32 lanes.

=====================  ====================  ====================
Figure                 32 lanes              19 lanes
=====================  ====================  ====================
Partition outline      464.16 x 1111.32      403.68 x 793.80
Top core               2147.04 square        2086.56 square
Top utilisation        53.1%                 51.8%
Scan flops             2,638 and 3,301       1,661 and 3,839
Scan chains            2,638, 1,100, 1,100,  1,375, 1,375, 1,375,
                       1,101                 1,375
ecr_corr WNS, TNS      0.000, 0.000 ns       0.000, 0.000 ns
ecr_corr worst slack   +0.447 ns             +1.257 ns
Top WNS, TNS           -0.037, -0.037 ns     0.000, 0.000 ns
Top worst slack        -0.037 ns             +0.278 ns
Global route overflow  0 and 0               0 and 0
WNS after global       0.000 and -0.68 ns    0.000 and 0.000 ns
route
=====================  ====================  ====================

Both levels meet the placement target of a WNS no worse than -0.43 ns.

The worst paths are given in the following table.

=========  =======================================  ==========
Level      Path                                     Slack (ns)
=========  =======================================  ==========
ecr_corr   ``rst_n`` recovery, through the reset    +1.257
           buffer tree
ecr_corr   ``group_sample[2]`` to                   +3.184
           ``gen_lane[1].u_lane.in_phase[24]``
Top        ``u_sequencer.n_bins[2]`` to             +0.278
           ``map_en[1]``
Top        ``u_spi.read_addr[3]`` to                +0.376
           ``u_spi.read_hold[8]``
Top        ``u_sequencer.n_bins[2]`` to             +0.412
           ``map_en[3]``
=========  =======================================  ==========

The path into ``map_en[1]`` passes 16 cells, four of them fanout buffers,
of the compare against ``n_bins`` and the map request merge, then a
``sg13g2_nand3b_1`` drives 0.127 pF to the port register beside ``u_map1``
(1.48 ns). With global route parasitics it keeps +0.048 ns and
``map_en[3]`` +0.066 ns; the partition keeps +2.84 ns there.

3 Causes and fixes
------------------

The first top run after the RTL change missed by 0.073 ns on the same
``map_en[1]`` path. Repair had left it at +0.088 ns, and legalisation then
spread the port registers that had been moved onto the pin edges and
lengthened the wire into them. Setup is now repaired once more on the legal
placement (``place_recover``). With a margin of 0.05 ns that round met
placement (+0.164 ns), but a scratch global route then read -0.148 ns on
``map_en[1]``, -0.131 ns on ``map_en[3]`` and -0.100 ns on
``u_tx.sample[9]``. With a margin of 0.3 ns the round resized four gates
(columns cut at WNS):

::

    [INFO RSZ-0094] Found 9 endpoints with setup violations.
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.089 |
       final |       0 |       4 |        0 |      0 |     2 |    +0.0% |    0.261 |

The top's figures after each change are given in the following table.

=========================================  =========  ==========  ===============
Change                                     WNS (ns)   TNS (ns)    After global
                                                                  route WNS (ns)
=========================================  =========  ==========  ===============
Port registers at their pins               -0.073     -0.073      not run
Repair after legalising, margin 0.05 ns    0.000      0.000       -0.148
Repair after legalising, margin 0.3 ns     0.000      0.000       0.000
=========================================  =========  ==========  ===============

The window and map port registers (217 flops) move after global placement
to the mean height of the pins that each one drives, just outside the halo,
with the wrapper's read enable inverter, as the 640 read registers already
did:

::

    placement: 640 SRAM read registers moved to their pins
    placement: 217 window and map port registers moved beside their macros

The partition's placement and repair buffers had no supply connection
(1,374 supply pins on no net at global placement, found by ``ci-place``).
Both levels now connect supplies after global placement and after repair.

Two netlist defects reported by the scan check are fixed in the stitching.
In ``ecr_corr`` the RTL's tie cell and output buffer on ``scan_out`` are
now removed with the net they drove, which had kept the port's name and
given a written netlist a second driver. At the top, 137 nets carried the
name of an instance (the lockup latches' and the spare banks' tie cells);
new nets now never take an instance's name. The scan check reports neither
on the rebuilt databases.

4 Scan chains
-------------

The partition carries chains 0 and 1 through ``scan_in[1:0]`` and
``scan_out[1:0]``. Its flops are split into the west and east halves of the
outline, each stitched in two vertical bands, so that each chain starts and
ends at its pins on the north edge. The top balances against both lengths:

::

    scan: partition segments 830 and 831, target length 1375
    scan: chain 0 has 545 flops and 1 lockup latches
    scan: chain 1 has 544 flops and 0 lockup latches
    scan: chain 2 has 1375 flops and 0 lockup latches
    scan: chain 3 has 1375 flops and 1 lockup latches

The top segments of chains 0 and 1 are the top flops nearest the
partition's ``scan_out`` pins, in nearest-neighbour order from each pin.
``make check-scan`` shifts 1,631 cycles through the four top chains and
1,087 through the partition's two, and every chain returns the pattern at
its database length. ``make check-scan-bad`` still fails on its opened link,
and ``make check-floorplan`` passes, its bad case failing on exactly its
five faults.

5 Checks in CI
--------------

Both targets start from an empty folder (``build/ci_pnr``), as measured with
four threads in the following table.

====================  ========  ==========================================
Target                Time      Content
====================  ========  ==========================================
``ci-place``          69-82 s   Both levels' synthesis, the partition
                                through global placement, then SDC
                                warnings, unconstrained endpoints, macros,
                                pads and pins, supply pins and grid
``ci-floorplan-top``  73 s      The partition through its grid and an
                                abstract of it, the top through its grid,
                                then the floorplan check
====================  ========  ==========================================

The unconstrained SCD inputs of the scan flops (1,661 in the partition) are
expected, because the functional SDC holds ``scan_en`` at 0; the shift SDC
times them. On a floorplan alone the floorplan check skips utilisation,
strip density and the scan chains, which need placed cells and stitched
chains. ``signoff run --early`` on both placed databases gave SIGNOFF
PARTIAL with lock, sdc, constrained and exceptions passed at both levels.

6 Partition clock tree
----------------------

The tree was built from the placed partition with leaf clusters of at most
8 sinks (the kit's fanout limit), root buffers every 100 um and the
``sg13g2_buf_2`` to ``sg13g2_buf_16`` buffers. The SDC was read again with
``::clock_tree_built`` set, and setup and hold were repaired in one session
with the slow and fast views, hold with ``scan_en`` free. Neither found a
violation. The results are given in the following table.

=====================================  ==============
Figure                                 Value
=====================================  ==============
Flop clock latency, slow corner        1.18 to 1.40 ns
Worst setup, slow corner (core_clk)    +3.030 ns
Worst recovery, slow corner            +1.086 ns
Worst hold, fast corner (core_clk)     +0.056 ns
Worst hold, slow corner (core_clk)     +0.126 ns
=====================================  ==============

7 Open items
------------

- The top has no clock tree yet, and it still reads the partition's views
  from its placed database with ideal clocks.
- The path from ``u_sequencer.n_bins`` into the map port registers is 16
  cells deep and ends on a long wire driven by a ``sg13g2_nand3b_1``. It
  keeps only +0.048 ns with global route parasitics and no clock tree;
  registering the bin compare a cycle earlier in the RTL would remove it.
- The kit's output pads (limit 1.2 ns against the 10 pF board load), the
  SRAMs' tied BIST pins and five ``u_resampler.part_low`` D pins show slew
  above their limits in the placed top, as in the record at 32 lanes. The
  last have no timed path and were not investigated.
- The effect of the port register move alone was not measured.
- TopMetal2 spacing was measured by the floorplan check on the database's
  grid and ring only. Static IR drop was not run.
