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
the host bus budget of 9.0 ns, the monitor latency of at most 8 edges of 9 and the count of 53 pads.

Cases A1 to A5 come from the review of the architecture changes made after first synthesis and placement, and
their figures are those of the runs named in each row. Cases A6 and A7 come from gate-level simulation from random
start states. Tests and runs marked planned have not been run yet.

2 Findings
==========

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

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
     - Bench (planned): back-to-back writes and reads with spi_cs_n rising at the earliest allowed time and in
       each core cycle of the handshake, and a read after a read returning the new value.
   * - R2
     - A short window replayed old data. A ping of 6,144 samples had an echo at bin 750. The next ping captured
       2,048 samples, but every pass ran and read window words left from the first ping, so the CFAR reported
       bin 750 again.
     - serious
     - Only bins whose stretched echo and taps fit in the window are computed (n_bins, reported as N_BINS). The
       passes above them are skipped, and the CFAR and the map readout ignore those bins.
     - Bench case short (planned): a long ping with a far echo, then a short ping with no detection at or above
       N_BINS and a shorter detection time.
   * - R3
     - 1,024 bins are not a whole number of passes at 48 lanes. A 22nd pass wrote bins 1,024 to 1,055, whose map
       addresses wrapped onto bins 0 to 31 of another row. With 21 passes, bins 1,008 to 1,023 kept old data. At
       16 lanes the detection time of 586,000 cycles exceeded a fixed limit of 320,000.
     - serious at the ends of the lane range
     - ceil(n_bins / ECR_LANES) passes per hypothesis, and no bin of 1,024 or above is written. The detection
       limit scales as 32 / ECR_LANES and follows the chosen lane count. The scaled limit is met at 32 lanes but
       not at every other count (the specification, section 3.3).
     - Model at 16, 32 and 48 lanes, bench check of bins 1,020 to 1,023, synthesis and elaboration at 16 and 48
       lanes (all planned).
   * - R4
     - The skip window of the late change was centred on the detection's bin, but the echo lies after it. A
       target at bin 300 with a guard of 4 skipped bins 296 to 304 and still averaged 996 of its 1,016 echo
       samples into the template, so it faded within about 2\ :sup:`k` pings.
     - serious
     - A sample in bin s is skipped when b - g <= s <= b + 257 + g, which covers the whole stretched echo.
     - ECO bench run eco_scene: a stationary target at bin 9 with k = 1 and g = 4 stays detected for 6 pings
       with the skip on and is lost one ping after LEARN is set. On the frozen RTL the same run fails from the
       third ping, an expected miss of the frozen design (listed, not run in the frozen configuration).
   * - R5
     - The late change's logic and spare cells were planned in the west strip only, but the detection list is in
       the east strip, 1.4 to 1.8 mm away, and the write port of u_tpl2 is in the channel. Reading the list from
       the west takes 176 nets across the die.
     - serious
     - The compare sits beside the detection list, and one skip bit per sample travels west through registered
       stages. The east strip, the channel and the west strip are kept at low density and carry spare banks.
     - ECO layout stage on the closed database and its sign-off's frozen check (see the late change's run
       record).
   * - R6
     - The template stopped short of the background. In 12.4 with k = 8 the step (X - T) / 2\ :sup:`k` is 0 while
       the difference is below 16 LSB, so a fixed reflection of 10 LSB was never removed and became a false
       target after 508 correlation taps.
     - serious
     - A dither from 0 to 2\ :sup:`k` - 1 is added before the shift, from an LFSR that the model mirrors.
     - Bench case reflect (planned): a 10 LSB offset at k = 8 is removed to within 1 LSB after 700 pings.
   * - R7
     - The pin edge of u_map1 faced ecr_corr across a gap of 7 um (centre region 567 um, partition 560 um wide),
       so its 64 read registers, which must sit within about 100 um of DOUT, could not be placed, and its pins
       could not be reached.
     - serious
     - ecr_corr abuts the back of column 3, and every SRAM pin edge has at least 150 um of rows in front of it.
     - Floorplan check in CI on the placed design (planned).
   * - R8
     - The partition outline was too small and the core formula left it out. 12,000 cells take about
       0.31 mm\ :sup:`2`, 67% of a 560 x 820 um outline, and 48 lanes would fill it. Counting the outline as a
       macro put the core at 56.6% rather than 53%.
     - serious
     - The outline is sized for 55% (about 0.57 mm\ :sup:`2` at 32 lanes), and the core side is
       sqrt((SRAM + partition outline + top cells) / 0.53), about 2,200 um.
     - Utilisation script on the placed design of both levels (planned).
   * - R9
     - The die did not hold the core. The kit places pads 140 um in from the die edge, so a 2,700 um die left
       2,060 um inside 180 um pads, less than the 2,080 um core before any core ring.
     - serious
     - Die side = core side + 2 x (140 + 180 + 60) um, about 2,960 um.
     - Floorplan run (planned): pad ring, core ring and macros legal at the derived outline.
   * - R10
     - The broadcast stream scales the lag grid inside a pass. At -1.4% the last lane of a 32-lane pass was 1.7
       samples from its bin, and the step across a pass seam was 5.7 samples.
     - minor
     - Each pass starts half the drift early, so no lane is more than 0.87 samples from its bin.
     - Model (planned): bin error within 0.9 samples at every hypothesis.
   * - C1
     - With the late change, ringdown and fixed reflections can never be learned from a cold start. A detection
       near bin 0 protects its own samples from the update in every ping, so it never fades.
     - serious for the late change
     - SKIP_GUARD.LEARN (0x0A bit 15), 0 after reset, suspends the skip while the host learns the empty scene.
     - ECO bench run eco_scene: ringdown near bin 0 and a reflection at bin 40 are learned with LEARN set and
       stay out of the detections once it is cleared; the planted fault learn_ignored fails it.
   * - C2
     - The template was used without initialisation. Random SRAM contents at power-up need about 1,950 pings at
       k = 8 to decay from half scale to 1 LSB.
     - serious
     - After every reset 0x8000 is written to every word of the three template macros in parallel (512 cycles).
       STATUS.INIT_BUSY is set meanwhile and START is ignored.
     - Bench resets run (planned): INIT_BUSY set and then cleared, then monitor values consistent with a 0x8000
       template.
   * - C3
     - Scan capture paths between SPI and core registers were timed in no mode. Mode func treats the two domains
       as asynchronous, and a shift mode with scan_en held at 1 times only the shift paths.
     - serious
     - In mode shift only test_mode is held by case analysis. scan_en stays free, and no asynchronous exception
       separates SPI and core registers, which share one clock there.
     - Sign-off timing in mode shift (planned).
   * - C4
     - The NCO phase at the start of a ping was undefined. The pattern of 117- and 118-cycle sample intervals then
       differed between pings, some samples moved by one core cycle, and the template could not cancel the
       ringdown at those samples. At the 250 kHz carrier one cycle (8.51 ns) leaves about 13 LSB of residue per
       1,000 LSB of ringdown amplitude (2 pi x 250 kHz x 8.51 ns).
     - serious
     - The phase accumulator is loaded with 0x80000000 on the tick that starts each ping.
     - Bench assertion (planned) that the cycle offset of every adc_clk rising edge from the rising edge of tx_en
       is the same in every ping, and NCO timing in the model.
   * - A1
     - ECR_LANES was set to 19 from the cell count at first synthesis (the record First synthesis and the lane
       count), so a full window takes 8 x 54 = 432 passes. The bench workload run measures a detection time of
       about 487,600 cycles, above the 320,000 of the sign-off goal bench_max_detect_cycles, which is the 32-lane
       figure, and inside the specification's bound scaled to 320,000 x 32 / 19 = 538,947.
     - serious for sign-off
     - None in the design, which meets the scaled bound. The goal stays on the pending list until it follows the
       lane count (the specification, section 11.2).
     - Bench workload run, its FIGURE detect_cycles line.
   * - A2
     - With one scan port pair on ecr_corr, chain 0 carried every partition flop, about 1,660 at 19 lanes against
       a chain average of about 1,255, so the four chains could not come within 10% of each other. The placement
       record at 32 lanes shows chains of 2,638, 1,100, 1,100 and 1,101 flops.
     - minor
     - Two scan port pairs on the partition (scan_in[1:0] and scan_out[1:0]). Chains 0 and 1 pass through it,
       chains 2 and 3 stay at the top, and the stitching balances the four.
     - Floorplan check of the chain lengths, and the scan shift check of both stitched levels.
   * - A3
     - The window and map SRAM pins were driven through the sequencer's multiplexers and the CFAR's address
       decode. Placed, the u_map0 enable and address held only 0.86 and 1.35 ns of slack, and the u_win1 address
       missed by 0.037 ns after a detour of 1.2 ns through five repeaters across the channel.
     - serious
     - Port registers beside each window and map macro drive its enable, write, address, data and mask with no
       logic before the pins, loaded from the unit that uses the macro. The CFAR registers its read request,
       which adds 2 cycles to each CFAR run.
     - Placed timing of the top (the placement record, Placement of both levels), repeated on the changed RTL
       (WNS 0), and the complete sign-off of the routed top (the record Routing of the chip top: setup
       +0.213 ns at the slow corner).
   * - A4
     - Yosys and Verilator read a write to a variable part-select, used for the map and template lane masks,
       differently. Yosys writes it back as a select with a negative index, which Verilator takes as out of
       range, so the design as Yosys reads it lost lanes 1 to 3 of every map and template write, and the mutants
       check's base run failed.
     - serious for verification
     - The masks are written as shifts, which both tools read alike and which Yosys proved equivalent to the
       part-select form.
     - Mutants check, base run.
   * - A5
     - For a ping with no bins and MAP_EN, the reference model sent the header-only detection frame and no map
       row frames, where the interface (section 4.2) specifies eight map row frames of their headers alone.
     - minor
     - The model sends the eight header-only map row frames. The specification, section 3.1, states the frames
       of a ping with no bins.
     - Bench status run, whose 16-sample ping with MAP_EN accepts the header-only rows.
   * - A6
     - From two of five random start states (Verilator seeds 3 and 4), the first SPI read after reset returned the
       power-up contents of the SPI shift register, so STATUS read 0x0006 or 0x0000 on the RTL and on both
       gate-level netlists. The bench held rst_n low from time 0, and spi_cs_n high keeps the frame reset of the
       bit counter and shift registers low from then on. No reset of the SPI side had a falling edge while
       spi_sck was stopped, so the simulator never applied the clear that the hardware applies by level.
     - serious for verification
     - None in the design. The bench lowers rst_n 1 ns after time 0 while spi_cs_n is still low and then raises
       spi_cs_n, which gives every reset of the SPI side a falling edge.
     - Every bench run from random start states (seeds 1 to 5 and all ones), and gate-level simulation of the
       partition.
   * - A7
     - On the top's final netlist after the closure changes, every run from random start seed 3 failed at
       0.05 ns with transmit pins active outside a ping. The random start state raised adc_clk at time 0, while
       rst_n is still high for its first nanosecond, and the bench judged that tick before any reset had acted.
     - serious for verification
     - None in the design. The bench judges ADC ticks only after rst_n has fallen once.
     - Gate-level run spi from seed 3 on the final netlist, repeated from its command: BENCH PASS; the complete
       sign-off of the top (gatesim).
