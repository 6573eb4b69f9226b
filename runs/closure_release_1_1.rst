==============================
Release 1.1 from a fresh clone
==============================

Release 1.1 was first built by ``make -j3 signoff SIGNOFF_FLAGS=--record``
in a fresh clone of commit 91cebdb, with build/ linked to an empty cache
folder, on the machine's 15 cores. Its sign-off of the two top levels was
run again at commit 066393c, as section 2 describes, and one own check
missed its bound by 1 ps. Sections 2 to 5 give the times and results of
each step of that first run, its release runs and views, and what was not
done; its figures and worst paths are in runs/release-1.1-first-run/.
Sections 6 and 7 give the two runs that followed, and section 8 the run
that is release 1.1: one uninterrupted fresh clone of commit 46edb8a,
with every level passing and every own check passing, then
``make release``, ``make views`` and the pad list in the same clone. Its
figures and worst paths are in runs/release-1.1/.

1. Development build
====================

Each change was first run on a development build that reused release
1.0's stages wherever their inputs were unchanged. Its closed top database
(build/frontage_ecr/12_eco.odb) and the partition's database and views
came out bit-identical to the fresh clone's (MD5 3cd21f82 for the top,
df313510 for the partition, 927c5eaa for the slow view). The development
build's runs are described in runs/partition_views.rst and
runs/top_corner_parasitics.rst. Its complete sign-off of the closed top
passed every check but three that need the partition's own run in the same
folder (levels, and lvs of the partition inside the top) or compare with a
recorded run (record).

2. The first fresh clone
========================

The steps of the run are given in the following table.

========================================  ============  ==========================================
Step                                      Time          Result
========================================  ============  ==========================================
Partition, synthesis to GDS and views     09:58-10:15   every stage built; views as on the
                                                        development build
Top, floorplan to 12_eco                  10:16-11:20   flow +0.318 ns setup, +0.029 ns hold;
                                                        one repair round on the routed wires
Top GDS, seal ring and fill               11:20-11:40
Sign-off ecr_corr (recorded)              11:40-11:59   SIGNOFF PASS, 28 checks
Late change's ECO and GDS                 11:40-12:31   877 cells added, 284 removed, one repair
                                                        round, no tool error
Release run ecr_corr                      12:00-12:16   SIGNOFF PASS, 29 checks
Sign-off frontage_ecr-eco (recorded)      12:36-12:56   frozen failed: the except list named
                                                        hold4159, stopped
Sign-off frontage_ecr (recorded)          11:59-12:56   stopped with the run above
Commit 066393c, clone fast-forwarded      12:56         except list without hold4159
Sign-off frontage_ecr (recorded)          12:56-13:38   SIGNOFF PASS, 30 checks, setup
                                                        +0.318 ns, hold +0.029 ns
Sign-off frontage_ecr-eco (recorded)      12:56-13:44   SIGNOFF PASS, 32 checks, setup
                                                        +0.123 ns, hold +0.032 ns
Own checks (``make signoff-checks``)      13:45-14:01   every check passes but the two boundary
                                                        timing checks (one pin, 21 ps)
runs/signoff.csv committed in the clone   13:45         commit 060bbb2, the figures alone
Release run frontage_ecr                  13:45-14:22   SIGNOFF PASS, 31 checks
Release run frontage_ecr-eco              13:45-14:30   SIGNOFF PASS, 33 checks
========================================  ============  ==========================================

The late change's frozen check compares the ECO database with the closed
one and allows the changes that signoff/frontage_ecr-eco.toml lists. The
list held the 285 cells that the patch removed from release 1.0's closed
database, among them the hold buffer hold4159, which the rebuilt closed
database does not have; the patch removes the other 284 there. The check
failed on that one name, 4 minutes into the run. Commit 066393c drops it
and changes nothing else.

The ECO's sign-off was stopped by killing its process group, which it
shared with the whole make, so the closed top's sign-off, 57 minutes in
and with no failed check in its log by then, stopped with it. Both were run
again in the clone at 066393c, side by side, with
``make signoff-level-LEVEL SIGNOFF_FLAGS=--record`` and the partition's run
and the ECO's GDS named old (``-o``), since neither had changed. Their
stamps name 066393c; the partition's names 91cebdb. Between the two
commits only the except list differs, and no layout stage reads it. So
release 1.1 is not one uninterrupted ``make signoff``: the layouts, the
partition's sign-off and release run are of 91cebdb, and the top levels'
sign-off, release runs and own checks of 066393c on those layouts.

