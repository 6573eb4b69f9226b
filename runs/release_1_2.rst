==============================
Release 1.2 from a fresh clone
==============================

Release 1.2 is commit 278f38c. It adds the metal-only change (the
overrange interrupt) as a fourth level, frontage_ecr-ovr, and was made from
one fresh clone whose ``make signoff`` built and judged all four levels,
followed by ``make release`` in the same clone. This record gives those
runs.

1. Fresh clone of commit 278f38c
================================

Commit 278f38c was cloned into an empty folder with build/ linked to an
empty cache folder, and ``make -j3 signoff SIGNOFF_FLAGS=--record`` ran
from 08:15 without a stop. Beside it ran, on copies of the working build's
GDS, the kit's antenna deck made strict (section 4), from 08:16 to 08:50 on
one thread each. ``make release-level-ecr_corr`` and
``make release-level-frontage_ecr`` were started at the lowest scheduling
priority (``nice -n 15``) as soon as each level's recorded run had ended,
and ``make views``, the model checks and the pad list ran the same way. The
steps are given in the following table.

========================================  ============  ==========================================
Step                                      Time          Result
========================================  ============  ==========================================
Partition, synthesis to GDS and views     08:15-08:39   every stage built; final.odb
                                                        bit-identical to the working build's
                                                        (MD5 0f8b78a7)
Top, floorplan to 12_eco                  08:39-10:02   flow setup +0.549 ns, hold +0.029 ns;
                                                        12_eco.odb bit-identical to the working
                                                        build's, which commit 6ef9826's run made
                                                        (MD5 1d747027)
Top GDS                                   10:02-10:33
Late change's ECO and GDS                 10:34-11:53   eco.odb bit-identical to the working
                                                        build's (MD5 0154b109); final GDS equal
Metal-only change, layout ECO and GDS     11:26-11:58   ovr.odb bit-identical to the working
                                                        build's (MD5 e74f4335); GDS with the same
                                                        shapes in another order (section 3)
Sign-off ecr_corr (recorded)              10:33-10:54   SIGNOFF PASS, 28 checks, setup +1.196 ns,
                                                        hold +0.068 ns
Sign-off frontage_ecr (recorded)          10:54-12:08   SIGNOFF PASS, 30 checks, setup +0.549 ns,
                                                        hold +0.029 ns
Sign-off frontage_ecr-eco (recorded)      11:53-13:24   SIGNOFF PASS, 32 checks, setup +0.052 ns,
                                                        hold +0.027 ns; frozen, goals (6 of 6) and
                                                        faults (7 of 7) pass
Sign-off frontage_ecr-ovr (recorded)      11:58-13:31   SIGNOFF PASS, 32 checks, setup +0.432 ns,
                                                        hold +0.027 ns; frozen (11 of 11), goals
                                                        (9 of 9) and faults (5 of 5) pass
Own checks                                13:31-14:11   every check passes, with its bad case
                                                        failing
``make release-level-ecr_corr``           11:01-11:21   SIGNOFF PASS with the release bars, 29
                                                        checks
``make release-level-frontage_ecr``       12:18-13:17   SIGNOFF PASS with the release bars, 31
                                                        checks
``make release`` (frontage_ecr-eco and    14:33-15:21   SIGNOFF PASS with the release bars, 33
frontage_ecr-ovr, side by side)                         checks each (frontage_ecr-ovr ended 15:20);
                                                        "every level passes the release bars"
``make views``, model checks, pad list    12:19-13:04   views of both levels and of both changes'
                                                        databases; model check PASS on all three
                                                        top databases; pad lists as
                                                        doc/pad_list.csv
========================================  ============  ==========================================

The make ended with "every level reads SIGNOFF PASS and every own check
passes". Every recorded figure equals the one that runs/signoff.csv held, so the
checkout stayed clean at 278f38c and each level's recorded run is current
for ``make release``.

``make release`` on the whole design was started at 14:33 the same day, in a
later session, in the same clone and build folder, with the checkout still clean
at 278f38c. Its guard found each level's recorded run current, printed
that ecr_corr and frontage_ecr had passed already on it, and ran the two
changes with ``signoff run --release``. Both read SIGNOFF PASS, their
record checks (19 of 19 items) found every figure equal to
runs/signoff.csv, and the make ended with "every level passes the release
bars". The release summaries are in runs/release-1.2/.

