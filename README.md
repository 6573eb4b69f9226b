# frontage-ecr

frontage-ecr is the coded echo receiver of an industrial ultrasonic ranging chip in IHP SG13G2 at 117.5 MHz.
Each ping it sends a 127-chip m-sequence as BPSK at a quarter of the sample rate to an external pulser, captures
up to 6,144 samples from a 12-bit ADC at 1 MS/s, subtracts a background template learned over earlier pings,
replays the window at eight time-scale hypotheses (±1.4%), correlates it in 19 lanes of I and Q accumulators,
and reports up to 16 detections from an 8 x 1,024 range-Doppler map through a cell-averaging CFAR. The chip has
53 pads, ten 512 x 64 SRAMs and one hardened partition, the correlator ecr_corr.

<img src="runs/frontage_ecr_routed.png" alt="routed top level" width="360">

The design is not signed off. Both levels are routed to GDS and have had their complete sign-off runs. The partition
ecr_corr reads SIGNOFF PASS. The top's complete run reads SIGNOFF FAIL on three checks: electrical (27 pins over
Liberty's slew or capacitance limits), drc (33 local metal density windows over the core) and structure (two scan lockup latches that the configuration did not list yet; with the listing
now in it, a run of that check alone passes). Every timing check passes in both modes and at every corner.

RTL freeze: the RTL is frozen at commit 1362fa7 (1362fa7c52d818bea270338d74d1efedbd91d198), the last change to rtl/.
Later RTL changes need a reason from a report, a review or a failing test. At 53% utilisation of the placed areas
(10 SRAMs 1,501,024 um2, partition outline 320,441 um2, top cells as placed), the core side needs 2,064.36 um, which
is 2,086.56 um on the grid of whole rows and sites (30.24 um); the die is 2,850.12 um square (core plus 2 x (140 +
180 + 60) um, rounded to rows). The floorplan uses exactly this outline, and `make check-floorplan` requires it.

## Targets and results

The figures below come from the RTL of commit 1362fa7, the bench of commit fb14805 and the flow of commit 8d92804,
except the placed slacks, which are from the placement record at commit 5bcd0e1. Each names the run that made it.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Cycles per pass (ECR_LANES lags, one hypothesis) | 1,250 | 1,105 | complete sign-off of frontage_ecr, bench workload |
| Window end to last detection byte | 320,000 at 32 lanes, 538,947 at 19 | 488,005 | same run |
| Echo monitor latency, core edges | 9 | 6 | same run |
| Cells, both levels at first synthesis | about 31,000 (estimate) | 31,076 | runs/first_synthesis.rst |
| Core utilisation (placed top) | 53% | 51.9%, outline as 53% gives | `make check-floorplan` |
| Setup with OCV, every mode and corner, partition | 0 ns | +1.090 ns | complete sign-off of ecr_corr, runs/route_ecr_corr.rst |
| Hold, every mode and corner, partition | 0 ns | +0.060 ns | same run |
| Setup with OCV, every mode and corner, top | 0 ns | +0.213 ns (func, slow) | complete sign-off of frontage_ecr, runs/route_frontage_ecr.rst |
| Hold, every mode and corner, top | 0 ns | +0.009 ns (fast) | same run |
| Clock-pin slew at typical, port registers within the window | 150 ps | clocks check passes | same run |
| DRC and LVS, partition | no marker | 0 markers, LVS clean | complete sign-off of ecr_corr |
| DRC and LVS, top | no marker | LVS clean; 33 density markers (signoff/pending) | complete sign-off of frontage_ecr |
| Static IR drop per rail | 3% (2.0% top, 1.0% partition) | both within their limit | both complete runs |
| Power, typical corner, workload | - | 78.9 mW top, 12.2 mW partition | both complete runs |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | pass at both levels | CI run and complete runs |
| Line and branch coverage | 90% | coverage check passes at both levels | complete runs and CI |

## Closed and open