3. Own checks
=============

The own checks ran in the clone after both recorded runs, with the
verdict lines that ``make signoff`` now prints. They are given in the
following table; each check's bad case failed as it must.

=============================  ==============================================
Check                          Result
=============================  ==============================================
check-scan                     PASS, four chains of 1,373 to 1,375 flops
check-xprop                    PASS; its bad case failed
check-flat-timing              PASS, setup +0.318 ns, hold +0.029 ns
check-boundary-timing          FAIL, res_data[13] setup 21 ps at the slow
                               corner (view pessimistic), listed
check-boundary-timing-bad      the bad input failed as expected
check-floorplan                PASS, utilisation 51.9%
check-em                       PASS, worst 53.2% of the limit (top Metal1)
check-tm2                      PASS
check-clock-slew               no SDC sets a clock-path limit
check-eco-scan                 PASS
check-eco-flat-timing          PASS, setup +0.123 ns, hold +0.032 ns
check-eco-boundary-timing      FAIL, the same pin and figure, listed
check-eco-em                   PASS, worst 56.3% of the limit
check-eco-tm2                  PASS
eco-equiv                      the ECO netlist equals the patched synthesis
                               at all 14,517 sink pins
=============================  ==============================================

``make views`` ran in the clone beside the recorded runs, and
``make check-views-model`` passed on the closed top and on the ECO
database (runs/views_top_model.rst). Both pad lists equal
doc/pad_list.csv in every row.

4. Release runs
===============

The release runs judge the existing build with the release bars and
compare the figures with the recorded ones. ``make release`` first
refused both top levels while runs/signoff.csv, which the recorded runs
had written, was not committed in the clone; it was committed there
(060bbb2) and the two levels were started with
``make release-level-LEVEL -o release-level-ecr_corr``, since the
partition's recorded run is of 91cebdb and its release run had passed at
12:16 (SIGNOFF PASS, 29 checks). Both passed the release bars
with the recorded figures: frontage_ecr with 31 checks and
frontage_ecr-eco with 33 (runs/release-1.1-first-run/release_*.rst).

5. Not done
===========

- One uninterrupted ``make signoff``: the run was split at 12:56 as
  section 2 gives, so the two top levels were judged at a later commit
  than their layouts were built at.
- The boundary timing target is missed by 1 ps on one pin; the cause is
  in runs/partition_views.rst.
- The late change's ECO script of commit 0087ae5, which fixes release
  1.0's RSZ-0074, ran on the development build's copy of this closed
  database (one round, flow setup +0.124 ns, hold +0.032 ns), and
  ``signoff run --only parasitics,slack,frozen`` passed on it with the
  except list of 066393c (setup +0.124 ns, hold +0.032 ns), but it has not
  run in a recorded ``make signoff``. The
  released ECO database is the one of the script of 91cebdb, which ran one
  round on this database and stopped on no error.
- CI of the landing commit was tried in a scratch clone for its layout
  and own-check parts only (``make ci-layout ci-checks``), before the
  records were written.

6. Second fresh clone, commit 8b908d7
=====================================

Commit 8b908d7 adds the partition's clock input buffer
(runs/partition_views.rst, section 6) to the flow of release 1.1, and the
whole design was built again by ``make -j3 signoff SIGNOFF_FLAGS=--record``
in a fresh clone with an empty build folder, without a stop. The steps are
given in the following table.

========================================  ============  ==========================================
Step                                      Time          Result
========================================  ============  ==========================================
Partition, synthesis to GDS and views     14:52-15:11   clock input buffer at 194.4, 790.2 um;
                                                        bit-identical to the development build
Top, floorplan to 12_eco                  15:10-16:17   three branch buffers; flow setup
                                                        +0.136 ns, hold +0.029 ns (mode func)
Top GDS                                   16:17-16:36
Late change's ECO and GDS                 16:36-17:19   875 cells added, 284 removed, two rounds
                                                        on extracted wires
Sign-off ecr_corr (recorded)              16:36-16:50   SIGNOFF PASS, 28 checks, setup +1.196 ns,
                                                        hold +0.068 ns
