Placement of both levels
========================

Both levels were built from their synthesised netlists through floorplan,
scan replacement, power grid, global placement, chain stitching and detailed
placement (``make pnr``), with four threads, and timed at the slow corner
(1.08 V, 125 C) with ideal clocks, the functional SDC (3% setup uncertainty,
5% OCV derates) and the platform's wire parasitics. A global route was run
afterwards in a scratch session for its overflow and its parasitics only.

Results
-------

The figures of the run are given in the following table.

=====================  ==================  ===================
Figure                 ecr_corr            frontage_ecr
=====================  ==================  ===================
Outline or core        464.16 x 1111.32    2147.04 square
Die                                        2910.60 square
Utilisation            55.0% (outline)     53.1% (core)
Scan flops             2,638               3,301
Placed WNS             0.000 ns            -0.037 ns
Placed TNS             0.000 ns            -0.037 ns
Worst setup slack      +0.447 ns           -0.037 ns
Global route overflow  0                   0
WNS after global route 0.000 ns            -0.68 ns
=====================  ==================  ===================

The partition's utilisation counts its cells with scan flops over its
outline, the top's the SRAMs, the partition outline and the top's standard
cells over the core (``tests/check_floorplan.py``). The placement target is
a WNS of -0.43 ns (5% of the period); both levels meet it.

Worst paths
-----------

In the partition the worst path is the recovery check from ``rst_n`` (input
delay 4.0 ns) through the reset buffer tree (+0.447 ns). The worst
register-to-register path, ``u_lane.negate`` into the 26-bit accumulator
``in_phase[25]``, has +3.66 ns.

At the top the worst path runs from ``u_sequencer.state[2]`` to the address
of ``u_win1`` (-0.037 ns). The address is decoded in the centre region and
reaches the macro around column 3 through five repeaters (1.2 ns of wire).
Next come the SPI read holding register bound of one core cycle (+0.036 ns)
and ``u_host.det_index`` into ``host_data[2]`` (+0.098 ns).

After global routing the worst paths are ``u_sequencer.cfg_tpl_shift`` into
the template update in ``u_capture`` (-0.68 ns, 16 endpoints) and the
multiplier in ``u_resampler`` (-0.61 ns, 30 endpoints).

Causes and fixes
----------------

After ``repair_design`` alone the top missed by 1.48 ns. The worst path
left ``u_host.det_index`` through five fanout buffers of ``sg13g2_buf_1`` and
minimum-size gates driving 70 to 110 fF of wire across 600 um, because the
top's logic spreads over a core that is mostly macros. ``repair_timing``
after ``repair_design`` sized these up.

That left ``u_map0`` into ``map_rd_q[5]`` at +0.026 ns: the read register
sat 500 um from the macro, pulled toward the CFAR behind the map columns, and
its SRAM output (6.8 ns) crossed four repeaters. The read registers of all
ten SRAMs (640) are now moved to their DOUT pins after global placement, and
the SRAM read paths left the list of worst paths. An inclusive region around
the pins had no effect on the global placer.

The following table gives the top's placed figures after each change.

==================================  =========  ==========
Change                              WNS (ns)   TNS (ns)
==================================  =========  ==========
repair_design                       -1.478     -42.34
with repair_timing                  -0.034     -0.034
with read registers at their pins   -0.037     -0.037
==================================  =========  ==========

Timing-driven global placement aborts at the top inside the resizer's
rebuffering (``sta::RequiredCmp::requiredsSave``), with one thread as with
four, so the top places without it; the partition places timing-driven.

The partial blockages that hold the west strip, the channel and the east
strip at 45% steer global placement, but the legaliser took them as hard and
failed on 1,060 cells; they are removed before legalisation. The strips
stay at 4%, 14% and 8%.

Open items
----------

- The four scan chains are 2,638, 1,100, 1,100 and 1,101 flops long. Chain
  0 passes through the partition, whose single scan port pair carries all
  its 2,638 flops, so the chains cannot come within 10% of each other; the
  floorplan check fails on this. Two scan port pairs on the partition would
  give four chains of about 1,485.
- The paths into ``u_capture`` from the sequencer's configuration and into
  the ``u_win1`` address miss after global routing and need margin from the
  clock tree stage or registers beside the macros.
- TopMetal2 spacing (TM2.bR) was measured by the floorplan check on the 159
  grid and ring shapes of the database (no wide pair closer than 5 um), not
  on the GDS with the pads' own TopMetal2. Static IR drop was not run.
