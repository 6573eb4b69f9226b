# frontage-ecr

frontage-ecr is the coded echo receiver of an industrial ultrasonic ranging chip in IHP SG13G2 at 117.5 MHz.
Each ping it sends a 127-chip m-sequence as BPSK at a quarter of the sample rate to an external pulser, captures
up to 6,144 samples from a 12-bit ADC at 1 MS/s, subtracts a background template learned over earlier pings,
replays the window at eight time-scale hypotheses (±1.4%), correlates it in 19 lanes of I and Q accumulators,
and reports up to 16 detections from an 8 x 1,024 range-Doppler map through a cell-averaging CFAR. The chip has
53 pads, ten 512 x 64 SRAMs and one hardened partition, the correlator ecr_corr.

<img src="runs/frontage_ecr_routed.png" alt="routed top level" width="360"> <img src="runs/frontage_ecr-ovr_change.png" alt="nets and spare cells of the metal-only change" width="360">

The first picture is the routed closed top of the build described below (commit 0f2bbfc), and
runs/frontage_ecr_gates.png shows its 69 clock gates with the flops of their banks. The second picture shows the
nets of the metal-only change on the same build (Metal2 blue, Metal3 green, Metal4 red, Metal5 purple) and its
spare cells in the channel's corridor bank, over the outlines of the SRAMs, the partition and the nine spare
banks; runs/frontage_ecr-ovr_region.png enlarges the region between the bank and the register file.

Release 1.3, the power recovery, is not released, and release 1.2 stays the released design. Release 1.3's
design holds the repairs at the ports (below). On the build of commit b872935, ecr_corr, frontage_ecr and
frontage_ecr-ovr read SIGNOFF PASS and frontage_ecr-eco reads SIGNOFF OPEN on its cells added (1,796 against
1,000). The closed top draws 26.92 mW on the workload against the bound of 67.0 mW (79.08 mW in release 1.2).

Release 1.2 is commit 278f38c. `make -j3 signoff SIGNOFF_FLAGS=--record` in a fresh clone of it with an empty
build folder ran without a stop: ecr_corr (28 checks), frontage_ecr (30), frontage_ecr-eco (32) and
frontage_ecr-ovr (32) read SIGNOFF PASS, every recorded figure equalled runs/signoff.csv, and every own check of the
three top databases passed, each bad case failing as it must. In the same clone `make release` then passed on all
four (29, 31, 33 and 33 checks), and `make views`, `make check-views-model` on the three top databases and
the pad list ran and passed (runs/release_1_2.rst; figures in runs/release-1.2/). Release 1.2 adds the metal-only
change, an overrange interrupt built from spare cells on the late change's database, as a fourth level,
frontage_ecr-ovr, and takes the cells of the closed top's closest setup paths one size up, which moves the top's
setup slack from +0.136 to +0.549 ns (Since release 1.1 and Metal-only change, below).

Release 1.1 is commit 46edb8a. `make -j3 signoff SIGNOFF_FLAGS=--record` in a fresh clone of it with an empty
build folder ran without a stop: ecr_corr (28 checks), frontage_ecr (30) and frontage_ecr-eco (32) read SIGNOFF PASS
and every own check passed, each bad case failing as it must. In the same clone `make release` then passed on all
three (29, 31 and 33 checks), and `make views`, `make check-views-model` on both top databases and the pad list
ran (runs/closure_release_1_1.rst, section 8; figures in runs/release-1.1/). An earlier run towards release 1.1
(layouts of 91cebdb, top levels judged at 066393c) was split in two and missed the boundary timing bound by 1 ps;
its figures stay in runs/release-1.1-first-run/.

## Releases

The releases are given in the following table. Each commit stays buildable with `make signoff`.

| Release | Commit | Sign-off | What it brought |
|---|---|---|---|
| 1.0 | d565d19 | SIGNOFF PASS ecr_corr (28 checks), frontage_ecr (30), frontage_ecr-eco (32); `signoff run --release` PASS on all three; every own check passing | the signed-off design, its late change as an ECO, hand-off views and pad list |
| 1.1 | 46edb8a | SIGNOFF PASS ecr_corr (28 checks), frontage_ecr (30), frontage_ecr-eco (32), from one fresh-clone `make signoff`; `make release` PASS on all three (29, 31, 33 checks); every own check passing | partition views per corner with slew tables and derated constraints, a clock input buffer in the partition, the top's stages on sign-off's views and corner parasitics, setup repair and hold delay cells on the extracted wires, a correct top timing model, make release from the existing build |
| 1.2 | 278f38c | SIGNOFF PASS ecr_corr (28 checks), frontage_ecr (30), frontage_ecr-eco (32), frontage_ecr-ovr (32), from one fresh-clone `make signoff`; `make release` PASS on all four (29, 31, 33, 33 checks); every own check passing | the metal-only change (overrange interrupt from spare cells, metal layers only) as a fourth level with its own checks, one-size-up cells on the closed top's closest setup paths, build steps that follow their inputs' content, model self-checks R3 and R10, bench runs from random starts, run records with relative paths |

Release 1.1 changes no RTL (frozen at 1362fa7), no patch of the late change, outline, pad ring, macro placement or
locked limit. Its changes, each with its record:
- The partition's timing views are written per corner from that corner's parasitics with sign-off's standard cell
  views, with input constraints as tables over the input slew that include the SDC's derates, and with scan_en's
  arcs for mode shift; the shift SDC counts the reset's bound to each flop's clock arrival
  (runs/partition_views.rst). `make check-boundary-timing` compares the top's slack through the views with flat
  timing at every partition pin.