Sign-off frontage_ecr (recorded)          16:50-17:41   SIGNOFF FAIL on slack: hold -0.019 ns in
                                                        mode shift, fast corner; setup +0.136 ns
Sign-off frontage_ecr-eco (recorded)      17:19-18:20   SIGNOFF FAIL on slack: hold -0.030 ns,
                                                        same path; frozen passes; setup +0.071 ns
Own checks                                18:20-18:36   every check passes but check-flat-timing
                                                        and check-eco-flat-timing (the same miss)
========================================  ============  ==========================================

Both boundary timing checks passed: every pin of the partition lies within
20 ps of flat timing at every corner and mode, the largest difference
being 13 ps. The late change removed the same 284 cells that the frozen
list names.

Both top levels failed one item, the same path::

   FAIL  slack  fail hold/shift/fast_1p32V_m40C: -0.019345 ns (at least 0), scan_en to
                u_core.u_capture.tpl_read[162]$_DFF_PN0_/SCE; 2 of 12925 endpoints miss

The closed top's ECO had found it. Its first extraction after routing read
hold -0.011 ns at that pin, with scan_en free, and two repair rounds on the
routed wires followed. Each round builds its global routes afresh before
repair (the cure of RSZ-0074), and the resizer then timed the pin from
those routes, where it met hold::

   12_eco: route1 extracted, worst setup 0.136 ns, worst hold -0.011 ns
       0 |       0 |       0 |            0 |    +0.0% |  -0.011 |  -0.022 | u_core.u_capture.tpl_read[162]$_DFF_PN0_/SCE
   final |       0 |       0 |            0 |    +0.0% |   0.057 |   0.000 | u_core.u_map3.u_macro/A_BM[39]
   12_eco: round 1 on routed wires, 0 cells added, 0 nets routed again
   12_eco: route3 extracted, worst setup 0.136 ns, worst hold -0.019 ns

The stage then ended without an error, and its closing report gave hold in
mode func alone (+0.029 ns). The late change's ECO timed its extracted
hold in mode func alone and inherited the miss.

Commit 91f7d70 gives each endpoint still short of hold on the extracted
wires an sg13g2_dlygate4sd1_1 of its own before each round, where its
setup slack exceeds 0.5 ns (flow/hold_cells.tcl), in both ECO scripts.
Both now time hold with scan_en and test_mode free and stop when a miss
is left after the last round. On this database the closed top's ECO put
cells before the two SCE pins in its first round, and its second
extraction read setup +0.136 ns and hold +0.032 ns.

7. Run of commit 91f7d70
========================

Commit 91f7d70 was run by ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a
clean checkout whose build folder held a copy of the 8b908d7 clone's
partition and top stages. The content stamps rebuilt the closed top's ECO
and everything after it, and the partition's views and both GDS streams,
whose rules follow file dates; the views came out bit-identical. It is not
a fresh clone. The steps are given in the following table.

========================================  ============  ==========================================
Step                                      Time          Result
========================================  ============  ==========================================
Top 12_eco (development build, same       17:50-18:09   two delay cells in round 1; second
inputs)                                                 extraction setup +0.136 ns, hold +0.032 ns
Views, GDS of both levels                 18:15-18:32
Sign-off ecr_corr (recorded)              18:32-18:46   SIGNOFF PASS, 28 checks, as in section 6
Late change's ECO and GDS                 18:32-19:13   876 cells added, 284 removed; one round
Sign-off frontage_ecr (recorded)          18:46-19:32   SIGNOFF PASS, 30 checks, setup +0.136 ns,
                                                        hold +0.029 ns
Sign-off frontage_ecr-eco (recorded)      19:13-20:13   SIGNOFF PASS, 32 checks, setup
                                                        +0.059 ns, hold +0.029 ns; frozen passes
Own checks                                20:13-20:24   every check passes, with its bad case
                                                        failing
========================================  ============  ==========================================

