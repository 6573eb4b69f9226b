The late change's layout ECO
============================

The late change (the specification, section 12) was patched into a copy
of the closed top database of 12:24, which has the same netlist as the
signed-off one and differs from it in the routing of one spare tie net
(``make eco-layout``, four threads, 25 minutes, then ``make eco-gds``, 23
minutes). This record gives the first run; it is not signed off.

The functional patch comes from ``flow/eco_netlist.py``. It synthesises the
patched RTL with the project's own synthesis and compares it with the
frozen synthesis sink by sink. Random simulation of each sink's cone over
its register and port leaves found the candidates, and ABC proved the
14,393 other sinks unchanged; random simulation alone missed one
difference that the proof caught. The changed sinks are 16 pins:
``read_hold[15,9:0]/D``, ``det_index[3:0]/D`` and ``update_en_q/D``.

``flow/eco_late_change.tcl`` adds the new cells beside their connections
with every existing cell locked. Each existing gate output that the patch
reads is isolated behind a sg13g2_buf_2 (174 buffers); without them the
added loads slowed the SPI read decode, and a first run missed setup by
1.27 ns. The 36 new scan flops are chained at the end of chain 2, which
grows from 1,373 to 1,409 flops, and the project's shift simulation passes
on the ECO database.

The results are given in the following table.

==============================  ================  =================
Figure                          Closed database   After ECO
==============================  ================  =================
Cells added, removed, moved     -                 882, 285, 0
Nets rerouted                   -                 2,227
Router violations, antennas     0, 0              0, 0
Setup, flow's extraction        +0.413 ns         +0.136 ns
Hold, flow's extraction         +0.072 ns         +0.034 ns
Setup, sign-off (slack only)    -                 -0.258 ns
Hold, sign-off (slack only)     -                 +0.060 ns
==============================  ================  =================

The own equivalence (``make eco-equiv``) finds all 14,517 sinks of the
patched synthesis equal in the ECO netlist with scan_en and test_mode low,
and the frozen synthesis unequal on the 16 changed pins, as it must be.

Open:

- Setup at sign-off is -0.258 ns on six endpoints of the SPI read crossing
  (read_addr to read_hold, 8.51 ns bound), where a new sg13g2_nor4_1
  drives 32 fF in 0.89 ns. Repair before routing saw the path met on its
  estimates. The planned fix is a slew, capacitance and setup repair on
  the extracted wires after the first route, as the closed top's ECO does.
- The sign-off configuration's frozen check fails on the 285 removed cells,
  the read multiplexer that the patched synthesis builds anew; they are to
  be listed under its except key with their reason.
- The new cells follow their connections into the centre region rather
  than the low-density strips: the detection list stands about 1,510 um
  from the west core edge and the capture's update register at about 870
  um, so the skip link is about 0.6 mm long, not the 1.4 to 1.8 mm that
  design review case R5 assumed.
- A second run, on the closed database that was signed off, with new
  paths repaired to a setup margin of 0.8 ns instead of 0.4 ns (eight
  threads, 11 minutes), added 884 cells, removed 285 and rerouted 1,489
  nets; the flow's extraction read +0.097 ns of setup and +0.033 ns of
  hold, and sign-off's slack check -0.331 ns on six endpoints of the same
  crossing (``read_addr[2]`` to ``read_hold[8]``), so the margin was set
  back to 0.4 ns. The path runs from the frozen decode through an isolation
  buffer (47 fF) into new gates that drive 58 fF at 0.75 ns of slew: the
  new cells sit by their mean connection, far from ``read_hold``, and
  repair sized them on the placement model of their new nets. The fixes to
  try next are a repair on the extracted wires after the first route, and
  a patch that merges the new register's read term into the last gate of
  each ``read_hold`` input, beside the register.
- In that run sign-off's frozen check passes (outline, pins, pin order,
  ports and placement, with the 285 removed cells listed), and so do
  placement, routing, parasitics and electrical. The ECO configuration's
  complete sign-off has not been run.
