# frontage-ecr

frontage-ecr is the coded echo receiver of an industrial ultrasonic ranging chip in IHP SG13G2 at 117.5 MHz.
Each ping it sends a 127-chip m-sequence as BPSK at a quarter of the sample rate to an external pulser, captures
up to 6,144 samples from a 12-bit ADC at 1 MS/s, subtracts a background template learned over earlier pings,
replays the window at eight time-scale hypotheses (±1.4%), correlates it in 19 lanes of I and Q accumulators,
and reports up to 16 detections from an 8 x 1,024 range-Doppler map through a cell-averaging CFAR. The chip has
53 pads, ten 512 x 64 SRAMs and one hardened partition, the correlator ecr_corr.

<img src="runs/frontage_ecr_routed.png" alt="routed top level" width="360">

Release 1.1 was built by `make -j3 signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 91cebdb with an empty
build folder (runs/closure_release_1_1.rst). ecr_corr (28 checks), frontage_ecr (30) and frontage_ecr-eco (32) read
SIGNOFF PASS. The two top levels were judged at commit 066393c, which corrects the late change's frozen list and
touches no layout stage, after their first run in the clone was stopped; so release 1.1 is not one uninterrupted
`make signoff`. Every own check passes but the boundary timing check, which misses its 20 ps bound by 1 ps on one
partition pin (listed under Open).
`signoff run --release` then passed on all three in the same clone (29, 31 and 33 checks).

Since release 1.1 the partition's clock enters through a buffer beside its pin, and the boundary timing check
passes. A second fresh-clone `make signoff` (commit 8b908d7, uninterrupted) then failed hold on both top levels by
19 and 30 ps in mode shift, where the closed top's ECO had timed the miss from global routes and inserted nothing.
Commit 91f7d70 fixes that, and its `make signoff`, which reused that clone's layout stages, reads SIGNOFF PASS on all
three levels with every own check passing (Since release 1.1, below). It is not yet a release: no fresh clone and no
`make release` has run at that commit.

## Releases

The releases are given in the following table. Each commit stays buildable with `make signoff`.

| Release | Commit | Sign-off | What it brought |
|---|---|---|---|
| 1.0 | d565d19 | SIGNOFF PASS ecr_corr (28 checks), frontage_ecr (30), frontage_ecr-eco (32); `signoff run --release` PASS on all three; every own check passing | the signed-off design, its late change as an ECO, hand-off views and pad list |
| 1.1 | 91cebdb (layouts), 066393c (top sign-off) | SIGNOFF PASS ecr_corr (28 checks, at 91cebdb), frontage_ecr (30) and frontage_ecr-eco (32, both at 066393c); `signoff run --release` PASS on all three (29, 31, 33 checks); own checks passing but the two boundary timing checks (one pin 1 ps over) | partition views per corner with slew tables and derated constraints, the top's stages on sign-off's views and corner parasitics, setup repair on the extracted wires, a correct top timing model, make release from the existing build |

Release 1.1 changes no RTL (frozen at 1362fa7), no patch of the late change, outline, pad ring, macro placement or
locked limit. Its changes, each with its record:
- The partition's timing views are written per corner from that corner's parasitics with sign-off's standard cell
  views, with input constraints as tables over the input slew that include the SDC's derates, and with scan_en's
  arcs for mode shift; the shift SDC counts the reset's bound to each flop's clock arrival
  (runs/partition_views.rst). `make check-boundary-timing` compares the top's slack through the views with flat
  timing at every partition pin.
- Every stage of the top reads sign-off's standard cell views, and the final stage and the closed top's ECO read the
  extraction per corner. The ECO repairs setup on the extracted wires, which recovered the SPI read crossing from
  +0.100 to +0.318 ns, and repairs again after its own route is extracted (runs/top_corner_parasitics.rst).
- The top's timing model gives host_clk one arc from clk with the timer's figures, and writes its arcs in a fixed
  order; `make check-views-model` reads it back (runs/views_top_model.rst).
- `make release` judges the build that exists and refuses a recorded run of another commit; `make signoff` prints
  each own check's verdict lines (flow/signoff.mk).
- The design review table names the run or check that covers each case (doc/design_review.rst).

RTL freeze: the RTL is frozen at commit 1362fa7 (1362fa7c52d818bea270338d74d1efedbd91d198), the last change to rtl/.
Later RTL changes need a reason from a report, a review or a failing test. At 53% utilisation of the placed areas
(10 SRAMs 1,501,024 um2, partition outline 320,441 um2, top cells as placed), the core side needs 2,064.36 um, which
is 2,086.56 um on the grid of whole rows and sites (30.24 um); the die is 2,850.12 um square (core plus 2 x (140 +
180 + 60) um, rounded to rows). The floorplan uses exactly this outline, and `make check-floorplan` requires it.

## Targets and results

The figures of release 1.1 come from the recorded runs of its fresh clone: layouts and the partition's sign-off of
commit 91cebdb, the top levels' sign-off of commit 066393c (runs/release-1.1/). Those of release 1.0 come from the
recorded runs of the fresh clone of d565d19 (runs/release-1.0/). The RTL and the bench are the same in both, so the
bench's figures are equal. The commits after 066393c add the records of these runs and change the late change's
ECO script (0087ae5), which no recorded run has used yet.

The targets are given in the following table. Timing figures are sign-off's, worst over both modes and every
corner, and "same run" refers to the row above.

| Target | Bound | Release 1.1 | Release 1.0 | Run (release 1.1) |
|---|---|---|---|---|
| Cycles per pass (ECR_LANES lags, one hypothesis) | 1,250 | 1,105 | 1,105 | sign-off of frontage_ecr, bench workload |
| Window end to last detection byte | 538,947 at 19 lanes (320,000 at 32) | 488,005 | 488,005 | same run |
| Echo monitor latency, core edges | 9 | 6 | 6 | same run |
| Cells, both levels at first synthesis | about 31,000 (estimate) | 31,076 | 31,076 | runs/first_synthesis.rst |
| Partition cells | 18,400 | 9,182 synthesised, 10,818 placed | the same | sign-off of ecr_corr |
| Die area, frozen outline | 2,850.12 um square; partition 403.68 x 793.80 um | both equal | both equal | both sign-off runs |
| Core utilisation (placed top) | 53% | 51.9%, outline as 53% gives | 51.9% | `make check-floorplan` |
| Setup with OCV, partition | 0 ns | +1.090 ns | +1.090 ns | sign-off of ecr_corr |
| Hold, partition | 0 ns | +0.060 ns | +0.060 ns | same run |
| Setup with OCV, top | 0 ns | +0.318 ns (func, slow) | +0.100 ns (func, slow) | sign-off of frontage_ecr |
| Hold, top | 0 ns | +0.029 ns (fast, both modes) | +0.016 ns (shift, fast) | same run |
| Flow's last stage against sign-off, top | 30 ps | setup 0 ps, hold 0 ps | 313 ps, 56 ps | 12_eco.rpt and the same run |
| Flat setup and hold across the hierarchy | 0 ns | +0.318 ns, +0.029 ns | +0.100 ns, +0.016 ns | `make check-flat-timing` |
| Boundary paths, views against flat | 20 ps | 21 ps on one of 78 pins (res_data[13] setup, slow, view pessimistic); the rest within 20 ps | not measured (472 pin checks over 20 ps on its layout) | `make check-boundary-timing` |
| Slew, capacitance and fanout, top | Liberty and SDC limits | 0 pins over | 0 pins over | sign-off of frontage_ecr |
| Clock-pin slew at typical, port registers within the window | 150 ps | clocks check passes | clocks check passes | same run |
| DRC and LVS, partition | no marker | 0 markers, LVS clean | the same | sign-off of ecr_corr |
| DRC and LVS, top | no marker | 0 markers with density rules, LVS clean | 0 markers, LVS clean | sign-off of frontage_ecr |
| Static IR drop per rail | 3% (2.0% top, 1.0% partition) | top 1.07% (VDD), 0.68% (VSS) | top 1.08% | both sign-off runs |
| Grid DC current density | the technology LEF's limits | worst 53.2% (top Metal1), 12.1% (partition) | worst 56.3% (top Metal1) | `make check-em` |
| Power, typical corner, workload | - | 79.04 mW top, 12.2 mW partition | 79.07 mW top, 12.2 mW partition | both sign-off runs |
| Mutants caught, all modules and control logic | locked limits | 86.7%, 95.0% on the top | 86.7%, 95.0% on the top | sign-off of frontage_ecr |
| Line and branch coverage | 90% | 99.4%, 98.7% on the top | 99.4%, 98.7% on the top | same run |
| Top timing model, host_clk and host bus arcs against the database | 20 ps | every arc within 0.1 ps, closed top and ECO database | host_clk arc of -8.40 ns | `make check-views-model` |
| Late change: cells added | 1,000 | 877 added (840 of the patch), 284 removed, 3 resized in place | 882, 285 removed, 2 resized | sign-off of frontage_ecr-eco |
| Late change: setup and hold, every mode and corner | 0 ns | setup +0.123 ns (func, slow), hold +0.032 ns (fast) | +0.081 ns, +0.052 ns | same run |
| Late change: outline, pins, pin order, ports, placement of every kept cell | unchanged | frozen check passes, the 284 removed cells listed | frozen check passes | same run |
| Late change: repair rounds end without a tool error | - | one round, no error | second round stopped with RSZ-0074 | flow/eco_late_change.tcl log |


## Since release 1.1

Two runs followed release 1.1, and their figures are given in the following table beside release 1.1's. The first
is a fresh clone of commit 8b908d7 with an empty build folder, by `make -j3 signoff SIGNOFF_FLAGS=--record` without
a stop. The second is the same command in a clean checkout of commit 91f7d70 whose build folder held that clone's
stages, so that only the stages whose inputs changed (the closed top's ECO and everything after it) were built again;
it is not a fresh clone (runs/closure_release_1_1.rst, sections 6 and 7).

| Target | Bound | Release 1.1 | 8b908d7, fresh clone | 91f7d70 |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS on all three | ecr_corr PASS; both tops FAIL on slack alone | ecr_corr PASS (28 checks), frontage_ecr PASS (30), frontage_ecr-eco PASS (32) |
| Boundary paths, views against flat | 20 ps | 21 ps on one pin (res_data[13] setup, slow) | 13 ps (res_data[13] setup, slow); every input within 4 ps | 13 ps (res_data[13] setup, slow); every input within 4 ps |
| Setup with OCV, partition | 0 ns | +1.090 ns | +1.196 ns | +1.196 ns |
| Hold, partition | 0 ns | +0.060 ns | +0.068 ns | +0.068 ns |
| Setup with OCV, top | 0 ns | +0.318 ns (func, slow) | +0.136 ns (func, slow) | +0.136 ns (func, slow) |
| Hold, top | 0 ns | +0.029 ns (fast) | -0.019 ns (shift, fast; scan_en to two SCE pins) | +0.029 ns (fast) |
| Flat setup and hold across the hierarchy | 0 ns | +0.318 ns, +0.029 ns | +0.136 ns, -0.019 ns | +0.136 ns, +0.029 ns; late change +0.059 ns, +0.029 ns |
| Late change: setup and hold | 0 ns | +0.123 ns, +0.032 ns | +0.071 ns, -0.030 ns (the same pins) | +0.059 ns, +0.029 ns |
| Late change: cells added | 1,000 | 877 (284 removed) | 875 (284 removed) | 876 (284 removed) |
| Static IR drop, top (VDD, VSS) | 2.0% | 1.07%, 0.68% | 0.94%, 0.67% | 0.94%, 0.67% |
| Power, typical corner, workload | - | 79.04 mW | 79.09 mW | 79.09 mW |
| Own checks | every one passes | all but the two boundary checks | all but the two flat timing checks (the same miss) | every one passes, with its bad case failing |

## Closed and open

Closed:
- Specification, interface, integration notes and design review (doc/); the review table names the run or check
  that covers each case, with its result, or says what is not covered.
- Bit-exact reference model with its self-checks (model/), which writes the testbench vectors (tests/cases/).
- RTL of every unit at full size (rtl/), ECR_LANES set to 19 from the first synthesis count; frozen at 1362fa7.
- Self-checking testbench with seven runs, passing at both levels and from random start states (tb/).
- Constraints by mode and level (constraints/), synthesis, floorplan, power grid, scan and placement (flow/).
- The partition's clock tree, routing, antenna repair, fill, GDS and timing views per corner; sign-off PASS.
- The top's clock trees, routing, ECO on the extracted wires per corner with setup and hold repair and repair
  rounds after its own route, seal ring, metal, Activ and GatPoly fill, GDS; sign-off PASS in both modes.
- The flow's last stage of the closed top reads what sign-off reads: its setup and hold equal sign-off's to the
  picosecond on the same database (runs/top_corner_parasitics.rst).
- The late change as a patch (eco/) with four testbench runs, seven planted faults that the bench catches, its
  layout ECO on the closed database (runs/eco_late_change.rst) and its sign-off configuration
  (signoff/frontage_ecr-eco.toml).
- Hand-off views of both levels and of the ECO database (`make views`), the top's timing model read back against
  its database (`make check-views-model`), and the pad list with bond map (doc/pad_list.csv).
- `make release` judges the existing build and refuses a recorded run of another commit; `make signoff` prints
  each own check's verdict lines.

The project's own checks, each seen to fail on a bad input kept in tests/cases/ or made by the check's bad target:
- floorplan and scan rules, utilisation and outline of the placed levels (`make check-floorplan`, in CI);
- four-state reset check in Icarus (`make check-xprop`, in CI);
- scan shift simulation through every chain (`make check-scan`);
- TopMetal2 spacing of the top's GDS, straps, rings and fill included (`make check-tm2`);
- clock-path slew (`make check-clock-slew`): no SDC sets a clock-path limit, so the check reports that it has nothing
  to judge; sign-off's clocks check holds the 150 ps limit at the typical corner;
- flat timing of both final netlists with sign-off's parasitics and Liberty views (`make check-flat-timing`);
- boundary timing of the partition, views against flat, at every pin, corner and mode (`make check-boundary-timing`);
- the top's timing model against its database (`make check-views-model`);
- DC current density of the grid from sign-off's current files (`make check-em`).
In release 1.1's run (`make signoff-checks` in the clone at 066393c, runs/closure_release_1_1.rst) every own check
passed on both top databases but the two boundary timing checks, which fail on one pin by 1 ps (listed as open
below), and every bad case failed as it must. Flat timing read +0.318 ns setup and +0.029 ns hold on the closed top
and +0.123 and +0.032 ns on the ECO database, equal to sign-off; scan shift passed on four chains of 1,373 to 1,375
flops; the worst grid current density was 53.2% of its limit on the closed top and 56.3% on the ECO database.

Open:
- Release 1.1's boundary timing missed its 20 ps bound by 1 ps on res_data[13], because the partition's clock pin
  lumped 0.09 pF of internal wire. The clock input buffer of 8b908d7 removed that load, and the check passes there
  with 13 ps at most (runs/partition_views.rst, section 6); no release has been declared with it yet.
- Release 1.1 is not one uninterrupted `make signoff`: the late change's frozen list still named a hold buffer of
  release 1.0, its first sign-off in the clone failed on that name, and stopping it stopped the closed top's run
  too; both top levels were judged again at 066393c (runs/closure_release_1_1.rst).
- The fresh clone of 8b908d7 ran without a stop but failed hold on both top levels in mode shift (19 and 30 ps).
  Commit 91f7d70 fixes the ECO rounds that left the miss, and its run reused that clone's layout stages, so no
  fresh-clone `make signoff` and no `make release` has run at 91f7d70 (runs/closure_release_1_1.rst, section 7).
- The closed top's setup margin after the rebuild is +0.136 ns, on the SPI read crossing, where release 1.1's first
  run read +0.318 ns. The ECO repairs setup to a margin of 0.10 ns on the extracted wires, and this layout's worst
  setup slack was +0.105 ns before it, so repair found nothing to do and the path's sg13g2_buf_1 fanout buffers
  stayed as placed.
- Nine mutants survive the bench (five at the top, four in the partition), within sign-off's bars. Each was built by
  hand and read in the RTL, and none can change a value at the chip's pins (runs/mutants.rst); this rests on that
  reading and on simulation, not on a proof.
- The late change's new cells sit by their connections in the centre region, not in the low-density strips that the
  floorplan left for them; design review case R5 assumed a longer skip link than the 0.6 mm built.
- The top's timing model carries nominal late delays only, since write_timing_model leaves the SDC's derates out;
  its reader's derates give the host bus 8 to 85 ps less slack than the database (the integration notes, section 10).
- The design review lists checks that are weak or missing for cases R3, R6, R7, R8, R10, A5, A6, C2 and C3
  (doc/design_review.rst).


## Building

The project needs the installed tools on the PATH: the sign-off command `signoff`, Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the IHP SG13G2 PDK under $PDK_ROOT.
`signoff` is the project's sign-off; only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, bench and mutants at both levels, the partition through global placement, early sign-off of both levels, the floorplan, pad list and reset checks, and the unit tests of the view merges |
| `make synth` | synthesis of both levels |
| `make` | every result: synthesis, placement, routing and GDS of both levels |
| `make pnr` | floorplan, scan, power grid and placement of both levels, with the partition's views |
| `make route-ecr_corr`, `make route-frontage_ecr` | clock trees, routing, ECO and GDS of each level |
| `make signoff` | every level to GDS and the late change's layout ECO, the complete sign-off of the partition, the closed top and the ECO database side by side, then every own check on both top databases, printing each check's verdict lines and its bad case's; `SIGNOFF_FLAGS=--record` records the figures, and each run leaves a stamp of its commit beside its log |
| `make release` | after a recorded `make signoff` on a clean checkout: stops at once unless each level's recorded run passed on a commit that differs from the checkout only in runs/signoff.csv, with its report and the files it read unchanged; then `signoff run --release` on each configuration from the existing build into build/release, rebuilding nothing; a level already released on the same recorded run is not run again |
| `make views`, `make pad-list` | hand-off views of both levels and of the ECO database under build/views, and the pad list with bond map |
| `make eco-src`, `make eco-layout`, `make eco-gds`, `make eco-equiv` | the late change: patched copy, layout ECO, its GDS and its equivalence proof |
| `signoff run signoff/LEVEL.toml` | the complete sign-off of a level, the partition first |
| `make check-floorplan`, `make check-scan`, `make check-xprop` | the project's own checks of the RTL and placement |
| `make check-flat-timing`, `make check-boundary-timing`, `make check-em`, `make check-tm2`, `make check-clock-slew` | own checks on the sign-off runs' outputs; each has a `-bad` target |
| `make check-eco-scan`, `make check-eco-flat-timing`, `make check-eco-boundary-timing`, `make check-eco-em`, `make check-eco-tm2` | the same checks on the ECO database and its sign-off run |
| `make check-views-model` | the top's timing models read back in a wrapper netlist against their database; `-bad` target too |
| `make signoff-verdicts-bad`, `make release-ready-bad` | the verdict reader and the release guard refusing bad inputs |
| `python3 -m model.gen_cases` | writes the testbench vectors from the model |

Stages redo themselves when the content of their inputs changes. Build products go to build/, which may be a
link to a cache folder.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| eco/ | the late change, as patches on a copy of rtl/, model/ and tb/ |
| tb/ | top-level testbench |
| model/ | reference model and vector generator |
| tests/ | own checks, vectors (tests/cases/) |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts and make rules |
| signoff/ | sign-off configurations, locked limits, pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run records, pictures and report excerpts |
