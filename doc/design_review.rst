==========================
frontage-ecr design review
==========================

1 Scope
=======

The specification was reviewed against the requirements and the kit's figures before any RTL was written. Each
fault was shown with a concrete failing case, the specification was corrected, and a test or run was named to
show the fix. Cases R1 to R10 come from the first reading and C1 to C4 from a second reading of the corrected
specification. The budgets that were recomputed and held at that time, for the planned 32 lanes, are the pass of
1,170 cycles, the detection time of 319,520 cycles, the 26-bit accumulators, the SRAM read slack of about 0.85 ns,
the host bus budget of 9.0 ns, the monitor latency of at most 8 edges of 9 and the count of 53 pads. The design
was then built with ECR_LANES = 19 (the record First synthesis and the lane count), and case R3 gives its figures
at that lane count.

Cases A1 to A5 come from the review of the architecture changes made after first synthesis and placement, and
their figures are those of the runs named in each row. Cases A6 and A7 come from gate-level simulation from random
start states, and A8 from the check of the SRAM read registers on the routed top. Cases M1 and M2 come from the review of the plan for the metal-only change (the specification,
section 14), and M3 to M6 were found while it was built. Cases P1 to P5 come from the review of the plan for the
power recovery of release 1.3 (the specification, section 6.1, and the record Power recovery).

The last column of the findings names the check that now covers each case and quotes its result. Where a check
covers only part of a case, or nothing covers it, the cell says so.

2 Covering runs
===============

The findings quote the runs given in the following table. Bench runs are named by their +test argument (tb/),
and the recorded sign-off by its configuration.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Run
     - Command and commit
     - Result
   * - Model self-check
     - ``python3 -m model.selfcheck`` at commit e1fa981, and again at the commit that added its cases at the
       RTL's 19 lanes for R3 and R10
     - 25 passed, 0 failed; with the 19-lane cases 29 passed, 0 failed
   * - Bench
     - ``signoff run signoff/frontage_ecr.toml --only design,bench`` at commit e1fa981 (RTL of 1362fa7, bench of
       fc571ce, vectors of 6ba04d6)
     - BENCH PASS in each of the seven runs, pass 1,105 cycles, detection 488,005 cycles, monitor latency 6
   * - Recorded sign-off
     - ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit d565d19 (the record Closure of the
       chip top, One make signoff from a fresh clone), with the bench before fc571ce
     - SIGNOFF PASS ecr_corr (28 checks), frontage_ecr (30) and frontage_ecr-eco (32), every own check passing
   * - Floorplan check
     - ``python3 tests/check_floorplan.py`` on the placed levels of the recorded sign-off's build, and its bad case
       (``tests/test_check_floorplan.py``), at commit e1fa981
     - PASS, and the bad case fails on exactly its five faults

