=========================================
Bench runs from random starts 4 and 5
=========================================

Design review case A6 found that, from two of five random start states,
the first SPI read after reset returned the power-up contents of the SPI
shift register. The bench's fix gives every reset of the SPI side a
falling edge. Sign-off's gate-level simulation runs every bench run from
random starts 1 to 3 and from all ones; this record adds starts 4 and 5.

What was run
============

The three Verilator binaries that the recorded sign-off of frontage_ecr at
commit 91f7d70 built (RTL of 1362fa7, the bench and vectors of that
commit) were run again from the project's root, outside sign-off: the RTL
bench (signoff/frontage_ecr/bench/obj/bench), the synthesised netlist
(gatesim/synth) and the final netlist (gatesim/final). Each was built with
``--x-assign unique --x-initial unique``. Each of the seven bench runs was
started as sign-off starts its random runs, with the seed changed::

   BINARY +verilator+seed+1 +test=TEST +period_ns=8.51 +verilator+rand+reset+2 +verilator+seed+SEED

for TEST in bins, reflect, resets, short, spi, status and workload and
SEED 4 and 5: 42 runs, three at a time, 397 s of simulation in all.

Results
=======

The results are given in the following table. A run passes when it prints
BENCH PASS and no BENCH FAIL or error.

====================  ===========  ===========
Binary                Start 4      Start 5
====================  ===========  ===========
RTL bench             7 of 7 pass  7 of 7 pass
Synthesised netlist   7 of 7 pass  7 of 7 pass
Final netlist         7 of 7 pass  7 of 7 pass
====================  ===========  ===========

Six of the seven runs begin with a reset and require STATUS to read
0x0004 before it reads 0x0000 (design review case C2), so a first SPI
read that returned the shift register's power-up contents would fail
them; none did.

Not done: the partition's own bench binaries and the late change's were
not run from these starts, and the runs are not part of ``make signoff``.
