Closure of the chip top
=======================

The complete sign-off of the routed top (layout of commit 8d92804) failed
on electrical, drc and structure, and two of the project's own checks
failed. Each class was traced to its cause and fixed in the flow, and the
top was routed again from its clock tree on the same placement (RTL
1362fa7, ``make route-frontage_ecr``, eight threads). The figures below
are sign-off's unless a line names the flow's own extraction.

1 Electrical: long wires that repair before routing underrated
--------------------------------------------------------------

The 24 flop outputs over 300 fF were SRAM read registers (template,
window and map) whose Q pins drive the scan input of the next flop and
one gate 1.1 to 1.3 mm away, where the read data is multiplexed. The three
slow D pins were one 757 um net. Repair before routing had seen them at
global route, where ``u_core.u_capture.tpl_read[102]`` read 209 fF; the
flow's extraction read 333 fF and sign-off's slow extraction (maximum RC,
capacitance times 1.12) 373 fF. So the global route's parasitics read
about 0.6 of the extracted wire on long nets, and the 20% margin of
repair was far too small.

Repair at global route now uses margins of 45% on slew and capacitance
(346 buffers in 367 nets), and the ECO repairs slew and capacitance on the
extracted wires with a 20% margin for the difference between the flow's
extraction and sign-off's. There the antenna diodes are taken off their
nets during the repair: OpenROAD counts them as fanout, which sign-off
does not, and a trial of the repair on the old database rebuffered the
reset tree and lost 0.8 ns at the partition's reset pin. On the new
layout the ECO's repair found one slew miss and resized one cell.

2 Local metal density: fill in the gaps between routes
------------------------------------------------------

The 33 markers were 800 um windows over the core at 16 to 22% metal
against MFil.h's 25%. The kit's fill places 1 um squares 3 um apart and
finds few holes of that size between the routes. ``flow/fill_metal.py``
fills each routing layer in 100 um tiles, first with 1 x 4.6 um bars
along either axis and then with 1 um squares on four grids shifted by
half a pitch, 0.42 um apart and 0.42 um from any metal of the layer; the
five layers run side by side in about three minutes. With 0.6 um between
fill shapes, Metal2 reached 24.3% in the window over the partition, so
the spacing is the kit's maximal deck's MxFil.b of 0.42 um.

The worst windows after fill, measured on the layout before sign-off,
are given in the following table.

=======  ===============  ===================  ===============
Layer    Worst window, %  Its lower-left (um)  Global, %
=======  ===============  ===================  ===============
Metal1   36.2             800, 1200            45.7
Metal2   26.0             1200, 800            39.7
Metal3   28.5             1200, 800            49.0
Metal4   33.0             1600, 1200           51.0
Metal5   38.1             1600, 1200           54.2
=======  ===============  ===================  ===============

Sign-off's drc then counted no marker. It still notes 675 Pad.fR markers
inside the kit's pad cells, which it does not count (the integration
notes, section 1).

3 Flat timing: partition clock and Liberty views
------------------------------------------------

The flat setup miss of -0.167 ns was the reset's recovery into the
partition's result registers. The partition's clock pin had been joined to
the root buffer's net, at 0.79 ns where its target was 1.28 ns, because the
join estimated 1.2 ps/um of wire that a sg13g2_buf_16 does not see. It now
has a branch of its own, four sg13g2_buf_8 on the line from the root to
the pin, added one at a time until the pin's arrival reached the register
mean less the partition's insertion delay (1.824 ns at the clock tree stage
against a target of 1.856 ns). The reset path now has +0.079 ns flat.

The top's sign-off and the flat run also disagreed on paths inside the
top, by about 0.15 ns on the SPI read crossing: the flat script read the
kit's standard cell Liberty, and sign-off reads the platform's, whose pin
capacitances are about 3% higher. The flat script now reads the Liberty
files of sign-off's own session of the same mode and corner. Its setup
WNS at the slow corner is then +0.100 ns against sign-off's +0.0998 ns on
the same path.

A remaining difference lies in the partition's views: write_timing_model
gives the reset pin a scalar setup constraint of 1.79 ns, computed with the
view's sg13g2_buf_4 drive, while the top drives it from a sg13g2_buf_1 of
eight loads. On the old layout that made the top read +0.243 ns on the
path where flat timing read -0.167 ns. The views were not rewritten in this
run, because the top's placement reads them.

4 Other faults found on the way
-------------------------------

