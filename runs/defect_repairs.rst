=================================================
Defect repairs at the ports: run record
=================================================

Three defects seen at the pins are repaired here, two with one cause in the late change and one in the closed
top's RTL, together with the reason and the target list of the rst_n crossing waiver into the SPI registers.
Every level was then laid out again from the RTL on an empty build folder and signed off with --record.

1 DETECT_CYCLES counted live and tore
=====================================

DETECT_CYCLES was the sequencer's detection time counter itself. The counter restarts when the next ping's last
window word is written and counts until that ping's detection frame ends, so a read during the next ping's
passes returned the running count, and the two halves, read by two SPI frames, could straddle a carry of the low
half. The interface (section 7, register reads during a ping) promises consistent halves from DONE until the next
ping ends its detection frame.

DETECT_CYCLES is now a 32-flop register loaded from the counter on the edge that ends the detection frame,
behind a clock gate that opens on det_done (or while rst_n is low), with an assertion that it holds in every other
cycle (rtl/ecr_sequencer.sv, 6e89ea7). The value is unchanged, E - C - 3 core cycles (specification, section
11.2); it appears one edge after the frame ends, before DONE.

The bench run test=status now ends with two pings at the largest NCO word: ping 1 with WIN_LEN 1,300 reads
0x0000_8DBC, and during ping 2's passes (WIN_LEN 2,048) the two halves are read three times, at 2,000 and 65,286
core cycles after its last capture edge and 1,000 cycles before its passes can end. On the sequencer before the
repair the run fails:

::

    BENCH FAIL ...: DETECT_CYCLES read as 0000_0829 by two frames from 2000 core cycles after ping 11's last
    capture edge, during its passes; the previous ping's 00008dbc must hold until its detection frame ends
    BENCH FAIL ...: DETECT_CYCLES read as 0001_ff5f ... from 65286 core cycles ...
    BENCH FAIL ...: DETECT_CYCLES read as 0001_d870 ... from 120856 core cycles ...

With the register all three pairs read 0x0000_8DBC, and the bench passes at every level.

2 A SKIP_GUARD write did not start a skip decision
==================================================

2.1 Cause
---------

In the late change, ecr_skip decides the bit of the bin that the capture takes next only at the end of a CFAR
run and after each take. A SKIP_GUARD write started no decision, so the bit of the next bin kept the guard and
LEARN of the moment of its decision, about one bin before its take, and bin 0 of a ping kept those of the end of
the previous ping's CFAR run. The interface (section 8.3) wants every bin taken 40 or more core cycles after the
write has taken effect, and a write made with STATUS.BUSY 0, to apply.

2.2 Repair
----------

The register file signals each SKIP_GUARD write to ecr_skip, which then requests a decision of the bin taken
next (40b1644). A write that finds a decision pass running lets it finish and requests a new pass once it is
published, and each entry is compared with the guard and LEARN of its own cycle, so a pass that a write overtakes
gives the old or the new decision, never a mix. The take assertion allows a take while a decision started by a
write is pending, which is the one bin that may take either value. Counted from the write's effect in the
register with K kept entries, a decision is published after K + 2 cycles with no pass running and after 2K + 3
with one, so it is taken from cycle 21 or 38 for a full list of 16, within the interface's 40.

The pass that follows the end of the CFAR run reads the entries in step with the detection frame, which holds the
host's list index until the frame ends. A write during the frame therefore waited for the frame's end and then
for a pass of its own, and with CTRL.CONTINUOUS the next ping's first tick can follow the frame by 2 core cycles,
so bin 0 could still take the old value for writes up to about 130 cycles before that tick. Bin 0 lies in a
window exactly when a kept bin is at most the guard, so ecr_skip now keeps the least kept bin of each pass
(10 flops) and decides bin 0 at once from it when a write waits for the pass of the CFAR's end (c97feff).