- The partition's clock enters through an sg13g2_buf_16 beside its pin, so the pin carries that buffer's input
  (0.018 to 0.020 pF) instead of 0.09 pF of the tree's wire, which the views lumped at the pin; the largest
  difference between views and flat timing fell from 21 to 13 ps (runs/partition_views.rst, section 6).
- Every stage of the top reads sign-off's standard cell views, and the final stage and the closed top's ECO read the
  extraction per corner. The ECO repairs setup on the extracted wires, and repairs again after its own route is
  extracted; before each of those rounds, each endpoint still short of hold on the extracted wires gets a delay cell
  of its own, and the stage stops if a miss is left (runs/top_corner_parasitics.rst, runs/closure_release_1_1.rst,
  section 6). On the first run's layout the repair took the SPI read crossing from +0.100 to +0.318 ns; on release
  1.1's layout the path was at +0.105 ns before the ECO, above the repair margin of 0.10 ns, and ends at +0.136 ns.
- The top's timing model gives host_clk one arc from clk with the timer's figures, and writes its arcs in a fixed
  order; `make check-views-model` reads it back (runs/views_top_model.rst).
- `make release` judges the build that exists and refuses a recorded run of another commit; `make signoff` prints
  each own check's verdict lines (flow/signoff.mk).
- The design review table names the run or check that covers each case (doc/design_review.rst).

RTL freeze: the RTL of releases 1.0 to 1.2 is frozen at commit 1362fa7 (1362fa7c52d818bea270338d74d1efedbd91d198).
Release 1.3 changes it for the power recovery, with the breakdown of runs/power_recovery.rst, section 1, as its
reason; its RTL is frozen at commit 8286c11, the last change to rtl/. Later RTL changes need a reason from a
report, a review or a failing test. At 53% utilisation of the placed areas
(10 SRAMs 1,501,024 um2, partition outline 320,441 um2, top cells as placed), the core side needs 2,064.36 um, which
is 2,086.56 um on the grid of whole rows and sites (30.24 um); the die is 2,850.12 um square (core plus 2 x (140 +
180 + 60) um, rounded to rows). The floorplan uses exactly this outline, and `make check-floorplan` requires it.
Since release 1.3 the floorplan scripts hold the outline as fixed figures (flow/pnr_libs.tcl) and stop on a netlist
that no longer fits it: the gated RTL's partition cells fill 55.3% of its outline, against 54.8% before.

## Repairs at the ports

Release 1.3's design holds three repairs at the ports, each with a bench check that fails on the design without
it (runs/defect_repairs.rst):
- DETECT_CYCLES is a register that the end of each detection frame loads (the interface, sections 3.3 and 7; bench
  run status);
- in the late change, a SKIP_GUARD write starts a new decision of the skip bit that the capture takes next (the
  interface, section 8.3; bench run eco_guard);
- the crossing waiver of rst_n into the SPI registers lists the registers that it covers, with the reason that
  holds when spi_sck runs at the release (signoff/frontage_ecr.shared.toml).

Every level of the build was laid out from the RTL by the committed flow, and `make` of b872935 on that build
rebuilds no stage. The partition's sign-off ran from a clean checkout of 0f2bbfc, whose RTL, testbench, test
vectors, constraints and sign-off configuration equal b872935's; the three tops' ran from a clean checkout of
b872935. Every run used --record, and its figures are in runs/signoff.csv, its check lines and worst paths in
runs/repairs-1.3/, and the own checks' figures in runs/defect_repairs.rst, section 6. The results are given in
the following table.

| Level | Sign-off | Power, workload | Setup, hold | Own checks | Commit of the run |
|---|---|---|---|---|---|
| ecr_corr | SIGNOFF PASS, 28 checks | 9.369 mW | +0.310 ns, +0.040 ns | - | 0f2bbfc |
| frontage_ecr | SIGNOFF PASS, 31 checks | 26.915 mW | +0.491 ns, +0.026 ns | all 11 pass, bad cases included | b872935 |
| frontage_ecr-eco | SIGNOFF OPEN, 31 checks pass; goals open on cells added, 1,796 against 1,000 (signoff/pending) | 27.030 mW | +0.325 ns, +0.026 ns | all 7 pass | b872935 |
| frontage_ecr-ovr | SIGNOFF PASS, 32 checks; no cell added, removed, resized or moved, 9 spare cells used | 27.044 mW | +0.317 ns, +0.026 ns | all 13 pass, bad cases included | b872935 |

## Release 1.3, power recovery

The specification's power bound is 67.0 mW on the workload at every top level (typical corner, mode func, the
whole run test=workload on the final netlist with extracted parasitics), against 79.08, 80.39 and 80.40 mW in
release 1.2. Sign-off's power of release 1.2, rerun alone from a clean checkout of bc471b9 on release 1.2's layouts,
gave those figures again, and flow/power_breakdown.py summed it by unit and cell kind (runs/power/, and
runs/power_recovery.rst, section 1): the clock tree drew 30.0 mW, all of it sg13g2_buf_16, the flops 18.4 mW, the
window reads 8.0 mW, the partition 12.3 mW and host_clk's pad 7.3 mW. The changes follow the specification's
sections 4, 5.4, 6.1 and 10.1 and the design review's cases P1 to P5:

- window word reuse in the resampler (1,880,040 reads on the workload down to 236,720);
- A_REN raised only for a read;
- 68 clock gates at the top and 25 more in the partition over the banks that hold most of the time, each beside
  an assertion that its bank's next state equals its state while the gate is closed, and two planted faults
  (tests/cases/gate_faults) that the bench catches;
