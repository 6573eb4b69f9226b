# frontage-ecr

frontage-ecr is the coded echo receiver of an industrial ultrasonic ranging chip in IHP SG13G2 at 117.5 MHz.
Each ping it sends a 127-chip m-sequence as BPSK at a quarter of the sample rate to an external pulser, captures
up to 6,144 samples from a 12-bit ADC at 1 MS/s, subtracts a background template learned over earlier pings,
replays the window at eight time-scale hypotheses (±1.4%), correlates it in 19 lanes of I and Q accumulators,
and reports up to 16 detections from an 8 x 1,024 range-Doppler map through a cell-averaging CFAR. The chip has
53 pads, ten 512 x 64 SRAMs and one hardened partition, the correlator ecr_corr.

<img src="runs/frontage_ecr_routed.png" alt="routed top level" width="360">

Both levels and the late change's ECO database read SIGNOFF PASS in one uninterrupted
`make -j3 signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit d565d19 with an empty build folder
(00:33 to 03:49): it rebuilt every layout bit-identical to the earlier fresh clone's, judged ecr_corr (28 checks),
frontage_ecr (30 checks) and frontage_ecr-eco (32 checks), and every one of the project's own checks passed on
both top databases. `signoff run --release` then passed on all three configurations in the same clone (29, 31 and
33 checks). runs/closure_frontage_ecr.rst gives the times of each step.

Release 1.0 is declared at commit d565d19: the layouts, sign-off runs and release runs above are of that commit.
The later commits add two reset checks to the testbench (runs/mutants.rst) and the records of these runs; none of
them changes an input of a layout stage, and sign-off's bench, mutants and gate-level checks pass with the new
bench (runs/mutants.rst).

RTL freeze: the RTL is frozen at commit 1362fa7 (1362fa7c52d818bea270338d74d1efedbd91d198), the last change to rtl/.
Later RTL changes need a reason from a report, a review or a failing test. At 53% utilisation of the placed areas
(10 SRAMs 1,501,024 um2, partition outline 320,441 um2, top cells as placed), the core side needs 2,064.36 um, which
is 2,086.56 um on the grid of whole rows and sites (30.24 um); the die is 2,850.12 um square (core plus 2 x (140 +
180 + 60) um, rounded to rows). The floorplan uses exactly this outline, and `make check-floorplan` requires it.

## Targets and results

The figures below come from the RTL of commit 1362fa7, the bench of commit 1bc02f7 and the layout flow of commit
d565d19, from the recorded `make signoff` in the fresh clone of d565d19 (runs/signoff_ecr_corr.rst,
runs/signoff_frontage_ecr.rst, runs/signoff_frontage_ecr-eco.rst; the same figures as the earlier fresh clone's
runs), except the first synthesis count and the placed utilisation, which name their own runs.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Cycles per pass (ECR_LANES lags, one hypothesis) | 1,250 | 1,105 | complete sign-off of frontage_ecr, bench workload |
| Window end to last detection byte | 538,947 at 19 lanes (320,000 at 32) | 488,005 | same run |
| Echo monitor latency, core edges | 9 | 6 | same run |
| Cells, both levels at first synthesis | about 31,000 (estimate) | 31,076 | runs/first_synthesis.rst |
| Partition cells | 18,400 | 9,182 synthesised, 10,818 placed | complete sign-off of ecr_corr |
| Die area, frozen outline | 2,850.12 um square; partition 403.68 x 793.80 um | both equal | both complete runs |
| Core utilisation (placed top) | 53% | 51.9%, outline as 53% gives | `make check-floorplan` |
| Setup with OCV, every mode and corner, partition | 0 ns | +1.090 ns | complete sign-off of ecr_corr |
| Hold, every mode and corner, partition | 0 ns | +0.060 ns | same run |
| Setup with OCV, every mode and corner, top | 0 ns | +0.100 ns (func, slow) | complete sign-off of frontage_ecr |
| Hold, every mode and corner, top | 0 ns | +0.016 ns (shift, fast) | same run |
| Flat setup and hold across the hierarchy | 0 ns | +0.100 ns, +0.016 ns | `make check-flat-timing` on both runs |
| Slew, capacitance and fanout, top | Liberty and SDC limits | 0 pins over | complete sign-off of frontage_ecr |
| Clock-pin slew at typical, port registers within the window | 150 ps | clocks check passes (112 ps) | same run |
| DRC and LVS, partition | no marker | 0 markers, LVS clean | complete sign-off of ecr_corr |
| DRC and LVS, top | no marker | 0 markers with density rules, LVS clean | complete sign-off of frontage_ecr |
| Static IR drop per rail | 3% (2.0% top, 1.0% partition) | top 1.08%, partition within 1.0% | both complete runs |
| Grid DC current density | the technology LEF's limits | worst 56.3% (top Metal1), 12.1% (partition) | `make check-em` |
| Power, typical corner, workload | - | 79.07 mW top, 12.2 mW partition | both complete runs |
| Mutants caught, all modules and control logic | locked limits | 86.7%, 95.0% on the top | complete sign-off of frontage_ecr |
| Line and branch coverage | 90% | 99.4%, 98.7% on the top | same run |
| Late change: cells added | 1,000 | 882 added (840 of the patch, 42 from repair and antenna diodes), 285 removed, 2 resized in place | sign-off of frontage_ecr-eco |
| Late change: setup and hold, every mode and corner | 0 ns | setup +0.081 ns (func, slow), hold +0.052 ns (fast) | same run |
| Late change: outline, pins, pin order, ports, placement of every kept cell | unchanged | frozen check passes, the 285 removed cells listed | same run |

## Closed and open

Closed:
- Specification, interface, integration notes and design review (doc/).
- Bit-exact reference model with its self-checks (model/), which writes the testbench vectors (tests/cases/).
- RTL of every unit at full size (rtl/), ECR_LANES set to 19 from the first synthesis count; frozen at 1362fa7.
- Self-checking testbench with seven runs, passing at both levels and from random start states (tb/).
- Constraints by mode and level (constraints/), synthesis, floorplan, power grid, scan and placement (flow/).
- The partition's clock tree, routing, antenna repair, fill, GDS and views; complete sign-off PASS.
- The top's clock trees (with the partition's clock on a branch of its own), routing with slew and capacitance
  repair margined for the extracted wires, ECO on the extracted database, antenna diodes at the partition's pins,
  seal ring, the kit's and the project's metal fill, Activ and GatPoly fill, GDS; complete sign-off PASS in both
  modes (runs/closure_frontage_ecr.rst).
- One uninterrupted `make signoff` from a fresh clone with an empty build folder (commit d565d19): every layout
  rebuilt bit-identical, SIGNOFF PASS for ecr_corr, frontage_ecr and frontage_ecr-eco, and every own check passing
  on both top databases; `signoff run --release` passing on all three (runs/signoff_*.rst, runs/release_*.rst).
- The stricter antenna deck on the top's GDS: 46 markers on four gates at ratios of 193 to 210, all at most 220.
- Hand-off views of both levels and of the ECO database (`make views`, built in the clone of the recorded run;
  every SPEF view carries its corner's capacitance unit) and the pad list with bond map (doc/pad_list.csv, written
  by `make pad-list`, checked against the floorplan script in CI; the ECO database's list is the same).
- The late change as a patch (eco/) with four testbench runs, seven planted faults that the bench catches, its
  layout ECO on the closed database (runs/eco_late_change.rst) and its sign-off configuration
  (signoff/frontage_ecr-eco.toml). In the recorded run it reads SIGNOFF PASS (32 checks), and the project's own
  checks pass on it: scan shift (chain 2 now 1,409 flops), flat timing, current density, TopMetal2 spacing and the
  equivalence of the ECO netlist with the patched synthesis (`make eco-equiv`).

The project's own checks, each seen to fail on a bad input kept in tests/cases/ or made by the check's bad target,
all pass in the recorded `make signoff`:
- floorplan and scan rules, utilisation and outline of the placed levels (`make check-floorplan`, in CI);
- four-state reset check in Icarus (`make check-xprop`, in CI);
- scan shift simulation through every chain (`make check-scan`): four chains of 1,373 to 1,375 flops;
- TopMetal2 spacing of the top's GDS, straps, rings and fill included (`make check-tm2`);
- clock-path slew (`make check-clock-slew`): no SDC sets a clock-path limit, so the check reports that it has nothing
  to judge; sign-off's clocks check holds the 150 ps limit at the typical corner;
- flat timing of both final netlists with sign-off's parasitics and Liberty views (`make check-flat-timing`): setup
  +0.100 ns, hold +0.016 ns, equal to the top's sign-off within 1 ps;
- DC current density of the grid from sign-off's current files (`make check-em`): worst 56.3% of the limit.

Open:
- The late change's ECO met setup by +0.081 ns at sign-off after its second repair round stopped with RSZ-0074
  and left the flow's figure at -0.058 ns (kit Liberty); a third round would have to rebuild the global routes of
  the nets that the first round rerouted.
- The closed top's routing and ECO stages read one extraction for both corners, while sign-off gives the slow
  corner 1.12 and the fast one 0.88 times its capacitance; their margins were found by sign-off runs. The late
  change's ECO and the views now use the corner units (flow/spef_corner.tcl); the closed stages would rerun from
  the clock tree.
- The partition's timing views give the reset pin a scalar setup constraint computed with a stronger drive than the
  top gives it, and were written on the one extraction at every corner (about 12% light in wire capacitance at the
  slow corner); flat timing, which reads sign-off's parasitics of both levels, passes.
- Nine mutants survive the bench (five at the top, four in the partition), within sign-off's bars. Each was built by
  hand and read in the RTL, and none can change a value at the chip's pins (runs/mutants.rst); this rests on that
  reading and on simulation, not on a proof. The two reset checks added for them catch three other mutants.
- The late change's new cells sit by their connections in the centre region, not in the low-density strips that the
  floorplan left for them; design review case R5 assumed a longer skip link than the 0.6 mm built.
- The top's timing model gives the forwarded clock output host_clk a falling-edge arc of -8.40 to -7.25 ns at the
  fast corner beside its rising-edge arc, and the order of the two arcs differed between two runs of `make views`
  on the same database (the integration notes, section 10); this was not traced further.

## Building

The project needs the installed tools on the PATH: the sign-off command `signoff`, Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the IHP SG13G2 PDK under $PDK_ROOT.
`signoff` is the project's sign-off; only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, bench and mutants at both levels, the partition through global placement, early sign-off of both levels, the floorplan, pad list and reset checks |
| `make synth` | synthesis of both levels |
| `make` | every result: synthesis, placement, routing and GDS of both levels |
| `make pnr` | floorplan, scan, power grid and placement of both levels, with the partition's views |
| `make route-ecr_corr`, `make route-frontage_ecr` | clock trees, routing, ECO and GDS of each level |
| `make signoff` | every level to GDS and the late change's layout ECO, the complete sign-off of the partition, the closed top and the ECO database side by side, and every own check on both top databases; `SIGNOFF_FLAGS=--record` records the figures |
| `make release` | after a recorded `make signoff`: `signoff run --release` on each configuration, side by side, into build/release |
| `make views`, `make pad-list` | hand-off views of both levels and of the ECO database under build/views, and the pad list with bond map |
| `make eco-src`, `make eco-layout`, `make eco-gds`, `make eco-equiv` | the late change: patched copy, layout ECO, its GDS and its equivalence proof |
| `signoff run signoff/LEVEL.toml` | the complete sign-off of a level, the partition first |
| `make check-floorplan`, `make check-scan`, `make check-xprop` | the project's own checks of the RTL and placement |
| `make check-flat-timing`, `make check-em`, `make check-tm2`, `make check-clock-slew` | own checks on the sign-off runs' outputs; each has a `-bad` target |
| `make check-eco-scan`, `make check-eco-flat-timing`, `make check-eco-em`, `make check-eco-tm2` | the same checks on the ECO database and its sign-off run |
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