Synthesis of the patched top gives 23,019 cells with the first step against 22,855 before it, most of the
difference from ABC's mapping of the flattened top (ecr_skip itself gained one flop and five gates without ABC).

2.3 Tests
---------

The late change's bench run eco_guard ends with eight listen-only pings of 1,100 samples at the largest NCO word
with a stationary target, whose skip bits are read through the next ping's monitor frames. Four writes after
DONE move bin 0 into or out of a detection's window (guard 0 to 9, LEARN set, LEARN cleared, guard 9 to 0), and
twenty LEARN writes during one capture put edge 32 from 20 core cycles after to 110 before a bin's take. The
reference accepts either word only for the bin taken within 46 core cycles of edge 32. On the late change before
the repair the run fails in bin 0 of all four pings and in every bin taken 46 to 98 core cycles after edge 32:

::

    ping 2 bin 0 (sample 0): template word updated, but SKIP_GUARD 0009 skips it; its bit was taken 2411.55
    core cycles after edge 32 of the write of 0009 over 0000
    ping 7 bin 101 (sample 404): template word kept, but SKIP_GUARD 8001 updates it; its bit was taken 97.75
    core cycles after edge 32 ...

With the repair every check reads 0 against the writes, the seven planted faults of the late change are still
caught (their patches follow the moved LEARN term and the new entry test), and the metal-only change's bench
passes.

A further check in the same run writes SKIP_GUARD in the detection frames of pings that CONTINUOUS starts back
to back, with edge 32 52.25 core cycles before the next ping's first tick, moving bin 0 into and out of the window
of a detection at bin 1. On the late change of 40b1644, which waited for the frame's pass, it fails
(``ping 11 bin 0 (sample 0): template word updated, but SKIP_GUARD 0005 skips it; its bit was taken 52.25 core
cycles after edge 32``), and with the bin 0 path it passes. It catches that defect only while the next first tick
follows the frame's last byte by about 10 core cycles, as in its scene. No run writes SKIP_GUARD within 46 core
cycles of a ping's first tick.

3 Crossing waiver of rst_n into the SPI registers
=================================================

The waiver for rst_n into the SPI registers in mode func claimed that spi_sck is idle around the release. The
interface allows rst_n in the middle of a frame, so the release can fall on an spi_sck rising edge, and the
waiver had no target list, so it covered every register that rst_n reaches directly. It now names the SPI
registers and gives the reason that holds: at such an edge the bit counter is 0, so only bit_count[0] and
mosi_shift[0] have D unlike Q, the held address, data and toggles load only at counts 7 and 31, and u_ack_sync
samples read_ack, which the core reset still holds at 0. Sign-off's crossings check passes with it on the closed
top (11 of 11 items).

4 Layout
========

The machine's build folder was empty, so every level was laid out again from its RTL with the committed flow:
the partition and the closed top in one make (started at 6e89ea7, whose RTL is final), the late change on the
new closed top, and the metal-only change on the late change.

The late change's layout stage needed two changes on the new closed top:

- No scan chain of the new closed top ends on an ungated flop, and the stage looked for a chain end among the
  ungated leaves alone (``eco: no chain ends on a core clock flop``). A chain end now qualifies when its clock
  traces through buffers and clock gates to the core clock's root (0f2bbfc); the 51 new flops follow
  u_sequencer.cfg_cfar_alpha[5] on chain 1.
- The patched synthesis drops twelve CFAR registers that the closed one kept, so a clock buffer of the CFAR's
  gated tree dies with them. Destroyed under the incremental global router, it stopped the router at its end
  (signal 11 in grt::GlobalRouter::updateDirtyRoutes, seen the same with 4 and 8 threads and with the emptied
  clock net kept or made a signal net). Dead cells are now removed before the router starts, and the nets that
  keep pins are connected again under it to be rerouted (24e8bde); with that the router's end passed.

5 Sign-off and own checks
=========================