Closed:
- Specification, interface, integration notes and design review (doc/).
- Bit-exact reference model with its self-checks (model/), which writes the testbench vectors (tests/cases/).
- RTL of every unit at full size (rtl/), ECR_LANES set to 19 from the first synthesis count; frozen at 1362fa7.
- Self-checking testbench with seven runs, passing at both levels and from random start states (tb/).
- Constraints by mode and level (constraints/), synthesis, floorplan, power grid, scan and placement (flow/).
- The partition's clock tree, routing, antenna repair, fill, GDS and views, and its complete sign-off (PASS).
- The top's clock trees, routing, hold ECO, antenna diodes at the partition's pins, seal ring, metal, Activ and
  GatPoly fill, GDS, and its complete sign-off in both modes (runs/route_frontage_ecr.rst).

The project's own checks, each seen to fail on a bad input kept in tests/cases/ or made by the check's bad target:
- floorplan and scan rules, utilisation and outline of the placed levels (`make check-floorplan`, in CI): pass;
- four-state reset check in Icarus (`make check-xprop`, in CI): pass;
- scan shift simulation through every chain (`make check-scan`): four chains of 1,373 to 1,375 flops, two of them
  through the partition;
- TopMetal2 spacing of the top's GDS, straps, rings and fill included (`make check-tm2`): pass;
- clock-path slew (`make check-clock-slew`): no SDC sets a clock-path limit, so the check reports that it has nothing
  to judge; sign-off's clocks check holds the 150 ps limit at the typical corner;
- flat timing of both final netlists with sign-off's parasitics (`make check-flat-timing`): FAIL, setup -0.167 ns at
  the slow corner in mode func (the reset's recovery into the partition's result registers, which the partition's
  early clock leaves short; the top's own timing passes through the partition's views) and hold -0.002 ns at the fast
  corner in both modes;
- DC current density of the grid from sign-off's current files (`make check-em`): FAIL to run, since four
  Metal5-TopMetal1 resistors of the SRAMs' grid are not matched to a via of the database; every layer that it
  matched is under 21% of its limit.

Open, with each sign-off miss in signoff/pending:
- The locked goal bench_max_detect_cycles is the 32-lane figure. At 19 lanes the specification scales the bound to
  538,947 cycles, which the design meets; the goal stays open until the limit follows the lane count.
- Electrical: 27 pins over Liberty limits on the top (24 flop outputs at up to 373 fF against 300 fF, 3 D pins at
  2.554 ns against 2.507 ns, slow corner). Slew and capacitance repair on the extracted wires belongs in the ECO.
- DRC of the top: 33 local metal density windows over the core (M1Fil.h to M5Fil.h, 16 to 22% against 25%). Every
  global density rule passes. Sign-off also notes 675 Pad.fR markers where the kit's bond pad meets its I/O cell,
  which it does not count.
- The structure check of the complete run failed only on the two scan lockup latches, which are now listed in the
  configuration; the complete run has not been repeated since.
- Flat timing and the grid's current density, as above.
- The top's hand-off views (LEF, Liberty, SPEF, pad list and bond map) are not written yet.

## Building

The project needs the installed tools on the PATH: the sign-off command `signoff`, Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the IHP SG13G2 PDK under $PDK_ROOT.
`signoff` is the project's sign-off; only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, bench and mutants at both levels, the partition through global placement, early sign-off of both levels, the floorplan check and the reset check |
| `make synth` | synthesis of both levels |
| `make` | every result: synthesis, placement, routing and GDS of both levels |
| `make pnr` | floorplan, scan, power grid and placement of both levels, with the partition's views |
| `make route-ecr_corr`, `make route-frontage_ecr` | clock trees, routing, ECO and GDS of each level |
| `signoff run signoff/LEVEL.toml` | the complete sign-off of a level, the partition first |
| `make check-floorplan`, `make check-scan`, `make check-xprop` | the project's own checks of the RTL and placement |
| `make check-flat-timing`, `make check-em`, `make check-tm2`, `make check-clock-slew` | own checks on the sign-off runs' outputs; each has a `-bad` target |
| `python3 -m model.gen_cases` | writes the testbench vectors from the model |

Stages redo themselves when the content of their inputs changes. Build products go to build/, which may be a
link to a cache folder.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench |
| model/ | reference model and vector generator |
| tests/ | own checks, vectors (tests/cases/) |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts and make rules |
| signoff/ | sign-off configurations, locked limits, pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run records, pictures and report excerpts |
