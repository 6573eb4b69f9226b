Routing of the correlator partition
===================================

The partition (ECR_LANES = 19, 9,182 cells after synthesis) was taken from
its clock tree database to a routed database, a GDS and its views with
``make route-ecr_corr`` at four threads. Global route uses the
floorplan's tracks (0.48 um across, 0.42 um up, Metal1 to Metal5) and the
placement's layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above).
Signal wires run on Metal2 to Metal5 and reach the pins on Metal1. The
supply pins stay on TopMetal1 as the power grid made them. The partition
was then run through the complete sign-off twice, before and after the
fixes below.

1 Stages
--------

Each stage writes its own database under ``build/ecr_corr``. The times of
the second run are given in the following table.

==========  ======================  ========  =======================================
Stage       Script                  Time      Result
==========  ======================  ========  =======================================
8_grt       route_global.tcl        46 s      75 port buffers, 18 hold buffers,
                                              overflow 0
9_antenna   route_antenna.tcl       24 s      10 diodes
10_fill     route_fill.tcl          1 s       12,506 fill cells, no decap
11_drt      route_detail.tcl        17 min    0 router violations, 2 more diodes
final       route_final.tcl         15 s      database, DEF, netlist, SPEF
GDS         stream_gds.py           < 1 min   kit cell layouts, 127,056 via shapes
views       abstract_ecr_corr.tcl   25 s      LEF, slow, typ and fast Liberty
==========  ======================  ========  =======================================

Detailed routing took 12 min 40 s in the first run. In the second it took
about 13 minutes for the first pass and 4 for the round of antenna repair
that followed it. The GDS script names the kit's LEFs itself and stops if
any of Via1 to Via4 comes out empty, since the platform's technology file
looks for its LEFs in the DEF's folder. The views are written one corner a
session from the final database and its extracted wires, from a copy of the
functional SDC in which ``set_driving_cell`` leaves out the clock port.

2 Sign-off, first run
---------------------

The first complete run ended in SIGNOFF FAIL, with 23 checks passed. The
failing items were the following:

::

    FAIL  antenna      fail nets: 1 nets break an antenna rule:
          gen_lane[6].u_lane.quadrature[9] on Metal4 at _13758_/A2 (ratio 205.60, at most 200.00)
    FAIL  electrical   fail port_buffers: 23 ports meet logic with no buffer or pad between:
          res_valid, scan_in[0], scan_in[1], scan_out[0], scan_out[1] and 18 more
    FAIL  slack        fail hold/shift/fast_1p32V_m40C: -0.007147 ns (at least 0),
          smp_data[1] to in_data[1]$_DFF_PN0_/D; 8 of 5063 endpoints miss, by 0.02943 ns in all
    FAIL  gatesim      fail synth/test=workload: fails from seed3: BENCH FAIL 3560.05 ns:
          STATUS after reset reads 0006, expected 0004 (and five more items alike)
    ERROR record       runs/signoff.csv has no row for ecr_corr

Routing itself, DRC, LVS, IR drop, power, equivalence and setup passed.

3 Causes and fixes
------------------

**Port buffers.** Placement never buffered the ports, so the sample inputs
went straight to their flops' D pins and the result outputs came straight
from flops. Global route now starts with ``buffer_ports -inputs -outputs``
(with ``scan_en`` and ``test_mode`` freed, since case analysis hides them)
and legalises, which added 20 input and 55 output buffers.

**Hold in shift mode.** The shift SDC lets the inputs change at the mean
clock arrival (minimum input delay 0), while the functional SDC that the
flow repairs with allows 0.1 ns. Hold is now repaired with the minimum
input delay set to 0 on every input, which added 18 hold buffers at the
global route.

**Antennas.** The antenna repair at the global route with a ratio margin
of 10% left one net that the router lengthened to a ratio of 205.6. With
a margin of 30% two such nets still came out of the router. The detailed
route stage now checks the antennas, takes the fill out, inserts diodes,
fills again and routes the changed nets, up to three rounds. One round
cleared both nets.

**GDS.** The stream-out depended on the DEF, which has no recipe of its
own, so make left the first run's GDS in place after the database was
rebuilt. It now depends on the database.

4 Results
---------

The figures of both runs are compared in the following table. Slack is
sign-off's own, from extracted wires, and the flow's figure is given
where sign-off has none.

==================================  ===================  ===================
Figure                              First run            Second run
==================================  ===================  ===================
Setup slack, worst mode and corner  +1.902 ns            +1.090 ns
Hold slack, worst mode and corner   -0.007 ns            +0.060 ns
Hold misses                         8 endpoints          0
Global route overflow               0                    0
Router violations                   0                    0
Antenna violations (sign-off)       1                    0
Ports without a buffer              23                   0
DRC markers                         0                    0
Cell area                           201,880 um2          202,710 um2
Wire length                         536,630 um           538,230 um
Power, typical                      12.23 mW             12.24 mW
Verdict                             FAIL                 FAIL (gatesim)
==================================  ===================  ===================

Setup slack fell by 0.8 ns because the worst path, the ``rst_n`` recovery
into the result registers, now starts with the new input buffer. That
``sg13g2_buf_1`` drives eight loads (0.22 pF, 1.4 ns of slew at the slow
corner, within the Liberty limit of 2.5 ns).

The second complete run ended in SIGNOFF FAIL with 26 checks passed and
only gatesim failed, since its pending row was added while the run went
on. A run of gatesim alone with the row in place gave SIGNOFF PARTIAL with
gatesim open, so the complete verdict is now OPEN. The second run recorded
its figures in ``runs/signoff.csv``.

5 Gate-level simulation
-----------------------

The gate-level failure came from the testbench. It held ``rst_n`` low from
time zero with ``spi_cs_n`` high, so the SPI frame reset, which is
``rst_n`` and the chip select combined, never had a falling edge while
``spi_sck`` was stopped. Flops that are only held in reset keep their
random power-up value in a two-state simulator, and from start seed 3 the
first SPI read returned the shift register's power-up contents (0x0006)
instead of STATUS. The bench now starts ``rst_n`` high and ``spi_cs_n`` low
and drives both to their reset levels at 1 ns, before the first clock edge.
No RTL changed. The case is row A6 of the design review.

A third complete run, on the same layout with the pending row removed,
read SIGNOFF PASS with 27 checks passed (gatesim 6 of 6, both netlists,
start states 1 to 3 and all ones), setup +1.090 ns and hold +0.060 ns. A
fourth, on the GDS streamed again without timestamps by the current stream
script, is the run that the top's ``levels`` check reads; its result is in
``runs/signoff.csv``.

6 Open items
------------

- DRC ran without the density rules, and the extra rules were left out by
  sign-off's default for a block of this size. The chip's density is judged
  at the top.
- The flow's own extraction, which the views are timed with, uses the
  nominal rules at every corner. Sign-off does not judge the views against
  the layout.