The partition and the closed top were signed off by ``make signoff-level-frontage_ecr SIGNOFF_FLAGS=--record``
from a clean checkout of 0f2bbfc (build/signoff_ecr_corr.log, build/signoff_frontage_ecr.log). The closed top's
run ended at cb59d75, since commits landed while it ran. Both read the testbench of 0f2bbfc, which holds the
DETECT_CYCLES check of section 1 (a1a839c). An earlier version of this record said that the closed top's bench
ran without that check, which the commit history does not bear out. ``make ci`` of cb59d75 passed in a clean
clone (rc 0), with the benches, mutants and coverage of both levels and the early layout checks:

::

    SIGNOFF PASS ecr_corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    figures: ... cell_area_um2=1.9645e+05 ... power_mw=9.3687 ... setup_slack_ns=0.31032 hold_slack_ns=0.039581
    SIGNOFF PASS frontage_ecr: 31 passed; not applicable: frozen, rebuilt, record
    figures: ... synth_cells=22762 ... cell_area_um2=5.166e+05 ... power_mw=26.915 ... setup_slack_ns=0.49086
    hold_slack_ns=0.026319 ... exceptions=17 excepted_endpoints=8520

The own checks of the closed top then passed, each bad case failing as it must: scan shift through the four
chains of 1,401 and 1,402 flops (256 or 257 bits returned unchanged), the four-state reset check, flat timing
(+0.491 ns setup at slow in mode func, +0.026 ns hold at fast), boundary timing (18 ps at most, res_data[34] at
slow, against 20 ps), the floorplan check, current density (14.3% of the limit at worst, Metal1 of the top),
TopMetal2 spacing, clock slew (the SDC sets no clock-path limit, so nothing to judge) and the SRAM read check
(640 registers within 39.6 um, worst read slack 1.605 ns at slow, least clock lead 0.208 ns).

With them the late change's stage ran through (build/eco/frontage_ecr/eco_summary.rpt):

::

    cells added, fill excluded               1805
      of them from the patch                 1616
    cells removed                            1109
    existing cells resized in place            43
    worst setup, ns, before and after       0.491      0.325
    worst hold, ns, before and after        0.026      0.026
    setup and hold after first route, ns     -1.613      0.026
    repair rounds on extracted wires            2

The first route read -1.613 ns, the second -0.022 ns, the third +0.298 ns, and one size up on its closest paths
ended at +0.325 ns. The patch holds 1,564 gates and 51 flops (the new bit 0 path among them), against 1,450 gates
and about 1,659 cells added on release 1.3's earlier working build, so the bound of 1,000 added cells stays
missed (signoff/pending).

The metal-only change's stage then stopped on the new late change: the nearest ungated clock leaf with a chain
pair on it stood 430.5 um from the spare flop, against its reach of 150 um. The spare flop now joins the leaf of a
chain flop B whose scan input comes from another flop's Q, through buffers or delay cells alone, and goes just
ahead of B, so that the link into it keeps the clock skew that it had to B. The nearest such leaf,
clknet_leaf_12_core_clk_regs with two sinks, stood 262.2 um away; the design review's stub of 740 um (about
1.8 kohm, 107 fF) scales to about 0.65 kohm and 38 fF there, some 12 ps of wire delay, so the reach is now 270 um
and sign-off's clocks and hold checks judge the result (146678f).

The late change was signed off with --record from 146678f (ending at 7c09548): 30 checks passed, goals stayed open on cells added
(1,796 against 1,000), and electrical failed only on the two pending rows of its scan enable nets, for which
nothing failed any more (``nothing fails under the pending row ...: remove the row``); power 27.030 mW, setup
+0.325 ns, hold +0.026 ns. The metal-only change, signed off with --record from 7c09548, passed 31 checks and
failed electrical on the same two stale rows alone; power 27.044 mW, setup +0.317 ns, hold +0.026 ns, no cell
added, removed, resized or moved. The four rows were removed (ef2e2ab). A rerun of the late change's sign-off was
started after that and had not ended when this record was written; the metal-only change's was not rerun.