- the partition's delay line open for its 75 stages after a stream;
- a clock tree of sg13g2_buf_4 leaves and sg13g2_buf_8 elsewhere, with no dummy loads and not bent around the
  placement blockages, at both levels;
- SRAM clocks fed from the tree above their read registers' clock gates, chosen by timing so that every macro is
  clocked ahead of its read registers at both corners (design review case A8);
- the late change's skip scan stepping only while a decision is pending (P3), and the metal-only change's script
  finding every net and cell by function (P4).

The figures of the earlier working build are given in the following table; the design as it now stands, with the
repairs at the ports, was laid out again and its figures are in the section Repairs at the ports. The layout figures
below come from sign-off runs of a working build
(without --record, not a fresh clone): the partition and the top up to placement of the flow of 39385a4, the
closed top rebuilt from its clock tree stage with the flow of 05e20f7, the late change with that of 855cfa3 and
the metal-only change with that of 24dc6bc. Release 1.3's fresh-clone run is still to come.

| Target | Bound | Release 1.3 so far | Run |
|---|---|---|---|
| Cycles per pass | 1,250 | 1,105 | sign-off's bench check at the top, commit 5d731d6 |
| Window end to last detection byte | 538,947 | 488,005 | same run |
| Echo monitor latency, core edges | 9 | 6 | same run |
| Mutants caught, all modules and control logic | locked limits | top 86.7%, 85.0%; partition 86.7%, 80.0% with its own testbench (80.0%, 80.0% with the chip testbench alone) | top: `make ci` of d869962; partition: sign-off's mutants check at 0892108, with tests/ecr_corr_tb.sv |
| Line and branch coverage, top | 90% | 99.5%, 99.0% | `make ci` of d869962 |
| Cells at synthesis | - | top 22,910 (20,600 in release 1.2), partition 9,224 (9,182) | synthesis of 8286c11 |
| Power of the top's cells at the clock tree stage, workload | - | 17.16 mW (21.62 mW with release 1.2's tree), against 66.95 mW for release 1.2 by the same estimate; the SRAMs' share is read about 1.2 mW low | flow/power_estimate.tcl, runs/power_recovery.rst, sections 2 and 4 |
| Power of the partition, sign-off | - | 9.369 mW (12.278 mW in release 1.2) | `make signoff-level-ecr_corr` on the working build of 39385a4: 28 checks pass, record fails on the new figures |
| Power of the closed top, sign-off | 67.0 mW | 26.78 mW (79.08 mW in release 1.2); about 28 mW with the SRAMs' read energy counted at its simulated rate | sign-off of frontage_ecr on the working build rebuilt from its clock tree stage with the flow of 05e20f7, without --record (runs/power_recovery.rst, section 9) |
| Sign-off of the closed top | SIGNOFF PASS | every design check passes (28 of 32); levels fails on the partition's working run, whose record fails, and record on the new figures; setup +0.244 ns (SPI read crossing), hold +0.059 ns, port registers within 0.385 ns of the mean arrival | same run |
| SRAM read registers and clock order, closed top | 100 um; each macro clocked ahead | 640 registers within 38.6 um; worst read slack 1.607 ns at slow; least lead 0.209 ns (u_map2, fast) | `make check-sram-read` on the same build |
| Scan shift through every chain | every bit returned | partition 2 chains of 834 flops, top 4 chains of 1,393 to 1,394, all bits returned | `make check-scan` on the rebuilt closed top's build |
| Own checks of the closed top | pass, bad cases fail | scan, xprop, flat timing (+0.244, +0.039 ns), floorplan, current density, TopMetal2, clock slew, SRAM read pass; boundary timing fails: the views are 27 ps early against flat timing at 20 ps allowed (partition clock pin slew 0.082 ns against the views' 0.039 ns) | `make check-*` on the same build (runs/power_recovery.rst, section 12) |
| Closed top with a buffer beside the partition's clock pin | SIGNOFF PASS, 20 ps | every design check passes (30 of 32; levels and record fail as above); 26.83 mW, setup +0.400 ns, hold +0.057 ns, port registers within 0.407 ns; boundary timing passes at 18 ps | a second working build with the flow of 36e2b45, its sign-off without --record and `make check-boundary-timing` (runs/power_recovery.rst, section 12) |
| Power of the late change, sign-off | 67.0 mW | 26.89 mW (80.39 mW in release 1.2) | sign-off of frontage_ecr-eco on the same build, late change with the flow of 855cfa3 (runs/power_recovery.rst, section 10) |
| Sign-off of the late change | SIGNOFF PASS | fails on cells added (1,659 against 1,000) and on fanout and capacitance of four scan enable nets in mode shift (up to 12 loads; 0db06a1 repairs them with the scan enable free, and on the second build its own count still shows one net over, not signed off there); setup +0.001 ns (SPI read crossing), frozen check passes with the derived list of 1,086 removed cells | same run |
| Power and sign-off of the metal-only change | 67.0 mW, SIGNOFF PASS | 26.90 mW (80.40 mW in release 1.2); fails only on the late change's scan enable nets in mode shift (signoff/pending), with levels and record as above; no cell added, removed, resized or moved, 10 spare cells used; setup +0.436 ns, hold +0.021 ns | sign-off of frontage_ecr-ovr on the same build (runs/power_recovery.rst, section 11) |

## Targets and results

The figures of release 1.2 come from the recorded runs of its fresh clone of commit 278f38c (runs/release-1.2/),
those of release 1.1 from the fresh clone of 46edb8a (runs/release-1.1/) and those of release 1.0 from the fresh
clone of d565d19 (runs/release-1.0/). The RTL and the bench of the closed top are the same in all three, so the
bench's figures are equal; the partition's layout is the same in releases 1.1 and 1.2.

The targets are given in the following table. Timing figures are sign-off's, worst over both modes and every
corner, and "same run" refers to the row above. The metal-only change's own figures, every mode and corner apart,
are in the table of the section Metal-only change.

| Target | Bound | Release 1.2 | Release 1.1 | Release 1.0 | Run (release 1.2) |
|---|---|---|---|---|---|
| Cycles per pass (ECR_LANES lags, one hypothesis) | 1,250 | 1,105 | 1,105 | 1,105 | sign-off of frontage_ecr, bench workload |
| Window end to last detection byte | 538,947 at 19 lanes (320,000 at 32) | 488,005 | 488,005 | 488,005 | same run |
| Echo monitor latency, core edges | 9 | 6 | 6 | 6 | same run |
| Cells, both levels at first synthesis | about 31,000 (estimate) | 31,076 | 31,076 | 31,076 | runs/first_synthesis.rst |
| Partition cells | 18,400 | 9,182 synthesised, 10,819 placed | 9,182, 10,819 | 9,182, 10,818 | sign-off of ecr_corr |
| Die area, frozen outline | 2,850.12 um square; partition 403.68 x 793.80 um | both equal | both equal | both equal | both sign-off runs |
| Core utilisation (placed top) | 53% | 51.9%, outline as 53% gives | 51.9% | 51.9% | `make check-floorplan` |
| Setup with OCV, partition | 0 ns | +1.196 ns | +1.196 ns | +1.090 ns | sign-off of ecr_corr |
| Hold, partition | 0 ns | +0.068 ns | +0.068 ns | +0.060 ns | same run |
| Setup with OCV, top | 0 ns | +0.549 ns (func, slow; rst_n into the partition); SPI read crossing +0.591 ns | +0.136 ns (func, slow; SPI read crossing) | +0.100 ns (func, slow) | sign-off of frontage_ecr |
| Hold, top | 0 ns | +0.029 ns (fast, both modes) | +0.029 ns | +0.016 ns (shift, fast) | same run |
| Flow's last stage against sign-off, top | 30 ps | setup 0 ps, hold 0 ps (12_eco.rpt: +0.549, +0.029 ns) | 0 ps, 0 ps | 313 ps, 56 ps | 12_eco.rpt and the same run |
| Flat setup and hold across the hierarchy | 0 ns | +0.546 ns, +0.029 ns | +0.136 ns, +0.029 ns | +0.100 ns, +0.016 ns | `make check-flat-timing` |
| Boundary paths, views against flat | 20 ps | 12 ps at most (res_data[13], slow) | 13 ps at most | not measured | `make check-boundary-timing` |
| Slew, capacitance and fanout, top | Liberty and SDC limits | 0 pins over | 0 pins over | 0 pins over | sign-off of frontage_ecr |
| Clock-pin slew at typical, port registers within the window | 150 ps | clocks check passes | clocks check passes | clocks check passes | same run |
| DRC and LVS, partition | no marker | 0 markers, LVS clean | the same | the same | sign-off of ecr_corr |
| DRC and LVS, top | no marker | 0 markers with density rules, LVS clean | the same | 0 markers, LVS clean | sign-off of frontage_ecr |
| Static IR drop per rail | 3% (2.0% top, 1.0% partition) | top 0.94% (VDD), 0.66% (VSS); partition 0.04% | top 0.94%, 0.67%; partition 0.04% | top 1.08% | both sign-off runs |
| Grid DC current density | the technology LEF's limits | worst 53.1% (top Metal1), 12.1% (partition) | 53.1%, 12.1% | 56.3% | `make check-em` |
| Power, typical corner, workload | - | 79.08 mW top, 12.3 mW partition | 79.09 mW, 12.3 mW | 79.07 mW, 12.2 mW | both sign-off runs |
| Mutants caught, all modules and control logic | locked limits | 86.7%, 95.0% on the top; 90.0%, 95.0% in the partition | the same on the top | the same on the top | both sign-off runs |
| Line and branch coverage | 90% | 99.4%, 98.7% on the top; 94.4%, 91.7% in the partition | 99.4%, 98.7% on the top | 99.4%, 98.7% on the top | same runs |
| Top timing model, host_clk and host bus arcs against the database | 20 ps | every arc within 0.1 ps, on all three top databases | within 0.1 ps, closed top and late change | host_clk arc of -8.40 ns | `make check-views-model` |
| Late change: cells added | 1,000 | 875 added, 284 removed, 1 resized in place | 876, 284 removed, 1 resized | 882, 285 removed, 2 resized | sign-off of frontage_ecr-eco |
| Late change: setup and hold, every mode and corner | 0 ns | setup +0.052 ns (func, slow; SPI read crossing), hold +0.027 ns (fast) | +0.059 ns, +0.029 ns | +0.081 ns, +0.052 ns | same run |
| Late change: outline, pins, pin order, ports, placement of every kept cell | unchanged | frozen check passes, the 284 removed cells listed | passes | passes | same run |
| Late change: repair rounds end without a tool error | - | one round on extracted wires, no error | one round, no error | second round stopped with RSZ-0074 | the late change's ECO log |
| Metal-only change: sign-off | SIGNOFF PASS | PASS, 32 checks; setup +0.432 ns, hold +0.027 ns | - | - | sign-off of frontage_ecr-ovr |
| Metal-only change: cells added, removed, resized, moved | 0 each | 0, 0, 0, 0; 8 spare cells used, 388 left | - | - | same run, ovr_summary.rpt |

## Since release 1.1

The commits after release 1.1, up to release 1.2 (278f38c) and after it, are the following.
- d74071d: the partition's views, every GDS stream and fill step of both top databases, the hand-off views and the
  pictures depend on stamps of their inputs' content, like every other stage, so a new checkout on a kept build
  folder reruns none of them; stamps name files relative to the checkout.
- b8c156a and b2e012c: model self-checks R3 and R10 at the RTL's 19 lanes (29 cases pass), and the top's seven bench
  runs from random starts 4 and 5 on the RTL and both netlists (42 of 42 pass, runs/random_starts.rst); design
  review cases R10 and A6 are now covered.
- 6ef9826: after setup repair on the extracted wires, the closed top's ECO takes each data cell of a path still
  within 0.30 ns one drive strength up (flow/setup_cells.tcl). On release 1.1's layout it resized 31 cells on the
  SPI read crossing and took the top's setup slack from +0.136 to +0.549 ns (runs/top_corner_parasitics.rst,
  section 4).