- A spare cell's tie net (``spare_east_corridor_low_9``) was left open at
  one input by the detailed router, which reported no violation; sign-off's
  parasitics check failed on it. The ECO now routes again every net whose
  extracted wires leave a pin apart (from the annotation report) and stops
  if one remains after its own extraction.
- Gate-level simulation from random start seed 3 failed at 0.05 ns on the
  new netlist: the NCO raised adc_clk at time 0, before the power-on reset,
  and the bench judged that tick. The bench now judges ticks only after
  rst_n has fallen once (design review A7).
- The current-density check could not match four Metal5 to TopMetal1
  resistors of the SRAMs' grid, whose nodes the drop analysis puts up to
  1.18 um from the via; such a resistor now goes to the nearest via of its
  pair within 5 um, and one with none fails the check.

5 Hold margins
--------------

Hold is repaired to 0.05 ns at the clock tree stage and on the global
routes' parasitics, to 0.1 ns on the east outputs in the fast-corner
session, and to 0.08 ns in the ECO on the extracted wires; the last
covers the difference between the flow's extraction and sign-off's. The
flow's own extraction read +0.072 ns of hold after the ECO, and sign-off
read +0.016 ns.

6 Strict antenna deck
---------------------

The stricter copy of the kit's antenna deck (derived at run time into the
build folder) was run on the top's GDS before the last ECO round, in 31
minutes: 46 markers on four gates, with cumulative ratios of 193.3,
201.0, 206.1 and 209.9 (Metal1 and Metal2), each repeated on every upper
layer. Ratios up to 220 may stand, so none was fixed. On the GDS of commit
8d92804 the same deck found none.

7 Results
---------

The complete sign-off of the new layout (``signoff run
signoff/frontage_ecr.toml -j 8 --record``, 47 minutes) ended in
SIGNOFF PASS frontage_ecr with 30 checks passed, and the partition's
complete run on its unchanged layout with the renewed limits ended in
SIGNOFF PASS ecr_corr with 29. The top's run is summarized in the
following table, against the run of 8d92804.

::

    PASS  parasitics   3 of 3 items passed, 300 s
    PASS  electrical   19 of 19 items passed, 302 s
    PASS  slack        42 of 42 items passed, 303 s
    PASS  gatesim      14 of 14 items passed, 747 s
    PASS  lvs          25 of 25 items passed, 2204 s
    PASS  drc          3 of 3 items passed, 2851 s
    SIGNOFF PASS frontage_ecr: 30 passed; not applicable: frozen, rebuilt, faults, record


=================================  ================  =================
Figure                             8d92804           this run
=================================  ================  =================
Verdict                            FAIL (26 pass)    PASS (30 pass)
Setup slack, worst mode, corner    +0.213 ns         +0.100 ns
Hold slack, worst mode, corner     +0.009 ns         +0.016 ns (shift)
Electrical pins over               27                0
DRC markers counted                33                0
Parasitics                         pass              pass
Cell area, without fill            513,143 um2       518,998 um2
Flat setup, slow, func             -0.167 ns         +0.100 ns
Current density, top               cannot run        pass
Power, typical, workload           78.95 mW          79.07 mW
IR drop, worst rail                within 2.0%       1.08%
=================================  ================  =================

The project's own checks on this run all pass: flat timing (setup
+0.100 ns at the slow corner, hold +0.016 ns at the fast corner in mode
shift, no net without parasitics), scan shift through every chain, the
four-state reset check, floorplan and utilisation, TopMetal2 spacing, and
clock slew (no SDC sets a clock-path limit, so it has nothing to judge).
The current-density check's worst figure per layer of the top is given in
the following table; the partition's worst is Metal1 at 12.1%.

=========  ================  ===========================================
Layer      Worst, of limit   Where (um)
=========  ================  ===========================================
Metal1     56.3%             0.563 mA/um over 0.44 um at (1971.8, 1663.2)
Metal2     4.1%              (1912.7, 1326.8)
Metal4     6.4%              (1241.1, 2457.1)
Metal5     3.1%              (1241.1, 2457.1)
TopMetal1  20.3%             3.046 mA/um over 4.8 um at (1526.2, 345.3)
TopMetal2  9.9%              (1527.2, 352.8)
Via1-4     2.9%              per cut, (1978.4, 1194.3)
TopVia1    3.1%              per cut, (1240.1, 2457.3)
TopVia2    5.6%              per cut, (1222.4, 2447.5)
=========  ================  ===========================================