Own checks of the two changes that passed, each bad case failing as it must: scan shift and equivalence with the
patched synthesis (15,039 sink pins for the late change, 15,042 for the metal-only change), TopMetal2 spacing,
flat timing of the late change, the metal-only change's base layers against the late change's GDS (30 layers
equal) and its gate-level read crossing check (92 read_hold loads). Not run before this record: the late change's
boundary timing, current density and SRAM read checks (started), and the metal-only change's flat timing,
boundary timing, current density, read skew and SRAM read checks.


6 Sign-off of b872935
=====================

Once the stale rows were removed, the closed top, the late change and the metal-only change were signed off
again with --record from a clean checkout of b872935, on the same build folder. ``make`` rebuilt no stage, since
every stage's stamp matched the content of its inputs. The partition's run of 0f2bbfc stands, since its RTL,
testbench, vectors, constraints and sign-off configuration are equal at b872935. The late change's first run of
this set was killed by the kernel's out-of-memory handler 16 minutes in (``exit status 137``), with three top runs and a
gate-level simulation side by side, and was run again alone next to the own checks.

::

    SIGNOFF PASS frontage_ecr: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF OPEN frontage_ecr-eco (not signed off): 31 passed; open: goals; not applicable: rebuilt, record
    SIGNOFF PASS frontage_ecr-ovr: 32 passed; not applicable: rebuilt, record

The recorded figures equal those of the runs of section 5, so runs/signoff.csv did not change. The check lines
and worst paths of each run are in runs/repairs-1.3/. The results are given in the following table.

================  ====================  ==========  ==========  =========  ===========================
Level             Verdict               Power (mW)  Setup (ns)  Hold (ns)  Cells added, removed
================  ====================  ==========  ==========  =========  ===========================
ecr_corr          SIGNOFF PASS (28)     9.369       +0.310      +0.040     -
frontage_ecr      SIGNOFF PASS (31)     26.915      +0.491      +0.026     -
frontage_ecr-eco  SIGNOFF OPEN (31)     27.030      +0.325      +0.026     1,796 (bound 1,000), 1,109
frontage_ecr-ovr  SIGNOFF PASS (32)     27.044      +0.317      +0.026     0, 0 (9 spare cells used)
================  ====================  ==========  ==========  =========  ===========================

Every own check of the three tops was then run on these sign-off folders, and each passed, each bad case failing
as it must. Their figures are given in the following table.

==================  ==========================  ==========================  ==========================
Check               frontage_ecr                frontage_ecr-eco            frontage_ecr-ovr
==================  ==========================  ==========================  ==========================
Scan shift          4 chains, 1,401 to 1,402    4 chains, 1,389 to 1,453    4 chains, 1,390 to 1,453
Flat timing (ns)    +0.491 setup, +0.026 hold   +0.325 setup, +0.026 hold   +0.317 setup, +0.026 hold
Boundary timing     18 ps at most               18 ps at most               18 ps at most
Current density     14.3% (Metal1)              14.3% (Metal1)              14.3% (Metal1)
SRAM read           640 registers, 39.6 um,     640 registers, 39.6 um,     640 registers, 39.6 um,
                    slack 1.605 ns              slack 1.607 ns              slack 1.607 ns
TopMetal2 spacing   passes                      passes                      passes
Equivalence         -                           15,039 sink pins equal      15,042 sink pins equal
Other checks        four-state reset,           -                           base layers (30 equal),
                    floorplan and clock                                     read skew 0.230 ns of
                    slew pass                                               0.500 ns, read hold gates
                                                                            (92 loads)
==================  ==========================  ==========================  ==========================

The clock slew check reports that no SDC sets a clock-path limit, so it has nothing to judge; sign-off's clocks
check holds the 150 ps limit at the typical corner.