The make ended with "every level reads SIGNOFF PASS and every own check
passes" (exit status 0). Flat timing read +0.136 ns setup and +0.029 ns
hold on the closed top, in both modes at the fast corner, and +0.059 and
+0.029 ns on the late change's database. Both boundary timing checks
passed with 13 ps at most, every input within 4 ps. The late change's
frozen check passed with the 284 listed cells, and its ECO script of
commit 0087ae5 ran one round on the extracted wires without a tool error.
The worst grid current density was 53.1% of its limit on the closed top
and 56.2% on the late change's database, and the static IR drop 0.94% on
VDD (0.96% on the late change's database).

Not done: ``make release``, ``make views`` and the pad list at this
commit, and a fresh clone of it with an empty build folder. The setup
margin of the closed top is +0.136 ns on the SPI read crossing, where the
first run of release 1.1 had +0.318 ns: the ECO repairs setup to 0.10 ns
of margin on the extracted wires, this layout's worst setup slack was
+0.105 ns before it, and repair found nothing to do.

8. Release 1.1: fresh clone of commit 46edb8a
=============================================

Commit 46edb8a holds the flow of 91f7d70 and the records of sections 6
and 7. It was cloned into an empty folder with build/ linked to an empty
cache folder, and ``make -j3 signoff SIGNOFF_FLAGS=--record`` ran without a
stop. Beside it ran two trials of the closed top's ECO on a copy of
section 7's build (section 9), from 20:53 to 21:46 on eight threads, and
from 21:47 the run of commit 6ef9826 at the lowest scheduling priority
(``nice -n 15``). The steps are given in the following table.

========================================  ============  ==========================================
Step                                      Time          Result
========================================  ============  ==========================================
Partition, synthesis to GDS and views     20:48-21:04   every stage built
Top, floorplan to 12_eco                  21:04-21:56   two delay cells in round 1; flow setup
                                                        +0.136 ns, hold +0.029 ns; 12_eco.odb
                                                        bit-identical to section 7's (MD5
                                                        60e7a950)
Top GDS                                   21:56-22:14
Late change's ECO and GDS                 21:56-22:56   876 cells added, 284 removed, one round
                                                        on extracted wires, no tool error
Sign-off ecr_corr (recorded)              22:14-22:28   SIGNOFF PASS, 28 checks, setup +1.196 ns,
                                                        hold +0.068 ns
Sign-off frontage_ecr (recorded)          22:28-23:24   SIGNOFF PASS, 30 checks, setup +0.136 ns,
                                                        hold +0.029 ns
Sign-off frontage_ecr-eco (recorded)      22:56-00:10   SIGNOFF PASS, 32 checks, setup +0.059 ns,
                                                        hold +0.029 ns; frozen passes
Own checks                                00:10-00:36   every check passes, with its bad case
                                                        failing
``make release``                          00:36-02:04   SIGNOFF PASS with the release bars:
                                                        ecr_corr 29 checks (00:36-00:53),
                                                        frontage_ecr 31 (00:53-01:49),
                                                        frontage_ecr-eco 33 (00:53-02:04)
``make views``, model check, pad list     00:37-00:49   views of both levels and the ECO
                                                        database; model check PASS on both top
                                                        databases; both pad lists as
                                                        doc/pad_list.csv
========================================  ============  ==========================================

The make ended with "every level reads SIGNOFF PASS and every own check
passes". The recorded figures equal those that section 7's run wrote, so
runs/signoff.csv was unchanged and the checkout stayed clean at 46edb8a;
``make release`` accepted the recorded runs of that commit as current.
The own checks are given in the following table.

=============================  ==============================================
Check                          Result
=============================  ==============================================
check-scan                     PASS, chains of 1,375, 1,375, 1,373 and 1,374
                               flops; partition chains of 830 and 831
check-xprop                    PASS; its bad case failed
check-flat-timing              PASS, setup +0.136 ns, hold +0.029 ns
check-boundary-timing          PASS, every difference within 20 ps (13 ps at
                               most, res_data[13] setup, slow corner)
check-boundary-timing-bad      the bad input failed as expected
check-floorplan                PASS, utilisation 51.9%; its bad case failed
check-em                       PASS, worst 53.1% of the limit (top Metal1),
                               12.1% in the partition
check-tm2                      PASS
check-clock-slew               no SDC sets a clock-path limit
check-eco-scan                 PASS
check-eco-flat-timing          PASS, setup +0.059 ns, hold +0.029 ns
check-eco-boundary-timing      PASS, every difference within 20 ps
check-eco-em                   PASS, worst 56.2% of the limit
check-eco-tm2                  PASS
eco-equiv                      the ECO netlist equals the patched synthesis
                               at all 14,517 sink pins
=============================  ==============================================

