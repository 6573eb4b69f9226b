==========================================
Read crossing assertion at gate level
==========================================

The metal-only change bounds the path from read_addr to read_hold at two
core cycles, which holds only while read_addr is steady over the two core
edges before each read_hold load (the specification, section 14.5). An
assertion in ecr_spi checks this in the RTL runs. Synthesis drops it, and
the flat netlists hold no ecr_spi, so no gate-level run checked it
(design review, case M5).

1. Check
========

``make check-ovr-read-hold-gates`` builds a zero-delay Verilator bench of
the change's layout netlist (build/ovr/frontage_ecr/ovr.v) with the
partition's netlist, cell models written by Yosys from the kit's typical
Liberty, and the kit's pad and SRAM models, and runs bench run ovr_irq.
It finds in the netlist, by the RTL's register names, the 7 read_addr
flops and the 16 read_hold flops. The load enable is found by function: of
the nets in the input logic of every read_hold D pin, exactly one must make
each D equal its own Q at one level and independent of it at the other,
over 4,096 random patterns. A bound monitor then requires, at each rising
edge of a read_hold clock pin with the enable active, that read_addr equal
its values at the two earlier edges of that pin. The check fails on a
violation, on zero loads, on a bench failure, or when any of these steps
cannot run. ``check-ovr-read-hold-gates-bad`` applies the planted fault
early_read_hold to a copy of the twice-patched design, synthesises it with
the project's script, and requires the monitor to trip.

2. Results
==========

Both targets were run on the working build, whose ovr.v and partition
netlist are bit-identical to those of release 1.2's fresh clone. The
results are given in the following table.

=====================================  ========  =====  ==========  ========
Netlist                                Time, s   Loads  Violations  Verdict
=====================================  ========  =====  ==========  ========
ovr.v, layout of the change            180       92     0           PASS
synthesis with early_read_hold         156       92     59          caught
=====================================  ========  =====  ==========  ========

In ovr.v the enable is net _04503_, active low, from an sg13g2_nand3b_1.
The first violation of the fault netlist came at 923.335 ns, where all 16
bits loaded while read_addr read 02, 02 and 00 at that edge and the two
before it. The bench itself passes the fault netlist, since the data read
back is still correct, so only the monitor catches it at gate level.

3. Not checked
==============

The simulation has no delays, so the skew between the SPI and core clock
trees is left to sign-off's timing and ``make check-ovr-read-skew``. The
enable is identified by random patterns, not by a proof, although no
read_hold bit changed with the enable inactive in any run. Like the
assertion, the monitor compares values, so a change of read_addr back to
its earlier value is not seen. The fault netlist is a synthesis, with no
clock tree or scan.
