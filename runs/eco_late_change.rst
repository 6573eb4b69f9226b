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
is in runs/release-1.0/signoff_frontage_ecr-eco.rst and its worst paths in
runs/release-1.0/paths_frontage_ecr-eco.rst: SIGNOFF PASS, and the release bars pass
too (runs/release-1.0/release_frontage_ecr-eco.rst). Setup is limited by the same SPI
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

Rounds on extracted wires after RSZ-0074
----------------------------------------

The stage was run again on release 1.0's inputs in a build folder of its
own: the closed database, its extraction and the patch of the fresh
clone's build, the flow scripts of commit e1fa981 and eight threads. A
copy of the script with debug output and route dumps repeated the fresh
clone's run up to the stop, figure for figure (first route -0.359 ns,
round 1 +0.011 ns), and stopped on the same line::

   eco: route2 extracted, worst setup 0.011 ns, worst hold 0.024 ns
   eco: 2 new cells on paths short of 0.05 ns given a larger drive
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'eco_tap_80/X' and net 'eco_net_423' at grid (1717200, 1522800):
   found route to 7 pins, expected 8

Cause
~~~~~

The resizer builds the tree of a net that it repairs as a Steiner tree
over the placement while its parasitics come from placement, and from the
net's global route once they come from global or detailed routing. The
installed repair_timing makes that switch itself on a design whose nets
are all routed, and leaves it in place::

   if { [design_is_routed] } {
     est::set_parasitics_src "detailed_routing"
   }

Round 1 was the first repair with every net routed. A repair_design probe
with one free net built a Steiner tree just before round 1's repair and a
tree from the global route just after it. Round 2's repair_design then
built trees from the global routes of 81 drivers and stopped at the 82nd,
eco_tap_80/X.

The global route of eco_net_423 was made before the first detailed route
and never again: grt::write_segments gave the same 30 segments at every
step from the first global route to round 2, although round 1 had sized
up the net's driver. The global router does not route a net that has a
wire, but it had moved the net's pins to the detailed router's access
points. The access point of eco_25573/A1 lies at x = 1713.12 um, in the
gcell west of the one that holds its pin shape's centre (1713.80 um), and
the route still ends in the old gcell::

   [DEBUG RSZ-repair_net] pin eco_25573/A1 grid (1710000 1486800) layer 1
   [DEBUG RSZ-repair_net] route 1717200 1486800 2 -> 1717200 1486800 1

so the tree reached 7 of the net's 8 loads. In a session of its own on
the database before round 2, the global router routed nothing while the
net had its wire; with the wire removed it routed the net to
(1710000, 1486800) and the tree was built.

Fix
~~~

Each round on extracted wires now detaches the wires of the change's nets
(the nets that the patch and the rounds touched, 1,487 by the end of the
run) before it sizes and repairs, and attaches them again after
legalisation to every net that the round left unchanged. The wires of
the changed nets are destroyed and routed again, as before. With nets
unrouted, repair_timing keeps the placement source and repair builds
Steiner trees, while timing keeps the extracted parasitics of every net
(worst setup and hold were the same before and after the wires were
detached, in a test session). The global router is asked only at the end
of the round, when no changed net has a wire. The catch that let a round
go on to legalisation after a tool error is removed, so an error now
stops the stage.

Rounds that complete showed two more things:

- Destroying the wires of the change's nets, instead of detaching them,
  made each round route all 1,487 nets again. Every round completed, but
  the new routes took the crossing to -0.060, -0.151 and -0.250 ns after
  rounds 1 to 3.
- With the wires detached and restored, the rounds completed at -0.020,
  -0.073 and -0.242 ns. Each round gave the same two isolation buffers the
  next larger drive, up to sg13g2_buf_16. On that run's database the
  crossing read -0.242 ns with eco_tap_127 as sg13g2_buf_16 and -0.102 ns
  with sg13g2_buf_4, so size_up_new_cells now keeps a larger drive only
  where it raises the slack at the path's endpoint and the worst slack does
  not fall. Round 1 kept 23 of 25 such sizes, rounds 2 and 3 none.

Figures
~~~~~~~

The table compares the fresh clone's run with the three runs on the same
inputs. All figures come from each run's eco.log and eco_summary.rpt,
except the last timing row, described below.

========================================  ==========  ==========  ==========  ==========
Figure                                    Release     Wires       Detached,   This
                                          1.0         destroyed   size-up     change
                                                                  unchecked
========================================  ==========  ==========  ==========  ==========
Rounds run, rounds completed              2, 1        3, 3        3, 3        3, 3
Setup, flow, first route extracted        -0.359 ns   -0.359 ns   -0.359 ns   -0.359 ns
Setup, flow, after round 1                +0.011 ns   -0.060 ns   -0.020 ns   +0.004 ns
Setup, flow, after round 2                -0.058 ns   -0.151 ns   -0.073 ns   +0.044 ns
Setup, flow, after round 3                -           -0.250 ns   -0.242 ns   +0.050 ns
Hold, flow, final                         +0.024 ns   +0.021 ns   +0.025 ns   +0.025 ns
Cells added (fill excluded), removed      882, 285    883, 285    882, 285    882, 285
Existing cells resized in place, moved    2, 0        2, 0        2, 0        2, 0
Setup, hold, sign-off's cell views        +0.081 ns,  -0.103 ns,  -0.094 ns,  +0.186 ns,
                                          +0.052 ns   +0.047 ns   +0.052 ns   +0.052 ns
Stage time                                28 min      38 min      38 min      38 min
========================================  ==========  ==========  ==========  ==========

The last timing row comes from a session of its own on each final
database with the flow's SDC and corner extractions and the platform's
standard cell views that sign-off reads. On release 1.0's database it
gives sign-off's figures exactly (+0.081 and +0.052 ns), but it is not a
sign-off run. In this change's run rounds 2 and 3 changed no cell and
routed no net again, yet the extraction changed on 452 nets in round 2
(on 437 in the fresh clone's round 2, which routed 16 nets again) and the
crossing moved from +0.004 to +0.044 ns. The 285 removed cells are the
ones that signoff/frontage_ecr-eco.toml lists, and the two cells resized
in place (_23629_ and fanout351) are the fresh clone's; these were read
from the DEF files and do not replace sign-off's frozen check.

Not run:

- Sign-off. signoff/frontage_ecr-eco.toml reads the databases under
  build/, so it was not pointed at this build: timing, the frozen check,
  DRC, LVS and the release bars of the new database are unjudged.
- ``make eco-layout``. The stage ran with the recipe's command and
  environment on a copy of commit e1fa981's flow with this change. The
  ECO's RTL list (design-eco.json) names build/eco/src rather than the
  build folder given to make, so make on another folder synthesises the
  development build's sources.
- The GDS, the equivalence check, scan shift, flat timing and current
  density on the new database.
- The flow of the later commits, whose top stages read sign-off's standard
  cell views, and the rebuilt closed database that they will give.