2. Own checks
=============

The own checks are given in the following table. ``make signoff`` ran
them one after another once the four recorded runs had ended, and printed
each verdict line.

=============================  ==============================================
Check                          Result
=============================  ==============================================
check-scan                     PASS, chains of 1,375, 1,375, 1,373 and 1,374
                               flops
check-xprop                    PASS; its bad case failed
check-flat-timing              PASS, setup +0.546 ns, hold +0.029 ns
check-boundary-timing          PASS, 12 ps at most (res_data[13], slow)
check-boundary-timing-bad      the bad input failed as expected
check-floorplan                PASS; its unit tests of the bad cases passed
check-em                       PASS, worst 53.1% of the limit (top
                               Metal1), 12.1% in the partition
check-tm2                      PASS
check-clock-slew               no SDC sets a clock-path limit
check-eco-scan                 PASS
check-eco-flat-timing          PASS, setup +0.052 ns, hold +0.027 ns
check-eco-boundary-timing      PASS, every difference within 20 ps
check-eco-em                   PASS, worst 56.5% of the limit (Metal1)
check-eco-tm2                  PASS
eco-equiv                      the ECO netlist equals the patched synthesis
                               at all 14,517 sink pins
check-ovr-scan                 PASS, chain 2 of 1,410 flops
check-ovr-flat-timing          PASS, setup +0.429 ns, hold +0.027 ns
check-ovr-boundary-timing      PASS, every difference within 20 ps
check-ovr-em                   PASS, worst 56.5% of the limit (Metal1)
check-ovr-tm2                  PASS
check-ovr-base-layers          PASS, 30 layers equal to the late change's
                               GDS
check-ovr-base-layers-bad      the bad input (one cell moved) failed as
                               expected
ovr-equiv                      the layout's netlist equals the twice-patched
                               synthesis at all 14,520 sink pins; the late
                               change's differs
=============================  ==============================================

3. Findings
===========

The change's GDS is not byte for byte the working build's, although every
input of its step is. flow/ovr_patch_gds.py wrote the same shapes and via
instances in each cell and on each layer, in another order: a comparison of
the sorted shapes of every cell and layer, in KLayout, found none of 2,109
cell and layer pairs different, for both patched.gds and final.gds.

The step was then run five more times by hand on the working build's
inputs (their SHA-256 sums equal those in the stamp of its patched.gds and
those of the fresh clone), three of them side by side. Each run wrote
exactly the fresh clone's bytes (MD5 8fdb3810 for patched.gds, 702c4e8c for
windows.gds). The working build's patched.gds, written by make earlier the
same day, is the only one that differs. The cause was not found, and the
script is not changed after the release commit. A run that writes the
other order makes every stage that hashes the GDS run again, with the same
shapes.

4. Strict antenna deck
======================

The kit's antenna deck, made strict as the sign-off tool's closing notes
give it (a diode counts only where its area exceeds 0.16 um2, and no driver
joined only by a higher metal protects a gate), ran on the late change's and
the change's final GDS of the working build, whose shapes the fresh clone's
equal. Each run took 34 minutes and 2.9 GB on one thread and reported no
marker in any category (Ant.a to Ant.e on every metal and via). Its bad
input, tests/cases/antenna_strict/long_gate_wire.py (one sg13g2_inv_1 whose
input carries a 300 um Metal2 strip), gave 12 markers, Ant.b on Metal2 to
TopMetal2.

5. Not done
===========

- A CI run of the release commit itself (CI runs on the landing commit).
- ``make check-ovr-read-skew`` is not part of 278f38c. It was run after the
  make on the clone's sign-off folders, with the script of 4f06ddc: 0.173 ns
  at the slow corner against the budget of 0.50 ns on the change's layout,
  0.174 ns on the late change's (0.517 and 0.518 ns on whole latencies).
- The strict antenna deck ran on the working build's GDS, whose shapes
  equal the fresh clone's (section 3), not on the clone's own files.