- 2990570: the committed run records name build folders relative to the checkout, and their generators write them
  so.
- d2c6b20, a9cb0eb, 0b73424 and aa8fe4e: the metal-only change, an overrange interrupt (Metal-only change, below),
  with its patches, layout ECO, GDS, checks, sign-off configuration, records and recorded figures. The top
  configurations now name their own modes, since the change's functional mode reads one more SDC.
- 8949560 and 278f38c: `make signoff -j` builds the late change's GDS before the change's GDS step reads it, and
  builds the twice-patched copy and its synthesis before the change is judged; both were needed by a fresh clone.
- After 278f38c: `make check-ovr-read-skew` recomputes the two clock skews that the change's read bound subtracts
  and is one of `make signoff`'s own checks (4f06ddc); a bad input for the kit's strict antenna deck
  (f46cad5); the record of the fresh clone (runs/release_1_2.rst). The fresh clone of 278f38c did not run the new
  check inside its `make signoff`; it was run on that clone's sign-off folder afterwards (Metal-only change, below).
- After release 1.2: `make check-sram-read` and its forms for both changes trace every SRAM read register on the
  routed tops and print each macro's read slack (runs/sram_read.rst); they are among `make signoff`'s own checks.
  `make check-ovr-read-hold-gates` checks the read crossing's assertion in a gate-level simulation of the
  change's layout netlist (design review, case M5; runs/read_hold_gates.rst), also in `make signoff`.

