=======================================
SRAM read registers on the routed top
=======================================

Each of the ten SRAMs loads its DOUT into a read register beside the macro,
with no logic between (the specification, section 4). The read slack of
about 0.85 ns at the slow corner holds only with that register within
about 100 um of DOUT and the macro clocked no later than the register
(sections 10.1 and 11.6). Until now no check traced the registers on a
routed database, and no routed figure of the slack was quoted.

1. Check
========

``make check-sram-read`` opens the routed top in OpenROAD, finds the
macros by master, and follows each DOUT net to its sinks. It fails when a
pin reaches anything but a register's D pin directly or through buffers,
when a pin is left open, or when a register lies more than 100 um from its
pin (Manhattan, between the pin shapes' centres). It then times the read
paths in OpenSTA with sign-off's netlist, slow-corner parasitics, Liberty
list and SDCs, and prints each macro's worst setup slack with the clock's
late arrival at A_CLK and its early latency at the register. The slack
and the clock order are figures, not part of the verdict.
``check-eco-sram-read`` and ``check-ovr-sram-read`` do the same on both
changes' databases. The bad case, tests/cases/sram_read_far_register.py,
moves one read register 500 um from its pin in a copy of the closed top.

2. Results
==========

The check ran on the build of release 1.2's fresh clone (commit 278f38c),
from a checkout that holds it, and passed on all three databases in about
13 s each. Every macro has 64 DOUT pins, each reaching one register
directly, and the distance tables of the three databases are equal. The
figures of the closed top are given in the following table.

=======  ==============  ========  ==========  ==========  ===========
Macro    Worst distance  Median    Read slack  A_CLK late  Register
         um              um        ns          ns          early, ns
=======  ==============  ========  ==========  ==========  ===========
u_map0   46.9            22.8      1.193       2.115       1.895
u_map1   39.4            22.3      1.099       2.099       1.854
u_map2   13.9            10.6      1.089       2.390       2.105
u_map3   26.8            10.5      1.182       2.255       2.051
u_tpl0   27.4            22.4      0.656       3.017       2.294
u_tpl1   24.3            22.2      1.134       2.404       2.178
u_tpl2   12.6            10.5      1.174       2.371       2.155
u_win0   18.2            10.1      1.233       2.297       2.159
u_win1   42.7            22.7      0.769       2.740       2.142
u_win2   41.1            23.1      1.095       2.319       2.054
=======  ==============  ========  ==========  ==========  ===========

All 640 slacks equal sign-off's own within 0.1 ps. On the late change's
and the metal-only change's databases the slacks are within 6 ps of these,
0.652 ns at u_tpl0 at worst. The bad case failed on the moved register
alone (521.9 um against 100 um).

3. Findings
===========

At u_tpl0 and u_win1 the macro clock arrives after the read register's,
against section 10.1, and the read slack falls below the estimate of
0.85 ns. Sign-off's setup passes with it at every corner. The closed
layout is kept, so the case is listed in the design review (case A8) and
left open.

The check judges neither the slack nor the clock order, and it measures
placement, not routed wire length. Hold on the read paths is not looked at
here; sign-off times it.

Clock order judged
==================

The check now also compares, at the slow, typical and fast corners, each macro's late arrival at A_CLK with the
early arrival of each of its read registers, on the tree's own delays (sign-off's 5% derates taken off after the
slack is measured, and the shared part of the two clock paths credited), and fails where a register is clocked
before its macro. Run on release 1.2's build (``SRAM_OPTIONS="--root ..."`` pointing at a checkout whose build is
that build's), it fails on four macros, with the lead in ns at slow, typical and fast:

=======  ======  =======  ======  ======================
Macro    slow    typical  fast    Registers ahead of it
=======  ======  =======  ======  ======================
u_tpl0   -0.404  -0.296   -0.233  44 of 64
u_win1   -0.300  -0.228   -0.185  60 of 64
u_map2   -0.006  -0.011   -0.013  5 of 64
u_win2   +0.007  -0.013   -0.022  17 of 64
=======  ======  =======  ======  ======================

The other six lead by +0.007 to +0.139 ns, and the late change's and the metal-only change's databases give the
same four. Its new bad case (tests/cases/sram_read_late_macro.py) moves u_map0's clock buffer onto the clock net
of its lowest read register, below that register's clock gate; on release 1.2 u_map0 then reads -0.227, -0.145
and -0.100 ns and fails at all three corners, but the case's verdict, which requires the failure on that macro
alone, cannot pass on a build that already fails on four. Both bad cases are still to be seen on a build that
passes.
