Routing of the chip top
=======================

The top was taken from its placement on the RTL of commit 1362fa7 through
clock tree, routing, hold ECO and stream-out (``make route-frontage_ecr``,
eight threads from the clock tree on), with the routed partition's
abstract and its three timing views, each written in a session of its own.
Slack figures in this record are the flow's own, from its extraction with
the slow and fast corners loaded together; sign-off's figures are in
section 6.

1 Placement fixes
-----------------

The placed top of the previous record had 1,426 slew misses on one tie
cell that held every constant, mostly the SRAMs' BIST inputs (15 ns of
slew against 0.6 ns), and repair does not buffer constant nets. The
detailed placement now splits each tie net into groups of at most four
loads on one instance, each on a tie cell of its own beside them (374 tie
cells). Eight loads to a tie still left the SRAM pins at 1.0 to 1.4 ns.

2 Clock trees
-------------

The first tree, with trunk buffers every 100 um, was 16 to 17 buffers deep
with 3.9 ns of insertion at the slow corner. At 300 um it is 8 to 9 deep,
with a mean register arrival of 2.90 ns at the slow corner.

The tree builder puts macros on a tree of their own and does not balance
it against the registers' tree; the partition's clock pin arrived 1.4 ns
before the top's registers once its 1.12 ns of inside delay was added. Its
pin and the SRAMs' clock pins are now taken off before the tree is built.
The partition's pin is joined to the tree net whose arrival, plus the wire,
comes nearest the register mean less the inside delay from its slow view
(the root net, 1.29 ns, 320 um away, against a target of 1.78 ns). Each SRAM
gets a ``sg13g2_buf_8`` beside its clock pin, fed two buffers above the
leaf of its read registers. Joined straight to a tree net, an SRAM clock
pin arrived 0.7 ns late once routed, against address and data hold times
of 1.7 ns at the fast corner.

Hold repair put no delay on nets that an I/O cell drives or loads, so
``spi_mosi`` reached its flops 0.42 ns early at the fast corner. Every
signal input pad and every east output pad now has a buffer of its own.

``host_clk`` is forwarded from the divider register through its own pad.
With two corners loaded, its latency mixes them, and the flow read hold
misses of 6 ns on the east outputs that are not there. Those outputs are
left out of the two-corner repairs (a flow-only false path) and balanced
in a session with the fast corner alone, where the pad's rising edge at
10 pF is about 1 ns slower than its falling edge. 53 delay cells ahead of
the pad buffers bring every east output to a hold slack of +0.17 to
+0.39 ns at the fast corner.

3 Global route and hold
-----------------------

Global routing has no overflow (usage 21.7% on Metal2, 16.6% on Metal3,
12.9% on Metal4, 4.0% on Metal5). Hold repair on the global routes stopped
three times inside the incremental router with GRT-0183 (heap underflow)
on a net that it had just made. Hold is therefore repaired in a stage of
its own, on the global routes' parasitics written to SPEF and read back
over the placement model, so that repair never calls the router; the
placement is then routed afresh.

=========================  ==========  ==========
Stage                      Setup WNS   Hold WNS
=========================  ==========  ==========
Clock tree (placement)     0.000       -0.166
Global route, repaired     0.000       -0.455
Hold stage, routed afresh  0.000       -0.261
Detailed route, extracted  0.000       -0.126
=========================  ==========  ==========

4 Detailed route and ECO
------------------------

Detailed routing took 11 minutes on eight threads and ended with no
violation. Antenna repair after it took three rounds (28, 4 and 0 nets).
The ECO on the routed and extracted database then splits the SPI tree's
root, which drove 16 buffers, repairs hold against the extracted wires with
a margin of 0.08 ns, including the shift-mode paths from ``scan_en``, buffers
the 14 leaf nets whose far sinks had more than 150 ps of clock slew at the
typical corner, joins the spare cells' supply pins, which global_connect
skips on dont_touch cells, and gives every signal port its bond pad's
rectangle on Metal5 instead of TopMetal2.

5 Stream-out
------------

The GDS holds the kit's standard cells, SRAMs, pads and bond pads and the
partition's own GDS, and then the kit's seal ring and its metal fill
(``filler.py -rd no_activ``), flattened into the top cell.

6 Sign-off
----------

The complete run (``signoff run signoff/frontage_ecr.toml``, eight cores,
54 minutes, on the layout of commit 8d92804) ended in SIGNOFF FAIL with 26
checks passed, the goal open by its pending row and three checks failed.

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  lvs          25 of 25 items passed
    PASS  gatesim      14 of 14 items passed
    FAIL  structure    5 of 6 items passed
            fail latch: 2 latches not listed under [[allow]] what = "latch"
    FAIL  electrical   13 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 24 pins over; worst
            u_core.u_capture.tpl_read[102]$_DFF_PN0_/Q 372.8 fF (at most 300)
    FAIL  drc          3 of 8 items passed
            fail rule/M3Fil.h: 10 of '5.18. M3Fil.h: Min. Metal3 and
            Metal3:filler coverage ratio for any 800.0 x 800.0 um2 chip area

The following table gives its figures.

==================================  =========================
Figure                              Value
==================================  =========================
Setup slack, worst mode and corner  +0.213 ns (func, slow)
Hold slack, worst mode and corner   +0.009 ns (fast)
Clock checks                        pass (slew, port window)
Router violations, antennas         0, 0
LVS                                 clean
DRC markers counted                 33 (local metal density)
Cell area, without fill             513,140 um2
Wire length                         2,606,100 um
Power, typical, workload            78.95 mW
IR drop                             within 2.0%
==================================  =========================

The two latches are the scan lockup latches of chains 0 and 3. They are
now listed in the configuration, and a run of the structure check alone
passed with them. The electrical misses are flop outputs with long wires
and three slow D pins that the ECO's hold repair left, since it does no
slew or capacitance repair on the extracted wires; a trial with
repair_design in the ECO, on a copy of the database, added 139 cells and
then failed check_placement after its antenna rounds, so it is not in the
flow. The density markers are 800 um windows over the core at 16 to 22%
metal, where the kit's metal fill finds little room between the routes.
Every global density rule passes, and sign-off noted 675 Pad.fR markers
where the kit's bond pad meets its I/O cell, which it does not count.

7 Own checks
------------

The project's checks on the run's outputs gave the following results.

- TopMetal2 spacing of the GDS (``make check-tm2``): 155 wide parts, no
  run closer than 5 um; its bad pair fails as expected.
- Flat timing of both final netlists with sign-off's parasitics (``make
  check-flat-timing``): setup -0.167 ns at the slow corner in mode func and
  hold -0.002 ns at the fast corner in both modes. The setup path is the
  reset's recovery from ``u_reset_sync.sync_stage2`` into the partition's
  result registers, which the partition's early clock (joined at 1.29 ns
  for a target of 1.78 ns) leaves short. The bad SDC fails as expected.
- Clock-path slew (``make check-clock-slew``): no SDC sets a clock-path
  limit, so there is nothing for it to judge; its tight case fails.
- DC current density (``make check-em``): the partition passes (worst
  Metal1 at 12.1% of its limit). On the top, four Metal5 to TopMetal1
  resistors of the SRAMs' grid match no via of the database, so the check
  cannot run and fails; every resistor that it matched is under 21% of its
  limit (TopMetal1 worst).