Commit 6ef9826 was run by `make -j3 signoff SIGNOFF_FLAGS=--record` in a clean checkout whose build folder was a copy
of the build of release 1.1's section 7 (stages equal to release 1.1's up to the closed top's final stage), so the
closed top's ECO and everything after it were built again; it is not a fresh clone and not a release
(runs/closure_release_1_1.rst, section 9). Its figures are given in the following table beside release 1.1's.

| Target | Bound | Release 1.1 (46edb8a) | 6ef9826 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS on all three (28, 30, 32 checks) | PASS on all three (28, 30, 32 checks) |
| Setup with OCV, top | 0 ns | +0.136 ns (SPI read crossing) | +0.549 ns (rst_n into the partition); SPI read crossing +0.591 ns |
| Hold, top | 0 ns | +0.029 ns | +0.029 ns |
| Cell area, top | - | 517,350 um2 | 517,510 um2 |
| Power, typical corner, workload | - | 79.09 mW | 79.08 mW |
| Late change: setup and hold | 0 ns | +0.059 ns, +0.029 ns | +0.052 ns (the SPI read crossing of the patched register file), +0.027 ns |
| Late change: cells added | 1,000 | 876 (284 removed) | 875 (284 removed) |
| Own checks | every one passes | every one passes | every one passes, with its bad case failing; flat timing +0.546 and +0.052 ns setup; boundary 12 ps at most; current density 53.1% and 56.5% |

## Metal-only change

CTRL bit 7 is a new field OVR_IRQ_EN, and host_irq also rises for STATUS.OVR while it is set (the interface,
section 9). The change is taken as on a part whose base layers are fixed (the specification, section 14). Its RTL,
model and bench changes are patches in eco/ applied after the late change's, and `make ovr-layout` builds it on
the late change's final database from eight spare cells of the channel's corridor bank, with new Metal1 to Metal5
wires alone: no cell is added, removed, resized or moved, fillers and ties included. `make ovr-gds` swaps the
changed routing into the late change's final GDS and fills the metals again only in the windows around it. The
record is runs/metal_only_change.rst, with the tools' own lines, the causes and fixes and what went unchecked.

The figures come from the recorded sign-off runs of frontage_ecr-ovr and frontage_ecr-eco in the fresh clone of
commit 278f38c, release 1.2 (runs/release_1_2.rst), and are given in the following table. Both read SIGNOFF PASS
with 32 checks and wrote the figures that an earlier recorded run on the working build had written to
runs/signoff.csv, and `make release` then passed on both with 33 checks. The fresh clone's databases of both
changes are bit-identical to that build's.