3 Findings
==========

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 33

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - spi_cs_n high cleared the whole SPI side. After a write it reset the request toggle and the held address
       and data while the core was still sampling them, so the core saw a second toggle and wrote 0x0000 to
       address 0 or took zeros. After a read the SPI-side ready synchroniser restarted at 0 while the core's
       ready toggle stayed at 1, so the next read returned the previous value.
     - serious
     - spi_cs_n clears only the bit counter and the shift register. The toggles, the held address and data and
       the ready synchroniser are cleared by rst_n alone. The frame reset is held off in test mode.
     - Covered. Bench run spi writes back to back with spi_cs_n rising in each of the 11 core cycles after
       edge 32 and reads the configuration back, reads back to back with the same timing, and reads after a
       write and after a read, each returning the new value. Run resets lowers rst_n in each cycle of a write
       and of a read. ``make check-scan`` shifts chains 0 and 3, which end on SPI shift flops, with spi_cs_n
       high in test mode. All pass.
   * - R2
     - A short window replayed old data. A ping of 6,144 samples had an echo at bin 750. The next ping captured
       2,048 samples, but every pass ran and read window words left from the first ping, so the CFAR reported
       bin 750 again.
     - serious
     - Only bins whose stretched echo and taps fit in the window are computed (n_bins, reported as N_BINS). The
       passes above them are skipped, and the CFAR and the map readout ignore those bins.
     - Covered. Bench run short: the 6,144-sample ping reports the far echo at row 2, bins 999 to 1,001. The
       2,048-sample ping reads N_BINS 255, sends 255 bins a row, reports only row 5, bins 120 to 122, and ends
       after 126,581 cycles against 487,981. Detections are compared with the model, a reported bin at or
       above N_BINS fails, and so does a shorter ping that is not faster. Model self-check R2 passes and
       rejects its fault (all bins, no read guard).
   * - R3
     - 1,024 bins are not a whole number of passes at 48 lanes. A 22nd pass wrote bins 1,024 to 1,055, whose map
       addresses wrapped onto bins 0 to 31 of another row. With 21 passes, bins 1,008 to 1,023 kept old data. At
       16 lanes the detection time of 586,000 cycles exceeded a fixed limit of 320,000.
     - serious at the ends of the lane range
     - ceil(n_bins / ECR_LANES) passes per hypothesis, and no bin of n_bins or above is written. At 19 lanes a
       full window takes ceil(1,024 / 19) = 54 passes per hypothesis, 432 in all. The 54th pass covers bins
       1,007 to 1,025 and drops the last two. A pass is budgeted at S + 30 = 1,118 cycles (S = 1,088), the
       passes at 482,976 and the detection at 502,976 cycles. The limit scales as 32 / ECR_LANES to
       538,947 cycles, which leaves 35,971 in hand. It holds from 16 to 28 lanes and at 32, not at 29 to 31 or
       above 32 (the specification, section 3.3).
     - Partly covered. Bench runs workload and short compare all 8 x 1,024 map cells of their full pings with
       the model, bins 1,020 to 1,023 included. A write at bin 1,024 or 1,025 would land on bins 0 and 1 of
       its row. Workload measures 1,105 cycles a pass and 488,005 to the last detection byte, and the recorded
       sign-off's goal (at most 538,947) passes. Model self-check R3 passes at 16, 19 (the RTL's count), 32
       and 48 lanes, and rejects floor(1,024 / 48) passes, floor(1,024 / 19) = 53 passes (bins 1,007 to 1,023
       unwritten) and a missing bin limit. Synthesis and elaboration at 16 and 48 lanes were not run, since
       first synthesis covered 18 to 32 lanes.
   * - R4
     - The skip window of the late change was centred on the detection's bin, but the echo lies after it. A
       target at bin 300 with a guard of 4 skipped bins 296 to 304 and still averaged 996 of its 1,016 echo
       samples into the template, so it faded within about 2\ :sup:`k` pings.
     - serious
     - A sample in bin s is skipped when b - g <= s <= b + 257 + g, which covers the whole stretched echo.
     - Covered. ECO bench runs eco_scene, eco_bounds and eco_far compare every template word between pings
       with the skip rule and find no word against it. In eco_scene a stationary target at bin 9 with k = 1
       and g = 4 stays detected for 6 pings and is lost one ping after LEARN is set. The planted faults
       upper_without_guard and narrow_reach fail these runs. Recorded sign-off of frontage_ecr-eco: bench 15
       of 15, faults 7 of 7. The frozen RTL has no skip and is not run with this case.
   * - R5
     - The late change's logic and spare cells were planned in the west strip only, but the detection list is in
       the east strip, 1.4 to 1.8 mm away, and the write port of u_tpl2 is in the channel. Reading the list from
       the west takes 176 nets across the die.
     - serious
     - The compare sits beside the detection list, and one skip bit per sample travels west through registered
       stages. The east strip, the channel and the west strip are kept at low density and carry spare banks.
     - Partly covered. Recorded sign-off of frontage_ecr-eco: frozen 6 of 6 (outline, pins, ports and
       placement unchanged), setup +0.081 ns, hold +0.052 ns on the skip link's east repeater. The new cells
       were placed beside their connections in the centre region, so the link is about 0.6 mm long, and the
       low-density strips and spare banks were not used (the record The late change's layout ECO).
   * - R6
     - The template stopped short of the background. In 12.4 with k = 8 the step (X - T) / 2\ :sup:`k` is 0 while
       the difference is below 16 LSB, so a fixed reflection of 10 LSB was never removed and became a false
       target after 508 correlation taps.
     - serious
     - A dither from 0 to 2\ :sup:`k` - 1 is added before the shift, from an LFSR that the model mirrors.
     - Covered, with no margin. Bench run reflect: 700 listen-only pings of 16 samples at k = 8 with a 10 LSB
       offset, every monitor frame compared with the bench's reference and the last ping with the model's. Its
       largest abs(D) is 16 in 12.4, which is the 1 LSB limit itself. Model self-check R6: 1 after 2,000
       pings, 160 without the dither, and the dither cut to k - 4 bits is rejected.
   * - R7
     - The pin edge of u_map1 faced ecr_corr across a gap of 7 um (centre region 567 um, partition 560 um wide),
       so its 64 read registers, which must sit within about 100 um of DOUT, could not be placed, and its pins
       could not be reached.
     - serious
     - ecr_corr abuts the back of column 3, and every SRAM pin edge has at least 150 um of rows in front of it.
     - Covered. The floorplan check requires 150 um of rows before every SRAM pin edge and fails a pin
       edge that faces a macro within 160 um. Its bad case, u_map1 20 um from the partition, fails. CI runs it
       on the top floorplan (ci-floorplan-top), and ``make check-floorplan`` on the placed levels passes.
       ``make check-sram-read`` traces every DOUT pin of the ten macros on the routed top and fails a read
       register farther than 100 um from its pin, or one reached through logic. On release 1.2's build all 640
       pins reach a register directly, at most 46.9 um away (u_map0), on the closed top and on both changes'
       databases, and its bad case, one register moved 500 um, fails on that register alone.
   * - R8
     - The partition outline was too small and the core formula left it out. 12,000 cells take about
       0.31 mm\ :sup:`2`, 67% of a 560 x 820 um outline, and 48 lanes would fill it. Counting the outline as a
       macro put the core at 56.6% rather than 53%.
     - serious
     - The outline is sized for 55% (about 0.57 mm\ :sup:`2` at 32 lanes), and the core side is
       sqrt((SRAM + partition outline + top cells) / 0.53), about 2,200 um.
     - Partly covered. ``make check-floorplan`` on the placed top reads 51.9% against 53% within 2 points and
       requires the core side that 53% of the placed areas gives, the partition outline counted as a macro
       (2,064.36 um, 2,086.56 um on the grid). The partition's 54.8% is the placement record's figure, which
       no check judges. Its outline of 403.68 x 793.80 um is held by the die-area goal of the recorded sign-off.
   * - R9
     - The die did not hold the core. The kit places pads 140 um in from the die edge, so a 2,700 um die left
       2,060 um inside 180 um pads, less than the 2,080 um core before any core ring.
     - serious
     - Die side = core side + 2 x (140 + 180 + 60) um, about 2,960 um.
     - Covered. Recorded sign-off of frontage_ecr: die 2,850.12 um square (core 2,086.56 um), die-area goal,
       placement, grid, DRC with no marker counted and LVS clean. The floorplan check requires each signal pad on
       its side and one pad of each supply kind on every side.
   * - R10
     - The broadcast stream scales the lag grid inside a pass. At -1.4% the last lane of a 32-lane pass was 1.7
       samples from its bin, and the step across a pass seam was 5.7 samples.
     - minor
     - Each pass starts half the drift early, so no lane is more than 0.87 samples from its bin (0.504 at
       19 lanes).
     - Covered. Model self-check R10 at 32 lanes: 0.8685 samples against 0.9, and 1.7369 without the
       start offset, which it rejects; at 19 lanes (the RTL's count) 0.5043 samples, and 1.0085 without the
       offset, which it rejects. Bench runs workload and short compare
       every map cell at 19 lanes with the model, whose stream positions carry the offset, so the RTL's offset
       is checked bit-exactly.
   * - C1
     - With the late change, ringdown and fixed reflections can never be learned from a cold start. A detection
       near bin 0 protects its own samples from the update in every ping, so it never fades.
     - serious for the late change
     - SKIP_GUARD.LEARN (0x0A bit 15), 0 after reset, suspends the skip while the host learns the empty scene.
     - Covered. ECO bench run eco_scene: ringdown near bin 0 and a reflection at bin 40 are learned in three
       pings with LEARN set, and the next ping with LEARN clear has no detection in bins 0 to 1,023. The planted
       faults learn_ignored and learn_reset_high fail the bench. Recorded sign-off of frontage_ecr-eco: bench
       15 of 15, faults 7 of 7.
   * - C2
     - The template was used without initialisation. Random SRAM contents at power-up need about 1,950 pings at
       k = 8 to decay from half scale to 1 LSB.
     - serious
     - After every reset 0x8000 is written to every word of the three template macros in parallel (512 cycles).
       STATUS.INIT_BUSY is set meanwhile and START is ignored.
     - Covered, except the 512-cycle length, which is not measured. Six of the seven bench runs begin with a
       reset, require STATUS to read 0x0004 and wait for 0x0000, and run resets reads 0x0004 in the first cycle
       after most of its resets. Monitor values after a reset are compared with a reference whose template
       starts at 0x8000. Run resets checks that START during the initialisation is ignored, that rst_n restarts
       it, and that template and dither start over after rst_n in a ping. Gate-level runs from random memory
       contents (seeds 1 to 3, all ones) pass, 14 of 14 in the recorded sign-off.
   * - C3
     - Scan capture paths between SPI and core registers were timed in no mode. Mode func treats the two domains
       as asynchronous, and a shift mode with scan_en held at 1 times only the shift paths.
     - serious
     - In mode shift only test_mode is held by case analysis. scan_en stays free, and no asynchronous exception
       separates SPI and core registers, which share one clock there.
     - Covered. The recorded sign-off times mode shift at every corner with that SDC: setup +1.898 ns (rst_n
       into the partition, slow corner), hold +0.016 ns (scan_en into the map read registers, fast corner). The
       SPI to core capture paths are not among the listed worst paths, so no slack of their own is quoted.
   * - C4
     - The NCO phase at the start of a ping was undefined. The pattern of 117- and 118-cycle sample intervals then
       differed between pings, some samples moved by one core cycle, and the template could not cancel the
       ringdown at those samples. At the 250 kHz carrier one cycle (8.51 ns) leaves about 13 LSB of residue per
       1,000 LSB of ringdown amplitude (2 pi x 250 kHz x 8.51 ns).
     - serious
     - The phase accumulator is loaded with 0x80000000 on the tick that starts each ping.
     - Covered. Every bench run checks each tick of every ping against the core edge that the load gives,
       counted from the ping's first tick, so the offsets from tx_en are the same in every ping. The pin checks
       allow tx changes only where adc_clk rises. Model self-check NCO ticks: intervals of 117 and 118
       cycles, tick 6,143 at edge 721,803, and the phase loaded to 0 is rejected.
   * - A1
     - ECR_LANES was set to 19 from the cell count at first synthesis (the record First synthesis and the lane
       count), so a full window takes 8 x 54 = 432 passes. The bench workload run measures a detection time of
       488,005 cycles, above the 320,000 of the sign-off goal bench_max_detect_cycles, which is the 32-lane
       figure, and inside the specification's bound scaled to 320,000 x 32 / 19 = 538,947.
     - serious for sign-off
     - None in the design, which meets the scaled bound. The locked goal now carries the scaled bound, and its
       pending row is gone.
     - Covered. Bench run workload prints FIGURE detect_cycles 488005, and the recorded sign-off's goal
       bench_max_detect_cycles (at most 538,947) passes.
   * - A2
     - With one scan port pair on ecr_corr, chain 0 carried every partition flop, about 1,660 at 19 lanes against
       a chain average of about 1,255, so the four chains could not come within 10% of each other. The placement
       record at 32 lanes shows chains of 2,638, 1,100, 1,100 and 1,101 flops.
     - minor
     - Two scan port pairs on the partition (scan_in[1:0] and scan_out[1:0]). Chains 0 and 1 pass through it,
       chains 2 and 3 stay at the top, and the stitching balances the four.
     - Covered. ``make check-floorplan``: chains of 1,375, 1,375, 1,373 and 1,374 flops, 0 and 1 through the
       partition. ``make check-scan``: every chain of both levels returns its pattern at its database length.
   * - A3
     - The window and map SRAM pins were driven through the sequencer's multiplexers and the CFAR's address
       decode. Placed, the u_map0 enable and address held only 0.86 and 1.35 ns of slack, and the u_win1 address
       missed by 0.037 ns after a detour of 1.2 ns through five repeaters across the channel.
     - serious
     - Port registers beside each window and map macro drive its enable, write, address, data and mask with no
       logic before the pins, loaded from the unit that uses the macro. The CFAR registers its read request,
       which adds 2 cycles to each CFAR run.
     - Covered. Placed timing of the top on the changed RTL: WNS 0 (the placement record, Placement of both
       levels). Recorded sign-off of frontage_ecr: setup +0.100 ns, set by the SPI read crossing, and hold at
       the map macros' data pins +0.057 ns (fast corner).
   * - A4
     - Yosys and Verilator read a write to a variable part-select, used for the map and template lane masks,
       differently. Yosys writes it back as a select with a negative index, which Verilator takes as out of
       range, so the design as Yosys reads it lost lanes 1 to 3 of every map and template write, and the mutants
       check's base run failed.
     - serious for verification
     - The masks are written as shifts, which both tools read alike and which Yosys proved equivalent to the
       part-select form.
     - Covered. The mutants check's base run, every bench run on the design as Yosys reads it, passes at both
       levels in the recorded sign-off (26 of 30 and 19 of 20 mutants caught at the top).
   * - A5
     - For a ping with no bins and MAP_EN, the reference model sent the header-only detection frame and no map
       row frames, where the interface (section 4.2) specifies eight map row frames of their headers alone.
     - minor
     - The model sends the eight header-only map row frames. The specification, section 3.1, states the frames
       of a ping with no bins.
     - Partly covered. Bench run status has five pings with MAP_EN and no bins. It counts 64 map rows for its
       eight pings with MAP_EN, so the header-only rows were sent, but the bench accepts them without
       requiring them.
   * - A6
     - From two of five random start states (Verilator seeds 3 and 4), the first SPI read after reset returned the
       power-up contents of the SPI shift register, so STATUS read 0x0006 or 0x0000 on the RTL and on both
       gate-level netlists. The bench held rst_n low from time 0, and spi_cs_n high keeps the frame reset of the
       bit counter and shift registers low from then on. No reset of the SPI side had a falling edge while
       spi_sck was stopped, so the simulator never applied the clear that the hardware applies by level.
     - serious for verification
     - None in the design. The bench lowers rst_n 1 ns after time 0 while spi_cs_n is still low and then raises
       spi_cs_n, which gives every reset of the SPI side a falling edge.
     - Covered. Sign-off's gate-level simulation runs every bench run on both netlists from random
       starts 1 to 3, start 3 among them, and all ones: 14 of 14 items at the top and 6 of 6 in the partition
       in the recorded sign-off. The record Bench runs from random starts 4 and 5 ran the seven bench runs on
       the RTL and on both netlists of the top from starts 4 and 5: 42 of 42 pass. The partition's and the
       late change's benches were not run from these starts.
   * - A7
     - On the top's final netlist after the closure changes, every run from random start seed 3 failed at
       0.05 ns with transmit pins active outside a ping. The random start state raised adc_clk at time 0, while
       rst_n is still high for its first nanosecond, and the bench judged that tick before any reset had acted.
     - serious for verification
     - None in the design. The bench judges ADC ticks only after rst_n has fallen once.
     - Covered. Gate-level run spi from seed 3 on the final netlist passes, repeated from its command and in
       the recorded sign-off (gatesim 14 of 14).
   * - A8
     - On the routed top of release 1.2 the clocks of u_tpl0 and u_win1 reach the macros 0.40 and 0.30 ns later
       than their earliest read registers at the slow corner, against the rule of the specification, section
       10.1, and those of u_map2 and u_win2 up to 22 ps later. Their read slack at the slow corner is 0.656 and
       0.769 ns at u_tpl0 and u_win1, below the estimate of 0.85 ns in section 11.6. The tree script had hung each
       macro's clock buffer two buffers above the leaf of its read registers by instance name, and at u_tpl0 and
       u_win1 it met the wire buffers of clock-net repair and fed the macro across 636 and 1,030 um.
     - minor
     - None in the closed layouts of releases 1.0 to 1.2, which sign-off passes. From release 1.3 each macro's
       clock buffer is fed from the lowest tree net above its read registers' clock gate whose arrival at A_CLK
       leads every read register by 5% of its latency, late at the slow corner and early at the fast one
       (flow/top_lib.tcl).
     - Covered by ``make check-sram-read``, which now judges the order at every corner, on the tree's own delays:
       on release 1.2's build it fails naming the four macros above. On release 1.3's clock tree stage every
       macro leads its registers by about 0.5 ns (slow, late) and 0.18 ns (fast, early). The check on release
       1.3's routed top passes: every macro leads by 0.208 ns at least (u_map2, fast), and the worst read
       slack at the slow corner is 1.612 ns.
   * - M1
     - The read-back of CTRL bit 7 was to be built from spare gates beside the register file's read multiplexer,
       but the nearest bank is 510 to 760 um away. A tap on read_addr's decode and the return wire load every
       read_hold path, and the change's own read-back path through the bank is about 4.4 ns longer at the slow
       corner, against +0.052 ns of slack on the SPI read crossing at one core cycle.
     - serious
     - read_addr and read_toggle leave on the same spi_sck edge, and read_hold loads on the second core edge after
       u_read_sync's first stage takes the toggle. Only read_addr to read_hold is bounded, at two core cycles less
       0.50 ns of skew (16.52 ns), with its reason in the change's SDC. The read-back reuses the buffered CTRL read
       decode that bit 6 already reads.
     - Covered. An assertion in ecr_spi requires read_addr to be steady for the two core edges before each
       read_hold load. Bench run ovr_irq reads at 18 phases of spi_sck to the core clock and passes, and the
       planted fault early_read_hold, which loads read_hold one edge early, fails it at the first read.
       Sign-off timing of frontage_ecr-ovr in both modes (the record Metal-only change).
   * - M2
     - The spare flop was to take the CTRL flops' clock leaf, about 600 um from any bank. The stub would slow
       that leaf's clock edge beyond the 150 ps clock-pin slew limit at the typical corner, delay every flop of
       the leaf at the fast corner, where register-file hold is +0.027 ns, and a leaf of 8 sinks would break the
       fanout limit of 8.
     - serious
     - The flop takes its clock, reset and scan enable from an ungated leaf of at most seven sinks within 270 um,
       where the stub adds about 12 ps of wire delay: clknet_leaf_12_core_clk_regs, 262 um from its bank with two
       sinks. It is stitched into chain 3 just ahead of a flop of that leaf, so the link into it keeps that
       flop's skew. The distance to the CTRL flops lies on D, the write strobe and the read and interrupt
       nets, which are data nets.
     - Covered. Sign-off of frontage_ecr-ovr: clocks, electrical and timing pass, and [frozen] clock_tree passes
       with the one flop as its only exception. ``make check-ovr-scan``: chain 3 returns its pattern at 1,390
       flops, one more than the late change's.
   * - M3
     - The plan's bound of two core cycles less the skew between u_read_sync's first stage and read_hold leaves
       out the SPI side. read_addr and read_toggle sit on different leaves of the SPI tree, and a read_addr that is
       clocked later than the toggle reaches read_hold that much later.
     - minor
     - The bound subtracts both skews (the specification, section 14.5). On the late change's layout they are at
       most 0.023 and 0.017 ns without derates.
     - Covered. ``make check-ovr-read-skew``, run by ``make signoff``, recomputes both skews on the change's
       sign-off parasitics at every corner, with the derates on the paths that the registers do not share:
       0.173 ns together at the slow corner against 0.50 ns (0.517 ns if the derates are applied to the
       whole latencies). Its bad cases, a budget of 1 ps and a group that names no register, fail.
   * - M4
     - No diode may be added in a metal-only change. The first route of the tapped CTRL read decode left an
       antenna ratio of 251 against 200 on Metal3 at the a21oi input in the bank.
     - serious
     - Both inputs of a free spare nand2_1 of the bank join the net, which adds gate area, and the net is routed
       again. The layout ECO does this for any net of the change that breaks the rule, up to three rounds, and
       stops on a violation on a net that the change did not touch.
     - Covered. Sign-off of frontage_ecr-ovr: antenna passes (check_antennas, no violation).
   * - M5
     - The sign-off tool refuses a bench that reaches inside the design, a bind statement included, so the M1
       assertion cannot stand in the bench.
     - minor
     - The assertion stands in ecr_spi's RTL, added by the change's patch. Synthesis drops it, and the change's
       netlist is the same with and without it.
     - Covered. RTL runs: bench run ovr_irq and the fault early_read_hold. Gate level:
       ``make check-ovr-read-hold-gates`` runs bench run ovr_irq on the change's layout netlist in a zero-delay
       Verilator simulation of its own, with a monitor on the netlist's read_addr and read_hold flops and on the
       load enable, which it finds by function in the read_hold flops' input logic. On release 1.2's netlist it
       checks 92 loads and finds none with read_addr moving. The fault early_read_hold, synthesised, trips it at
       59 of 92 loads, while the bench alone passes that netlist. Clock skew is not simulated, and the monitor
       compares values, so a change back to the same address is not seen.
   * - M6
     - The plan has the new term drive host_irq's register in place of the old AND, left disconnected. In the
       netlist that AND is a nand3 that also takes the host slot, so a spare NAND on the register's input would
       have needed the slot net as well, whose buffer already drives 8 loads.
     - minor
     - The nand3 keeps its slot input, and its two inputs that took DONE and IRQ_EN both take the new level from
       the bank. No gate is left unconnected.
     - Covered. Equivalence of the layout's netlist with the twice-patched synthesis (``make ovr-equiv`` and
       sign-off's equiv) and bench run ovr_irq.
   * - P1
     - The map port was to stop outside the passes, but the CFAR and the host's map readout use it after the last
       pass. With its gate closed, map_en and map_addr keep their last values, so the CFAR would see one word
       8,192 times and the map frame would repeat it; a gate that closed after a write was loaded would leave the
       macro rewriting one word every cycle (about 9.4 mW).
     - serious
     - The port's address and write data gate opens on the magnitude's write, the CFAR's read or the host's read
       request, each a register of its unit one cycle ahead. The enable and write flags stay on the ungated
       clock, so they fall after every request, and each map read register loads only in the cycle after a read
       of its macro.
     - Covered in RTL. The seven bench runs pass with detections, map frames and monitor bytes equal to the
       model's, and the assertions port_hold and read_taken hold. The planted fault map_port_without_host (the
       gate without the host's request) fails bench runs workload, short, resets, bins and status at the first
       map byte, and sign-off's faults check lists it caught. On the top's clock tree stage, sign-off's simulation
       of run test=workload on that stage's netlist passes (the record Power recovery, section 2.2); the full
       gate-level runs of both netlists are open.
   * - P2
     - The estimate counted the partition's 1,661 flops twice (they are inside its 12.3 mW) and left out the
       change levels: the top has 3,839 flops, and the late change and the metal-only change at 80.4 mW need
       13.4 mW of cuts to reach 67.0 mW, of which the listed items gave 7.7 mW.
     - serious
     - Each level is budgeted on its own, and the breakdown of release 1.2 comes before any RTL change.
     - Covered for the breakdown. Sign-off's power of release 1.2 at all four levels and its sums by unit and
       cell kind (the record Power recovery, section 1) show the clock tree at 30.0 mW and the idle units'
       flops at most of the top's power, which the gates remove. Release 1.3's figures at each level are open.
   * - P3
     - The late change stepped the host's detection-list index every cycle outside a detection frame. With the
       host's index and entry registers gated to the detection frame, that scan would stop, no skip decision
       would be published, and every sample would update the template; with targets at bins 5 and 14 and
       k = 1, both would be lost within a few pings.
     - serious
     - The rebased late change steps its scan only while a sample's skip decision is pending, and opens the
       gate of the host's index and entry registers from each scan step until the decision is published.
     - Covered in RTL. The late change's bench runs, its held-target cases among them, pass on the rebased
       patches with the bank assertions active, and its seven planted faults are caught. Its layout is not yet
       rebuilt.
   * - P4
     - The metal-only change's script checked and took nets by names that the late change's synthesis and
       repair generated (fanout and repair buffers, numbered nets and cells, a flop name with its mapping
       suffix), so on a new synthesis it would stop at its first check; its clock-leaf query by net name could
       also pick a gated leaf.
     - serious
     - Every register, net and cell is found by function: registers by their RTL names, the CTRL write select,
       the CTRL read decode, the bit-7 read term and host_irq's gate by tracing the cones and evaluating the
       cells' Liberty functions over random patterns, each lookup stopping on no match or several. The spare
       flop's leaf must reach the core clock's port through buffers alone, with no clock gate.
     - Covered on release 1.2's late-change database: ``make ovr-lookup`` finds the objects that the old names
       gave, and the whole script writes a database equal to release 1.2's byte for byte. A database with a
       clock gate inserted above the chosen leaf makes it take another leaf. Not yet run on release 1.3's
       database.
   * - P5
     - If the partition's reference delay line stopped when the stream ended, lane 18's active flag would stay
       set and its Q accumulator would add a frozen sample on every idle cycle; the results stay correct, but
       about a third of the partition's gain would be lost.
     - minor
     - The delay line and the reference counters stay clocked for 4 L - 1 = 75 cycles after the last sample of a
       stream, and the lane controls one cycle longer.
     - Covered in RTL. The assertion lane_drained requires every lane's accumulator gates to be closed when the
       line stops, and line_hold its state to be held; with the tail removed in a scratch copy both fire and the
       results stay correct. The partition's sign-off on release 1.3's working build reads 9.369 mW against
       12.278 mW, with gatesim 6 of 6 (the record Power recovery, section 4.2).
