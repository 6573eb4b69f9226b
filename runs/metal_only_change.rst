Metal-only change: overrange interrupt
======================================

The overrange interrupt (the specification, section 14; the interface,
section 9) is built on the late change's final database,
build/eco/frontage_ecr/eco.odb, by ``make ovr-layout`` and streamed by
``make ovr-gds``. Every figure below comes from the working build of
commit 6ef9826's sign-off run (not a fresh clone), on which the change's
stages ran at commits d2c6b20 and a9cb0eb. No release has been made from it.

Layout ECO
----------

``flow/eco_ovr_irq.tcl`` finds the spare cells by bank and master and checks
every net that it taps against the cell that drives it, so that another
database stops the run. It reconnects pins only, then destroys the wires of
each touched net and routes them again (``global_route -start_incremental``
and ``-end_incremental``, ``detailed_route``). The tool's own lines::

    ovr: late change's database, worst setup 0.430 ns, worst hold 0.027 ns
    ovr: spare flop spare_channel_corridor_sg13g2_sdfrbpq_1_0 on clknet_leaf_51_core_clk_regs,
         chained between u_core.u_resampler.part_high\[45\]$_DFF_PN0_ and
         u_core.u_resampler.product\[71\]$_DFF_PN0_, 20.5 um away
    ovr: 7 spare cells of bank channel_corridor used, 29 pins reconnected
    ovr: global route, worst setup 0.430 ns, worst hold -0.027 ns
    [INFO DRT-0199]   Number of violations = 0.
    ovr: antenna round 1, 3 nets routed again

The worst setup of 0.430 ns before the change is read with the change's own
SDC, whose read bound lifts the late change's SPI read crossing (+0.052 ns at
one core cycle). The hold figure at global route is the placement estimate
of the new nets. On the extracted wires the flow reads +0.432 ns setup and
+0.027 ns hold, equal to the late change's own.

ovr_summary.rpt::

    cells changed, added or removed             0
    spare cells used                            8
    pins reconnected                           31
    nets rerouted                              23
    antenna violations                          0
    antenna rounds                              1

Causes and fixes
----------------

Read crossing. The read-back of bit 7 runs from the CTRL read decode
(eco_net_482) to the bank and back to read_hold[7], 849 and 837 um of wire.
The flow reads +3.648 ns on that path at the slow corner under the bound of
16.52 ns, which is about -4.36 ns under the late change's bound of one core
cycle. The bound of two core cycles less 0.50 ns is derived in the
specification, section 14.5, and stands in constraints/frontage_ecr_ovr_func.sdc
for read_addr to read_hold alone.

Antenna. No diode may be added. The first route left eco_net_482 with an
antenna ratio of 251 against 200 on Metal3 at the a21oi input::

    Net: eco_net_482
      Pin:   spare_channel_corridor_sg13g2_a21oi_1_0/A1 (sg13g2_a21oi_1)
        Layer: Metal3
          Cumulative area ratio:  250.70
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

Both inputs of a free spare nand2_1 (spare_channel_corridor_sg13g2_nand2_1_3)
now join the net, and the net and the spare's tie net are routed again. The
second route has no violation.

Testbench. Sign-off's design check refused the first bench, whose checker of
read_addr was attached to ecr_spi by a bind::

    fail bench/inside: 1 places where the bench reaches inside the design:
         .../ecr_tb_pin_checks.sv:254 bind ecr_spi

The assertion now stands in ecr_spi's RTL, added by eco/ovr_irq.patch.
Synthesis of the twice-patched RTL gives the same netlist with and without
it, compared line by line.

GDS. The change's DEF is streamed as the late change's is. flow/ovr_patch_gds.py
finds 778 shapes and 378 vias that differ, all on Metal1 to Metal5 and Via1
to Via4, and swaps them into a copy of the late change's final GDS. In the
windows around them (the XOR of each metal and its vias, sized by 1 um) it
drops 1,798 fill shapes, and fill_metal.py fills the windows again with 965
squares. The kit's density limits hold (Metal1 to Metal5 at 45.7, 39.8,
49.0, 50.9 and 54.1%, every touched window at 26.0% or more).

Before and after
----------------

The late change's figures come from sign-off of frontage_ecr-eco and the
change's from sign-off of frontage_ecr-ovr, both run side by side on the same
build (``make -o signoff-level-ecr_corr -j 3 signoff-level-frontage_ecr
signoff-level-frontage_ecr-eco signoff-level-frontage_ecr-ovr``).

The figures are given in the following table, worst over both modes and
every corner unless a mode or corner is named.

=============================================  =====================  =====================
Figure                                         Late change            Metal-only change
=============================================  =====================  =====================
setup, func, slow                              +0.052 ns              +0.432 ns
setup, shift, slow                             +1.811 ns              +1.813 ns
hold, fast (both modes)                        +0.027 ns              +0.027 ns
worst setup path                               SPI read crossing      rst_n synchroniser
                                                                      into the partition
read-back path to read_hold[7], flow, slow     -                      +3.648 ns (16.52 ns)
cells added, removed, resized, moved           875, 284, 1, 0         0, 0, 0, 0
spare cells used                               0                      8 of 396
nets rerouted by the ECO script                -                      23
power, typical, workload                       80.39 mW               80.40 mW
IR drop, VDD                                   0.96%                  0.96%
scan chain 2                                   1,409 flops            1,410 flops
nets rerouted, sign-off's frozen count         -                      38
sign-off                                       PASS, 33 checks        PASS, 32 checks
=============================================  =====================  =====================

The change's first sign-off run, without ``--record``, failed only the check
record, since runs/signoff.csv had no row for frontage_ecr-ovr. The second,
``make signoff-level-frontage_ecr-ovr SIGNOFF_FLAGS=--record``, read SIGNOFF
PASS and wrote the row (record not applicable, 17 figures written). Its
console log was cut short, because a second start of the same target by
mistake wrote to the same log file and was refused by sign-off ("another
run is using ..."), so its verdict is taken from its report.json.

Not checked
-----------

- No fresh clone has built the change. Its stages ran on a build whose
  earlier stages came from commit 6ef9826's run.
- The skews that the read bound subtracts were measured on the late change's
  layout only. No check recomputes them on a later layout.
- The gate-level runs cannot check the read_addr assertion, since the flat
  netlists hold no ecr_spi.
- The kit's strict antenna deck was not run on the change's GDS.
- Only the refill windows' density was checked by the GDS step itself. The
  whole GDS is judged by sign-off's DRC with density rules.
