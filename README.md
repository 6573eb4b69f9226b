# frontage-ecr

frontage-ecr is the coded echo receiver of an industrial ultrasonic ranging chip in IHP SG13G2 at 117.5 MHz.
Each ping it sends a 127-chip m-sequence as BPSK at a quarter of the sample rate to an external pulser, captures
up to 6,144 samples from a 12-bit ADC at 1 MS/s, subtracts a background template learned over earlier pings,
replays the window at eight time-scale hypotheses (±1.4%), correlates it in 19 lanes of I and Q accumulators,
and reports up to 16 detections from an 8 x 1,024 range-Doppler map through a cell-averaging CFAR. The chip has
53 pads, ten 512 x 64 SRAMs and one hardened partition, the correlator ecr_corr.

<img src="runs/frontage_ecr_placed.png" alt="placed top level" width="360">

The design is not signed off. Both levels are synthesised, placed and simulated. The partition ecr_corr is also
routed to GDS and has had its complete sign-off run, which ends SIGNOFF OPEN with one pending item (gate-level
simulation from one random start state). The top's clock tree, routing, GDS and sign-off are the next stage.

## Targets and results

The figures below come from the RTL of commit 1362fa7, the last RTL change, and the flow of commit e9c2a9e,
except the partition's placed slack, which is from the placement record at commit 5bcd0e1. Each names the run
that made it.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Cycles per pass (ECR_LANES lags, one hypothesis) | 1,250 | 1,105 | bench workload, `signoff run signoff/frontage_ecr.toml --only design,bench` |
| Window end to last detection byte | 320,000 at 32 lanes, 538,947 at 19 | 488,005 | same run |
| Echo monitor latency, core edges | 9 | 6 | same run |
| Cells, both levels at first synthesis | about 31,000 (estimate) | 31,076 | runs/first_synthesis.rst |
| Placed setup slack at the slow corner, partition | -0.43 ns (5% of the period) | 0.000 ns (worst +1.257 ns) | runs/place.rst |
| Placed setup slack at the slow corner, top | -0.43 ns | 0.000 ns (worst +0.37 ns) | runs/place.rst, rerun on commit 1362fa7 |
| Core utilisation | 53% | 51.8% (within the check's 2 points) | runs/place.rst |
| Setup with OCV, every mode and corner, partition | 0 ns | +1.090 ns | complete sign-off of ecr_corr, runs/route_ecr_corr.rst |
| Hold, every mode and corner, partition | 0 ns | +0.060 ns | same run |
| DRC and LVS, partition | no marker | 0 markers, LVS clean | same run |
| Setup and hold, top | 0 ns | not run (needs the top's routed layout) | |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 (top); partition passes | CI run, `--only mutants` |
| Line and branch coverage | 90% | 99.4% and 98.7% | CI run, `--only coverage` |
| Static IR drop per rail | 3% (2.0% top, 1.0% partition) | partition within its 1.0%; top not run | same run |

## Closed and open

Closed:
- Specification, interface, integration notes and design review (doc/).
- Bit-exact reference model with its self-checks (model/), which writes the testbench vectors (tests/cases/).
- RTL of every unit at full size (rtl/), ECR_LANES set to 19 from the first synthesis count.
- Self-checking testbench with seven runs, passing at both levels (tb/).
- Constraints by mode and level (constraints/), synthesis, floorplan, power grid, scan and placement (flow/).
- The partition's clock tree, routing, antenna repair, fill, GDS and views for the top (flow/route*).

The project's own checks, each seen to fail on a bad input kept in tests/cases/: the floorplan and scan rules of
the placed levels (`make check-floorplan`, in CI), the four-state reset check in Icarus (`make check-xprop`, in
CI), the scan shift simulation through every chain (`make check-scan`: four chains of 1,375 flops, two of them
through the partition), and, written but waiting for the routed layout, flat timing across the hierarchy,
clock-path slew, DC current density of the grid and TopMetal2 spacing (flow/signoff_checks.mk).

Open, with each miss in signoff/pending:
- The locked goal bench_max_detect_cycles is the 32-lane figure. At 19 lanes the specification scales the bound to
  538,947 cycles, which the design meets; the goal stays open until the limit follows the lane count.
- Gate-level simulation of the partition fails from the third random start state: STATUS reads 0x0006 after
  reset (DONE set). The RTL bench fails alike from that start, so the cause lies in the RTL or the bench; it has
  not been found yet.
- The top's clock tree, routing, antenna diodes at the partition's pins, fill, seal ring, GDS, and the top's
  sign-off. The placed top still has slew misses on the SRAMs' tied BIST inputs, which share one tie cell.
- RTL freeze has not been declared.

## Building

The project needs the installed tools on the PATH: the sign-off command `signoff`, Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the IHP SG13G2 PDK under $PDK_ROOT.
`signoff` is the project's sign-off; only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, bench and mutants at both levels, the partition through global placement, early sign-off of both levels, the floorplan check and the reset check |
| `make synth` | synthesis of both levels |
| `make pnr` | floorplan, scan, power grid and placement of both levels, with the partition's views |
| `make check-floorplan`, `make check-scan`, `make check-xprop` | the project's own checks |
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