| Target | Bound | Metal-only change (frontage_ecr-ovr) | Late change (frontage_ecr-eco) | Run |
|---|---|---|---|---|
| Setup, func, slow / typical / fast | 0 ns | +0.432 / +3.548 / +3.978 ns | +0.052 / +3.546 / +3.978 ns | sign-off of each level |
| Setup, shift, slow / typical / fast | 0 ns | +1.813 / +4.728 / +6.404 ns | +1.811 / +4.727 / +6.403 ns | same runs |
| Hold, func, slow / typical / fast | 0 ns | +0.163 / +0.082 / +0.027 ns | +0.163 / +0.082 / +0.027 ns | same runs |
| Hold, shift, slow / typical / fast | 0 ns | +0.163 / +0.082 / +0.027 ns | +0.163 / +0.082 / +0.027 ns | same runs |
| Worst setup path | - | rst_n's synchroniser into the partition (func, slow); the read-back path to read_hold[7] has +3.65 ns under its 16.52 ns bound in the flow's extraction | the SPI read crossing | same runs, flow/eco_ovr_irq.tcl |
| Clock-pin slew at typical, port registers within the window | 150 ps | clocks check passes (13 of 13) | clocks check passes | same runs |
| Slew, capacitance and fanout | Liberty and SDC limits | electrical passes (19 of 19); worst new net 1.29 ns at the slow corner | passes | same runs |
| DRC with density rules, LVS | no marker | drc passes (3 of 3), lvs passes (25 of 25) | the same | same runs |
| Static IR drop per rail | 2.0% (top's share) | 0.96% (VDD, 11.5 mV), 0.67% (VSS, 8.1 mV) | 0.96% (VDD) | same runs |
| Power, typical corner, workload | - | 80.40 mW | 80.39 mW | same runs |
| Cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 (goals pass; frozen keeps base_layers, outline, pins, pin order, ports and clock_tree, the spare flop its only exception) | 875, 284, 1, 0 (bound of 1,000 added) | same runs |
| Nets rerouted | - | 38 in sign-off's frozen count; 23 whose wires the layout ECO destroyed, the spare cells' tie nets among them, and their neighbours that the router moved | - | sign-off of frontage_ecr-ovr, ovr_summary.rpt |
| Spare cells used and left | - | 8 of the channel corridor bank's 44 used (sdfrbpq, mux2, inv, a21oi and four nand2, one of them for gate area against an antenna miss); 388 of 396 left in the nine banks | - | ovr_summary.rpt |
| TopMetal1, TopMetal2 and their vias; every layer below Metal1 | unchanged | frozen layers pass; `make check-ovr-base-layers` finds every other layer equal | - | same runs |
| Equivalence with the twice-patched synthesis | proved | equiv passes; `make ovr-equiv` 14,520 sink pins equal | - | same runs |
| Bench, faults | every run passes, every fault caught | 12 runs pass (ovr_irq new), 5 of 5 faults caught | 11 runs, 7 of 7 | same runs |

Own checks on the new database, each with its bad case where it has one, passed in the fresh clone: scan shift
through the four chains (chain 2 now 1,410 flops), flat timing (+0.429 ns setup and +0.027 ns hold, with the
change's SDC), boundary timing of the partition's views (12 ps at most), grid current density (56.5% of the
limit at worst, on Metal1), TopMetal2 spacing, the base-layer comparison against the late change's GDS (30
layers, every one but Metal1 to Metal5 and Via1 to Via4, equal; a GDS with one cell moved by one site fails), and
the equivalence of the layout's netlist with the twice-patched synthesis (14,520 sink pins; the late change's
synthesis differs from it). The hand-off views of the new database pass the model check, and its pad list
equals doc/pad_list.csv apart from the line that names its source. Every own check of the closed top and the
late change passed again in the same build.

The read bound of 16.52 ns leaves 0.50 ns for two clock skews, between the first stage of u_read_sync and
read_hold and between read_addr and read_toggle (the specification, section 14.5). `make check-ovr-read-skew`,
added after 278f38c and run on the fresh clone's sign-off folder, reads them at every corner from sign-off's
parasitics, with the 5% derates on the clock paths that the two registers do not share: 0.125 and 0.048 ns at the
slow corner, 0.173 ns together. Taken on whole latencies, which counts the shared tree and the clock pad early for
one register and late for the other, the sum reads 0.517 ns, above the budget; the specification had claimed
0.25 ns a skew on that reading, which the check showed wrong. The read-back path to read_hold[7] keeps +3.65 ns
under the bound in the flow's extraction at the slow corner (table above).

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
- The metal-only change (overrange interrupt) as patches in eco/, with its bench run, five planted faults that the
  bench catches, the read_addr assertion in ecr_spi, its layout ECO from spare cells by metal alone, its GDS with
  fill redone only where the routing changed, its views, and its sign-off configuration
  (signoff/frontage_ecr-ovr.toml); SIGNOFF PASS in the fresh clone of 278f38c, its figures recorded in
  runs/signoff.csv.
- Release 1.2 (278f38c): the four levels built and signed off by one uninterrupted fresh-clone `make signoff`, with
  every own check passing, `make release` passing on all four, and the views, model checks and pad list in the
  same clone (runs/release_1_2.rst).
- The closed top's setup margin, +0.136 ns in release 1.1 on the SPI read crossing, is +0.549 ns in release 1.2
  (rst_n into the partition; the read crossing at +0.591 ns), since the closed top's ECO takes the cells of the
  closest paths one size up (6ef9826).
- The clock skews of the change's read crossing are recomputed on its sign-off parasitics (design review, case M3).
- The read crossing's assertion is checked at gate level on the change's layout netlist (design review, case M5),
  and every SRAM read register is traced on the routed tops (case R7), both after release 1.2.
- The kit's antenna deck, made strict, finds no marker in the GDS of either change (runs/release_1_2.rst,
  section 4).
- Committed run records name build folders relative to the checkout, never a machine's folder.
- Release 1.1 from one uninterrupted fresh-clone `make signoff`, with `make release`, the views and the pad list in
  the same clone (runs/closure_release_1_1.rst, section 8).
- Every build step, the GDS streams, views and pictures included, is redone when its inputs change in content and
  never for their dates alone (since release 1.1, d74071d).