``make release`` found each level's recorded run current, ran
``signoff run --release`` on each configuration from the existing build
into build/release, and ended with "every level passes the release bars".
Each release run compared its figures with the recorded ones (record
check: 17, 19 and 19 items passed). ``make views`` wrote the views of
both levels and of the late change's database beside it; the partition's
views in build/views are the files that the top was built with (MD5 of
the slow view 6f91c511). ``make check-views-model`` passed on the closed
top and on the late change's database, every output arc of the model
within 0.1 ps of the database at 3 and 10 pF and every corner. The pad
list written from the closed top (``make pad-list`` into the build
folder) equals doc/pad_list.csv, and so do the views' pad lists of both
databases but for the line that names the database.

The figures and worst paths of this run are in runs/release-1.1/
(signoff_*.rst, paths_*.rst, paths_boundary.rst, release_*.rst and the
recorded signoff.csv). The layout picture runs/frontage_ecr_routed.png
was drawn from section 7's 12_eco.odb, which is bit-identical to this
run's.

Not done in this run: a CI run of the commit (CI runs on the landing
commit), and the strict antenna deck of the kit on the top's GDS.

9. After release 1.1: commit 6ef9826
====================================

Commit 6ef9826 adds to release 1.1 the content stamps of d74071d, the
model self-checks and bench record of b8c156a and b2e012c, and the
closed top's one-size-up step for the closest setup paths
(runs/top_corner_parasitics.rst, section 4). It was run by
``make -j3 signoff SIGNOFF_FLAGS=--record`` in a clean checkout whose
build folder was a copy of section 7's, at the lowest scheduling
priority beside section 8's run. The content stamps rebuilt the closed
top's ECO and everything after it; the partition's views, its GDS and
the top's GDS steps, whose stamps were new in that folder, ran once more
and the views came out bit-identical. It is not a fresh clone and not a
release.

A first start of the run, on an earlier version of these commits, stopped
at the late change's source copy: the late change's patch edits the import
lines of model/selfcheck.py, and the new self-check had changed one of
them, so the patch no longer applied without fuzz. The self-check now
imports that function on a line of its own (b8c156a), the patched copy's
self-check passes 35 cases, and the run was started again at 22:44.

The steps of the second start are given in the following table. The
closed top's ECO, its GDS and the views had been built by the first start
(21:47 to 22:43), whose 12_eco.odb was bit-identical to the trial's.

========================================  ============  ==========================================
Step                                      Time          Result
========================================  ============  ==========================================
Closed top's ECO (first start)            21:47-22:06   31 cells one size up; flow setup
                                                        +0.549 ns, hold +0.029 ns
Late change's ECO and GDS                 22:44-23:42   875 cells added, 284 removed, one round
Sign-off ecr_corr (recorded)              22:44-23:01   SIGNOFF PASS, 28 checks, as release 1.1
Sign-off frontage_ecr (recorded)          23:01-00:04   SIGNOFF PASS, 30 checks, setup +0.549 ns,
                                                        hold +0.029 ns
Sign-off frontage_ecr-eco (recorded)      23:42-01:12   SIGNOFF PASS, 32 checks, setup +0.052 ns,
                                                        hold +0.027 ns; frozen passes
Own checks                                01:12-01:36   every check passes, with its bad case
                                                        failing
========================================  ============  ==========================================

The make ended with "every level reads SIGNOFF PASS and every own check
passes". Flat timing read +0.546 ns setup and +0.029 ns hold on the
closed top (sign-off +0.549 ns: flat timing reads both netlists with
their own extractions), and +0.052 and +0.027 ns on the late change's
database. Both boundary checks passed, 12 ps at most. The worst grid
current density was 53.1% of its limit on the closed top and 56.5% on the
late change's database. The top's cell area rose from 517,350 to
517,510 um2 and its power at the typical corner read 79.08 mW.

The late change's database reads only +0.052 ns: its worst setup path is
again the SPI read crossing (``read_addr[2]`` to ``read_hold[4]``), whose
read multiplexer the patch changes (the new SKIP_GUARD register), and the
late change's ECO has no one-size-up step. This is listed as open.

Not done: a fresh clone and ``make release`` of this commit, and
``make views`` on its databases. Continuous integration (``.ci/run``) ran
in a clean clone of 6ef9826 with an empty HOME and passed.
