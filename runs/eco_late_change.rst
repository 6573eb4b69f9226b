The late change's layout ECO
============================

The late change (the specification, section 12) is patched into the
closed top database, build/frontage_ecr/12_eco.odb, by ``make eco-layout``
and streamed by ``make eco-gds``. This record gives the three attempts at
its timing; the third is the one that ``make signoff`` ran from the fresh
clone described in runs/closure_frontage_ecr.rst, on a closed database
bit-identical to the working build's.

Patch
-----

The functional patch comes from ``flow/eco_netlist.py``. It synthesises the
patched RTL with the project's own synthesis and compares it with the
frozen synthesis sink by sink. Random simulation of each sink's cone over
its register and port leaves found the candidates, and ABC proved the
14,393 other sinks unchanged; random simulation alone missed one
difference that the proof caught. The changed sinks are 16 pins:
``read_hold[15,9:0]/D``, ``det_index[3:0]/D`` and ``update_en_q/D``. The
patch adds 840 cells (36 of them scan flops) and removes 285, the SPI read
multiplexer and the host's entry index logic, which the patched synthesis
builds anew; sign-off's frozen check lists those 285 under its except key.

``flow/eco_late_change.tcl`` adds the new cells beside their connections
with every existing cell locked. Each existing gate output that the patch
reads is isolated behind a sg13g2_buf_2; without them the added loads
slowed the SPI read decode, and a first trial missed setup by 1.27 ns. The
36 new scan flops are chained at the end of chain 2, which grows from 1,373
to 1,409 flops.

Attempts
--------

The setup bound in question is the SPI read crossing, read_addr (spi_clk)
to read_hold (core_clk) under its 8.51 ns max_delay, whose frozen decode
already leaves only +0.100 ns at sign-off in the closed database.

1. Repair of the new paths before routing to a 0.4 ns margin, on a copy of
   the closed database (four threads): sign-off's slack check read
   -0.258 ns on six endpoints, a new sg13g2_nor4_1 driving 32 fF in
   0.89 ns.
2. The same with a 0.8 ns margin, on the signed-off closed database:
   -0.331 ns (``read_addr[2]`` to ``read_hold[8]``). The flow's own
   extraction had read +0.097 ns on that layout.
3. Cause found and fixed: the flow read its one extraction for both
   corners, while sign-off gives its slow corner 1.12 times and its fast
   corner 0.88 times that capacitance (the C_UNIT of its SPEF files; the
   rules and the extraction are otherwise the same). On attempt 2's layout
   the path read +0.097 ns with the flow's file and -0.452 ns with
   sign-off's slow file and the same Liberty; with sign-off's Liberty
   (the platform's) -0.331 ns, as sign-off. flow/spef_corner.tcl now
   writes each corner's copy, and the ECO reads them at every step. Repair
   before routing had also judged the new nets by placement estimates and
   found nothing to do, so the ECO now extracts the first route (in a
   session of its own, since extraction drops the router's patches from
   the database in memory) and repairs on those wires. Two variants were
   tried and dropped on the way: connecting new loads straight to a
   database net whose other loads were all removed (58 of 174 isolation
   buffers) made the first route read -1.032 ns, since weak frozen gates
   then drove the long new wires; and holding the existing cells during
   repair stopped repair_design with RSZ-3006 at a held load pin. Repair
   on the extracted wires chose to size up existing cells, most of which
   did not fit in place and were undone, so three rounds stayed at
   -0.349 ns; each round now first gives the new cells on paths short of
   the 0.05 ns margin the next larger drive, and the existing cells that
   repair sizes up keep their size where it fits among the other existing
   cells.

Third attempt, from the fresh clone
-----------------------------------

Run by ``make eco-layout`` and ``make eco-gds`` in the fresh clone at
commit 005bf81 (eight threads, 29 minutes for the layout and 21 for the GDS). The flow's
figures below read the kit's Liberty with the corner parasitics; the kit's
slow Liberty times the crossing about 0.12 to 0.15 ns slower than the
platform's, which sign-off reads.

=====================================  ================  =================
Figure                                 Closed database   After ECO
=====================================  ================  =================
Cells added (fill excluded), removed   -                 882, 285
Existing cells resized in place        -                 2
Existing cells moved                   -                 0
Nets rerouted                          -                 1,487
Setup, flow, first route extracted     -0.048 ns         -0.359 ns
Setup, flow, after round 1             -0.048 ns         +0.011 ns
Setup, flow, after round 2 (final)     -0.048 ns         -0.058 ns
Hold, flow, final                      +0.044 ns         +0.024 ns
Setup, sign-off                        +0.100 ns         +0.081 ns
Hold, sign-off                         +0.016 ns         +0.052 ns
=====================================  ================  =================

The second round's repair stopped with RSZ-0074 (a global route that
reached 7 of the 8 pins of a net rerouted in round 1); the two cells sized
up before it were legalised and routed, and the rounds ended there, a
little worse than after round 1 (-0.058 against +0.011 ns in the flow).
The complete sign-off of the ECO database (signoff/frontage_ecr-eco.toml)
is in runs/signoff_frontage_ecr-eco.rst and its worst paths in
runs/paths_frontage_ecr-eco.rst: SIGNOFF PASS, and the release bars pass
too (runs/release_frontage_ecr-eco.rst). Setup is limited by the same SPI
read crossing as in the closed database (``read_addr[2]`` to
``read_hold[3]`` at +0.081 ns), hold by a new path of the skip link, the
east repeater ``skip_east_stage`` into the capture's ``skip_step``, at the
fast corner (+0.052 ns). The own
checks on the ECO database pass: scan shift (chain 2 of 1,409 flops),
TopMetal2 spacing and the ECO netlist's equivalence with the patched
synthesis on the database, and flat timing (+0.081 ns setup, +0.052 ns
hold) and current density (worst 59.4%, top Metal1) on the outputs of the
release run, which judged the same database.

The first complete sign-off of this attempt failed its grid check: the
second round's stopped repair had left every held net held, VDD and VSS
too, so global_connect skipped them and the 148,914 fill cells placed after
it had no supply (297,828 pins). Held nets are now released whatever
happens and the stage fails on an open supply pin (commit de11686); the
run above is on the database that this made.

Open and noticed:

- The new cells follow their connections into the centre region rather
  than the low-density strips that the floorplan left: the detection list
  stands about 1,510 um from the west core edge and the capture's update
  register at about 870 um, so the skip link is about 0.6 mm long, not the
  1.4 to 1.8 mm that design review case R5 assumed.
- The closed database's own ECO stage and its routing stages still read
  one extraction for both corners; their margins were found by sign-off
  runs instead. Changing them reruns the top from its clock tree.
- The antenna-round loop of flow/eco_late_change.tcl repeats the one of
  flow/eco_frontage_ecr.tcl; sharing it through top_lib.tcl would rerun
  every top stage from the clock tree.