- Release 1.3 so far: sign-off's power of release 1.2 at all four levels summed by unit and cell kind
  (flow/power_breakdown.py, `make power-breakdown`, refusing an unknown column or an instance it cannot place,
  `make power-breakdown-bad` in CI), the power-recovered RTL frozen at 8286c11 with a hold assertion beside every
  gated bank and two planted gate faults that the bench catches, the four-state reset check reading RTL with
  assertions, the partition's own testbench (tests/ecr_corr_tb.sv), the late change and the metal-only change
  rebased without fuzz with their benches and planted faults passing (P3 and P4 of the design review), the
  frozen outline held by the floorplan scripts, and a stage power estimate with the workload's activity
  (flow/power_estimate.tcl, flow/power_judge.tcl).
- Release 1.3's build with the repairs at the ports (b872935): SIGNOFF PASS at ecr_corr, frontage_ecr and
  frontage_ecr-ovr, and every own check of the three tops passing (Repairs at the ports).
- The metal-only change's GDS step writes identical bytes from equal inputs; the cause of the other order seen
  in release 1.2 was found (runs/power_recovery.rst, section 5).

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
- DC current density of the grid from sign-off's current files (`make check-em`);
- the metal-only change's GDS below Metal1 and on TopMetal1, TopMetal2 and their vias against the late change's
  (`make check-ovr-base-layers`);
- the clock skews that the change's read bound subtracts, against its budget (`make check-ovr-read-skew`);
- read_addr steady over the two core edges before every read_hold load, in bench run ovr_irq on the metal-only
  change's layout netlist (`make check-ovr-read-hold-gates`);
- every SRAM DOUT pin's read register, reached with no logic between and within 100 um of the pin, on the three
  top databases, with each macro's read slack and clock arrivals (`make check-sram-read`, `check-eco-sram-read`,
  `check-ovr-sram-read`).
In release 1.2's run (`make -j3 signoff` in the fresh clone of 278f38c, runs/release_1_2.rst, section 2) every own
check passed on the three top databases and every bad case failed as it must. Flat timing read +0.546 ns setup and
+0.029 ns hold on the closed top, +0.052 and +0.027 ns on the late change's database and +0.429 and +0.027 ns on the
metal-only change's; the views agreed with flat timing within 12 ps at every partition pin; scan shift passed on
four chains of 1,373 to 1,375 flops (chain 2 of the metal-only change 1,410); the worst grid current density was
53.1% of its limit on the closed top and 56.5% on both changes' databases. The read skew check, which 278f38c does
not hold, read 0.173 ns against 0.50 ns on that run's sign-off folder. The SRAM read check and the gate-level read crossing
check came later still: the first ran on that clone's build and passed on all three databases, the second on the
working build, whose netlists are bit-identical to the clone's (runs/sram_read.rst, runs/read_hold_gates.rst).
`make signoff-checks` then ran all 31 own checks of e4b4091 on the working build, and each passed or, as a bad
case, failed as it must.

Open:
- Release 1.3 is not released: its build was made stage by stage on one build folder, not by one `make signoff`
  in a fresh clone, and `make release`, the views and the model check have not been run on it.
- The late change misses the specification's bound of 1,000 added cells with 1,796 (signoff/pending), after one
  attempt. The rebased change widens the clock gate of the host's detection entry registers, so its patch rebuilds
  their 29 inputs and the SPI read multiplexer (1,564 gates and 51 flops against 804 gates in release 1.2, and
  1,109 cells removed).
- The metal-only change's spare flop sits on a clock leaf 262 um away, which the design review's case M2 allows at
  about 12 ps of wire delay.
- No bench run writes SKIP_GUARD within 46 core cycles of a ping's first tick, and the check of a write in the
  detection frame under CONTINUOUS catches the defect before the repair only while the next first tick follows the
  frame's last byte by about 10 core cycles, as it does in its scene (runs/defect_repairs.rst, section 2.3).
- Mutant 94 of the closed top, which drops the reset of the detection time counter, survives: the counter is
  loaded with 1 at each window's end before any detection frame loads DETECT_CYCLES, so no test at the pins can
  catch it.
- Noticed on release 1.3's working build and left: the cut of the SPI inputs' setup into core_clk that lets hold
  repair reach them in mode shift is made in the closed top's ECO only, not at the tree and global route stages
  (runs/power_recovery.rst, section 9.2); the late change's split of its new gate's output repeats the grouping
  of the tree's fanout split (flow/eco_late_change.tcl against flow/top_lib.tcl); the late change's count of
  slew, capacitance and fanout misses takes in the board-facing pads and antenna diodes, which sign-off does not
  judge.
- Sign-off's power reads the SRAMs' read energy as if A_REN were independent of A_MEN, so with A_REN raised only
  for a read it counts about the square of the read rate; at the clock tree stage the window reads draw 0.99 mW by
  their counted rate against about 0.01 mW by the timer (runs/power_recovery.rst, section 2.2). The figures of
  release 1.3 are to be given with this correction beside them.
- At `signoff run --release`, which counts the chip testbench alone, the partition's mutant draw catches 24 of 30
  against its bar of 85%: the gated RTL moved the draw onto lines that only the partition's own testbench
  reaches (sign flips of a lane that the magnitude hides), and the chip testbench is locked for the power
  recovery. The other four survivors change no output (runs/power_recovery.rst, section 3).
- In release 1.2 the clocks of u_tpl0 and u_win1 reach the macros 0.40 and 0.30 ns later than their earliest read
  registers at the slow corner, and those of u_map2 and u_win2 up to 22 ps later, against the specification's rule
  (section 10.1); sign-off passes with it (design review, case A8). `make check-sram-read` now judges that order at
  every corner and fails on release 1.2's build naming those four macros. Release 1.3's tree feeds every SRAM
  clock by timing ahead of its read registers, and the check passes on its working build's closed top.
