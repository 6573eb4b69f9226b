==============================================
The closed top's stages on corner parasitics
==============================================

In release 1.0 the closed top's last stage (12_eco: slew, capacitance and
hold repair on the routed database) read its one extraction at both
corners with the kit's standard cell views, while sign-off reads the
platform's copies of those views and gives its slow corner 1.12 times and
its fast corner 0.88 times the extracted capacitance. The stage's margins
had been found by sign-off runs. This record gives the difference that this
made, the changes, and the figures before and after.

1. Release 1.0
==============

The flow's last report (build/frontage_ecr/12_eco.rpt of the fresh clone of
d565d19) and sign-off's slack on the same database are given in the
following table, in ns.

=======================  ======  ========  ==========
Figure                   Flow    Sign-off  Difference
=======================  ======  ========  ==========
Setup, slow corner       +0.413  +0.100    0.313
Hold, fast corner        +0.072  +0.016    0.056
=======================  ======  ========  ==========

The same database was timed in OpenROAD with each combination of views and
capacitance unit, functional SDC, slow corner. Only sign-off's pair gives
sign-off's figure.

======================  ==================  ==================
Standard cell views     One extraction      Capacitance x 1.12
======================  ==================  ==================
Kit's (the flow's)      +0.413              -0.048
Platform's (sign-off)   +0.560              +0.100
======================  ==================  ==================

2. Changes
==========

Every stage of the top reads the platform's standard cell views
(flow/pnr_libs.tcl, flow/top_lib.tcl). The final stage and the ECO write a
copy of each extraction per corner with sign-off's capacitance unit
(flow/spef_corner.tcl) and read it at that corner.

The worst setup path of release 1.0, the SPI read crossing from
``u_core.u_spi.read_addr`` to ``read_hold`` (``set_max_delay 8.51`` between
spi_clk and core_clk), runs through a tree of fanout buffers that placement
repair inserted at the smallest drive. Setup was last repaired at global
route, with a margin of 0.05 ns, on global-route parasitics that read about
0.6 of the extracted capacitance of a long net. On the development build of
this release the path read +0.250 ns there (8_grt.odb, global route,
slow corner) and -0.151 ns on the extracted wires of the final stage, so
repair never saw it. The ECO now repairs setup on the extracted wires with
a margin of 0.10 ns before hold. It resized three of the path's buffers up
and the path rose to +0.384 ns before routing.

The router may rip up and reroute nets beside those that the ECO changes.
In the first trial a clock trunk (``clknet_7_43__leaf_core_clk_regs``) was
rerouted with 0.30 ns of wire delay to one leaf buffer at the fast corner,
against 0.15 ns before, and the scan path from ``u_core.map_en[3]`` to
``u_core.map_data[55]`` behind it missed hold by 0.104 ns. The ECO now
extracts its route in a session of its own and repairs setup and hold on
those wires again, for up to two rounds. A first version of the round
stopped with RSZ-0074 (the resizer found a global route to one of a net's
two pins); the global routes are now built afresh at the start of a round.
In the development run one round added three hold buffers and ended with
hold at +0.031 ns with scan_en and test_mode free.

3. Result
=========

The flow's figures after its last stage and sign-off's on the same
database (development build, inputs equal to those of the recorded run)
are given in the following table, in ns. Sign-off ran
``--only parasitics,slack,electrical,clocks,constrained,exceptions,sdc``
and all seven checks passed.

=======================  ======  ========  ==========
Figure                   Flow    Sign-off  Difference
=======================  ======  ========  ==========
Setup, slow corner       +0.318  +0.318    0.000
Hold, fast corner        +0.029  +0.029    0.000
=======================  ======  ========  ==========

Sign-off's worst setup is still the SPI read crossing, now at +0.318 ns
against +0.100 ns in release 1.0. Its worst hold is
``u_core.map_lanes[9]`` to the mask input A_BM[31] of ``u_core.u_map2``, at
+0.029 ns at the fast corner in both modes.

The first fresh clone of release 1.1 rebuilt the closed top bit-identical to the
development build, and its recorded sign-off read the same figures:
setup +0.31778 ns and hold +0.028688 ns (runs/release-1.1-first-run/signoff_frontage_ecr.rst),
against the flow's +0.318 and +0.029 ns in its 12_eco.rpt.

4. The SPI read crossing on release 1.1's layout
================================================

Release 1.1 rebuilt the top with the partition's clock input buffer. On
that layout the closed top's ECO began with a worst setup slack of
+0.105 ns at the slow corner, above its repair margin of 0.10 ns, so
repair found nothing to do, and sign-off read +0.136 ns on the SPI read
crossing (``read_addr[3]`` to ``read_hold[3]``). The path runs through
three sg13g2_buf_1 fanout buffers (0.52, 0.74 and 0.61 ns) and an
sg13g2_nor3_1 that drives eight loads (73.8 fF, 1.36 ns). Two trials ran
on a copy of the build of release 1.1's section 7, whose stages up to the
closed top's final stage equal release 1.1's, each rebuilding the ECO
alone. Their figures are given in the following table, in ns, at the slow
corner; "flow" is the ECO's report after its last extraction.

===============================================  ============  ==========  =========
ECO                                              Cells         Flow setup  Flow hold
===============================================  ============  ==========  =========
Release 1.1: repair with a margin of 0.10        none changed  +0.136      +0.029
Repair with a margin of 0.30                     2 resized     +0.147      +0.029
Margin 0.10, then one size up within 0.30 ns     31 resized    +0.549      +0.029
===============================================  ============  ==========  =========

With a margin of 0.30 ns the resizer took two cells up, reached +0.218 ns
on its estimate and stopped (RSZ-0062, unable to repair all setup
violations); routed and extracted, the path read +0.147 ns. The third
row takes every data cell of each path within 0.30 ns, from the launching
register's output to the end, one drive strength up where the library has
one (buf_1 and buf_2 to buf_4, inv, nor, nand, and, or, a21oi, a21o and
mux2 cells to their next size), and leaves the clock network as built. On
the four endpoints within the margin, all of them read_hold bits, it
resized 31 cells, and the estimate rose to +0.529 ns. Its first
extraction after routing gave the same two SCE pins a delay cell each,
as in release 1.1, and its last extraction read
+0.549 ns setup, where the worst path is now the reset into the
partition's rst_n pin, and +0.029 ns hold. The SPI read crossing reads
+0.591 ns.

Commit 6ef9826 makes the third row the closed top's ECO. Its stage ran
twice on the same inputs and wrote bit-identical databases (MD5
1d747027). Its sign-off is in runs/closure_release_1_1.rst, section 9.