The three worst setup and hold paths of each mode and corner are in
runs/release-1.0/paths_frontage_ecr.rst and runs/release-1.0/paths_ecr_corr.rst. At the slow
corner the top's setup is limited by the SPI read crossing (read_addr to
read_hold under its 8.51 ns bound, a decode through eight fanout buffers),
and its hold by the map macros' data pins at the fast corner in mode func
(+0.057 ns) and by scan_en into the map read registers in mode shift
(+0.016 ns).

Not run in this record: ``make signoff`` from a fresh clone with an empty
build folder. The figures come from stages run in the working build
folder, restarted from the clock tree. The last ECO round, with the open
net's reroute, ran the committed script once outside make on eight threads
in a scratch folder, while an earlier sign-off run still read the build
folder; its outputs were copied in and make's stamp of the stage renewed,
and make built the GDS from them.

make signoff from a fresh clone
-------------------------------

A clone of commit 31b2fc7 into an empty folder, with build/ a link to an
empty cache folder, ran ``make signoff SIGNOFF_FLAGS=--record`` from 16:31.
Its ``all`` step built both levels to GDS in 1 h 30 min (16:31 to 18:01,
the thread counts pinned by the flow). Every checkpoint compared and both
GDS files are bit-identical to the working build's: ecr_corr final.odb and
final.gds, the top's synth.v, 4_gpl, 6_place, 7_cts, 8_grt, 9_hold,
9_antenna, 10_fill, 11_drt and 12_eco databases and final.gds (MD5 sums).

The run did not go through in one piece, and what happened is this:

- The make was held (SIGSTOP) after the top's GDS at 18:01, and the clone
  fast-forwarded to 29677ea, which adds the late change's ECO to
  ``make signoff``; none of the files that changed is an input of a
  layout stage. Its sign-off step then stopped at once: sign-off refuses
  ``--record`` together with ``--release`` (fixed in ac9c96e; the release
  bars became ``make release``). The make was stopped.
- A second ``make signoff SIGNOFF_FLAGS=--record`` in the same clone at
  ac9c96e (18:26) found every layout stage up to date. The partition read
  SIGNOFF PASS (28 checks, 18:26 to 18:42). The closed top's run, started
  beside it, failed levels (no run of the partition had judged its GDS
  yet) and LVS (the partition not yet shown clean), and its power left out
  the partition's 12.2 mW; both tops now wait for the partition
  (368c594). The ECO's layout stopped in its third repair round with
  RSZ-0074 (fixed in 005bf81). This make was held at 18:53 before its own
  checks.
- In the same clone, with the fixes pulled: ``make -o
  signoff-level-ecr_corr signoff-level-frontage_ecr SIGNOFF_FLAGS=--record``
  (19:26 to 20:09): SIGNOFF PASS frontage_ecr, 30 checks, setup +0.100 ns,
  hold +0.016 ns, 79.07 mW, figures equal to the working build's run;
  ``make eco-gds`` (18:53 to 19:43) and ``make -o signoff-level-ecr_corr
  signoff-level-frontage_ecr-eco SIGNOFF_FLAGS=--record`` (19:45 to 20:36):
  SIGNOFF FAIL on grid (fill cells without supply after a stopped repair
  round, runs/eco_late_change.rst), fixed in de11686; ``make eco-gds``
  again (20:47 to 21:30) and the same sign-off (21:30 to 22:23): SIGNOFF
  PASS frontage_ecr-eco, 32 checks. The held make was not resumed; instead ``make signoff-checks`` ran the
  closed levels' own checks in the clone (20:47 to 20:57): scan shift,
  four-state reset (its bad case seen to fail), flat timing (+0.100 ns
  setup, +0.016 ns hold), floorplan, current density (worst 56.3%, top
  Metal1; partition 12.1%), TopMetal2 spacing and clock slew (nothing to
  judge) all pass, and it read SIGNOFF PASS for both levels. The ECO's own
  checks ran by target: check-eco-scan, check-eco-tm2 and eco-equiv on the
  database, check-eco-flat-timing (+0.081 ns, +0.052 ns) and check-eco-em
  (worst 59.4%) with SIGNOFF_DIR=build/release, on the release run's
  outputs of the same database, since the recorded run was still going;
  all pass.
- Release bars, ``make release-level-LEVEL`` in the same clone: ecr_corr
  (19:26 to 19:45) 29 checks, frontage_ecr (20:11 to 20:50) 31 checks and
  frontage_ecr-eco (21:31 to 22:16, beside the recorded run, compared with
  the figures that the failed run had recorded for the same layout) 33
  checks, all SIGNOFF PASS.