- Some set-up code of the metal-only change's layout ECO repeats the late change's (flow/eco_ovr_irq.tcl against
  flow/eco_late_change.tcl), because the late change's flow is kept as it is.
- The late change's SPI read crossing keeps +0.001 ns at sign-off on release 1.3's working build, after four
  routes (-2.865 ns at the first, where the patch's rerouted nets of the existing read decode carried up to six
  times their closed capacitance); its sizes are now judged on the extracted wires (runs/power_recovery.rst,
  section 10.2).
- Nine mutants survive the bench (five at the top, four in the partition), within sign-off's bars. Each was built by
  hand and read in the RTL, and none can change a value at the chip's pins (runs/mutants.rst); this rests on that
  reading and on simulation, not on a proof.
- The late change's new cells sit by their connections in the centre region, not in the low-density strips that the
  floorplan left for them; design review case R5 assumed a longer skip link than the 0.6 mm built.
- The top's timing model carries nominal late delays only, since write_timing_model leaves the SDC's derates out;
  its reader's derates give the host bus 8 to 85 ps less slack than the database (the integration notes, section 10).
- The design review lists checks that are weak or missing for cases R3, R6, R8, A5, C2 and C3
  (doc/design_review.rst).
- The late change's patch edits model/selfcheck.py, so a change to the model's self-checks must keep the patch
  applying without fuzz; `make eco-src` stops when it does not, as it did once for an earlier version of b8c156a.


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
| `make signoff` | every level to GDS, the late change's layout ECO and the metal-only change on it, the complete sign-off of the partition, then of the closed top and both changes side by side, then every own check on the three top databases, printing each check's verdict lines and its bad case's; `SIGNOFF_FLAGS=--record` records the figures, and each run leaves a stamp of its commit beside its log |
| `make release` | after a recorded `make signoff` on a clean checkout: stops at once unless each level's recorded run passed on a commit that differs from the checkout only in runs/signoff.csv, with its report and the files it read unchanged; then `signoff run --release` on each configuration from the existing build into build/release, rebuilding nothing; a level already released on the same recorded run is not run again |
| `make views`, `make pad-list` | hand-off views of both levels and of both changes' databases under build/views, and the pad list with bond map |
| `make eco-src`, `make eco-layout`, `make eco-gds`, `make eco-equiv` | the late change: patched copy, layout ECO, its GDS and its equivalence proof |
| `make ovr-src`, `make ovr-synth`, `make ovr-layout`, `make ovr-gds`, `make ovr-equiv`, `make ovr-pictures`, `make views-ovr` | the metal-only change: twice-patched copy and its synthesis, layout ECO from spare cells, GDS, equivalence proof, pictures and views |
| `signoff run signoff/LEVEL.toml` | the complete sign-off of a level, the partition first |
| `make check-floorplan`, `make check-scan`, `make check-xprop` | the project's own checks of the RTL and placement |
| `make check-flat-timing`, `make check-boundary-timing`, `make check-em`, `make check-tm2`, `make check-clock-slew` | own checks on the sign-off runs' outputs; each has a `-bad` target |
| `make check-eco-scan`, `make check-eco-flat-timing`, `make check-eco-boundary-timing`, `make check-eco-em`, `make check-eco-tm2` | the same checks on the ECO database and its sign-off run |
| `make check-ovr-scan`, `make check-ovr-flat-timing`, `make check-ovr-boundary-timing`, `make check-ovr-em`, `make check-ovr-tm2`, `make check-ovr-base-layers`, `make check-ovr-read-skew` | the same checks on the metal-only change's database, the comparison of its GDS below Metal1 and on TopMetal1, TopMetal2 and their vias with the late change's, and the clock skews of its read crossing; `check-ovr-base-layers-bad` and `check-ovr-read-skew-bad` too |
| `make check-ovr-read-hold-gates` | bench run ovr_irq on the metal-only change's layout netlist in a zero-delay gate-level simulation, with a monitor that requires read_addr to be steady for the two core edges before each read_hold load; `check-ovr-read-hold-gates-bad` runs it on a synthesis of the fault early_read_hold |
| `make check-sram-read`, `make check-eco-sram-read`, `make check-ovr-sram-read` | the read register of every SRAM DOUT pin on each top database, its distance from the pin, and each macro's read slack at the slow corner from sign-off's parasitics; `check-sram-read-bad` too |
| `make check-views-model` | the top's timing models read back in a wrapper netlist against their database; `-bad` target too |
| `make signoff-verdicts-bad`, `make release-ready-bad` | the verdict reader and the release guard refusing bad inputs |
| `make power-breakdown`, `make power-breakdown-bad` | sign-off's power of each level summed by unit and cell kind (POWER_SIGNOFF_DIR for one folder), and the script refusing its bad inputs |
| `make power-estimate POWER_STAGE=7_cts` | the top's cells at a stage before routing, with the workload's activity simulated by sign-off on that stage's netlist |
| `make ovr-lookup` | the metal-only change's lookups by function on the late change's database, printed, with nothing written |
| `python3 -m model.gen_cases` | writes the testbench vectors from the model |

Stages redo themselves when the content of their inputs changes. Build products go to build/, which may be a
link to a cache folder.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| eco/ | the late change and the metal-only change, as patches on copies of rtl/, model/ and tb/ |
| tb/ | top-level testbench |
| model/ | reference model and vector generator |
| tests/ | own checks, vectors (tests/cases/) |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts and make rules |
| signoff/ | sign-off configurations, locked limits, pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run records, pictures and report excerpts |