So every result of ``make signoff`` at 368c594 (de11686 for the ECO)
existed from one fresh clone with an empty build folder, but not from one
uninterrupted ``make signoff``. That run is the next section.

One make signoff from a fresh clone
-----------------------------------

A clone of commit 9a95d7f into an empty folder, with build/ a link to an
empty cache folder, ran ``make -j3 signoff SIGNOFF_FLAGS=--record`` from
22:53. Its ``all`` step built both levels to GDS by 00:09, every file
bit-identical to the earlier fresh clone's. Under ``-j3`` the sign-off
step and the own checks, named in one sub-make, then started side by side,
and check-eco-scan began a second build of the late change's ECO into the
same folder beside the sign-off step's own. The run was stopped at 00:32,
and commit d565d19 runs the two steps as separate commands.

A new clone of d565d19 into another empty folder ran the same command from
00:33 without a stop. The times of its steps are given in the following
table.

==========================================  ==============  ============================================
Step                                        Time            Result
==========================================  ==============  ============================================
``all``: both levels to GDS                 00:33 to 01:59  partition GDS, top's 12_eco database and
                                                            GDS bit-identical to the earlier clone's
ECO layout and GDS (``eco-gds``)            01:59 to 02:45  eco.odb and GDS bit-identical to the
                                                            earlier clone's
sign-off ecr_corr                           01:59 to 02:12  SIGNOFF PASS, 28 checks
sign-off frontage_ecr                       02:12 to 03:00  SIGNOFF PASS, 30 checks, setup +0.100 ns,
                                                            hold +0.016 ns, 79.07 mW
sign-off frontage_ecr-eco                   02:45 to 03:39  SIGNOFF PASS, 32 checks, setup +0.081 ns,
                                                            hold +0.052 ns
own checks of both top databases            03:40 to 03:49  every check passes (table below)
==========================================  ==============  ============================================

The make ended at 03:49 with ``signoff: every level reads SIGNOFF PASS
and every own check passes`` and exit status 0. The recorded figures equal
those of the earlier runs, so runs/signoff.csv did not change.

The own checks gave the results in the following table.

=========================  ==================================================================
Check                      Result
=========================  ==================================================================
scan shift, closed / ECO   every chain shifted through in simulation, both levels
four-state reset           pass; its bad case seen to fail
flat timing, closed        setup +0.100 ns (func, slow), hold +0.016 ns (shift, fast)
flat timing, ECO           setup +0.081 ns (func, slow), hold +0.052 ns (fast)
floorplan                  pass
current density, closed    worst 56.3% (top Metal1), partition 12.1%
current density, ECO       worst 59.4% (top Metal1)
TopMetal2 spacing          0 close runs on both top databases
clock slew                 no SDC sets a clock-path limit, so nothing to judge
eco-equiv                  the ECO netlist equals the patched synthesis
=========================  ==================================================================

The slower ``all`` step (1 h 26 min against 1 h 16 min in
the stopped clone) ran beside a CI trial and testbench work on the same
machine.

The shell that was to start ``make release`` after ``make signoff`` was
stopped at 01:55, while ``make signoff`` itself ran on, so that each
level's release run could start as soon as its recorded run had ended.
Each ran as ``make release-level-LEVEL`` in the same clone (the tops with
``-o release-level-ecr_corr``). The results are given in the following
table.

==========================================  ==============  ============================================
Release run                                 Time            Result
==========================================  ==============  ============================================
ecr_corr (three threads)                    02:13 to 02:31  SIGNOFF PASS, 29 checks
frontage_ecr                                03:00 to 03:36  SIGNOFF PASS, 31 checks
frontage_ecr-eco                            03:39 to 04:25  SIGNOFF PASS, 33 checks
==========================================  ==============  ============================================

A last ``make release`` with every level named old (``-o``) was meant
only to read the three verdicts, but the option does not reach the
sub-make that the release target calls, so it started the partition's
release run again and removed its log. It was stopped at 04:29; the
partition's result stands in runs/release-1.0/release_ecr_corr.rst, written from that
log at 02:31.

``make views`` ran in the same clone beside the sign-off step: the closed
top's and the partition's views at 02:36 and the ECO database's at 02:50,
two minutes each. Both pad lists equal doc/pad_list.csv in every row but the header, which
names the database.
The summaries are runs/release-1.0/signoff_*.rst and runs/release-1.0/release_*.rst, each naming
commit d565d19.
