=====================================
Mutants that survive the testbench
=====================================

Sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic at each level. In the complete sign-off runs of the fresh
clone (runs/release-1.0/signoff_frontage_ecr.rst, runs/release-1.0/signoff_ecr_corr.rst) the
testbench caught 26 of 30 and 19 of 20 at the top, and 27 of 30 and 19 of
20 at the partition, above the bars. Nine mutants survived, the same nine
at both commits of the bench named below.

1. Analysis
===========

Each survivor was built by hand as a copy of rtl/ with the one change that
the check describes, and the seven runs of the bench were run on it. Every
one passed all seven runs. The RTL around each was then read to find what a
test at the chip's pins would have to do. None of the nine can change a
value at the pins, for the reasons in the following table.

=========  =================================================  ==============================================================
Level, #   Mutant                                             Why no test at the pins sees it
=========  =================================================  ==============================================================
top 0      ``u_magnitude.bin[9]`` inverted                    The hold path reads the inverted bit too, so bit 9 flips on
                                                              every idle cycle. Results arrive exactly one every 4 cycles
                                                              at a fixed distance from ``pass_start``, since neither the
                                                              resampler nor the partition can stall, so every result
                                                              sees the correct bin.
top 13     ``u_corr.group_sample`` never reset                It reloads ``broadcast`` (reset) on every edge, and the lanes
                                                              read it only once their clock gates open, at the third edge
                                                              after a sample arrives at the earliest.
top 17     ``~write`` stuck at 1 in the template read data    Write-through into the read register of the template SRAM.
                                                              A sample is read in capture stage 1 and used in stage 3, and
                                                              the write comes in stage 7. A collision would need ticks 6
                                                              cycles apart; the largest NCO word that the interface allows
                                                              keeps them at least 29 apart.
top 18     SPI write synchroniser stage 2 inverted            A write is the difference of ``write_sync`` and
                                                              ``write_seen``, which is the same with both inverted. The
                                                              one mismatch after reset falls in the four-cycle settle
                                                              window, which ignores it.
top 104    ``u_magnitude.lane`` never reset                   ``pass_start`` clears it before the first result of any
                                                              pass, and results come only from a stream that
                                                              ``pass_start`` began.
corr 17    lane 4 operand bit 25 stuck in ``sample ^          Every term that is not negated gains 2^25 modulo 2^26. Each
           negate_bits``                                      accumulator takes exactly 254 such terms a pass (two per
                                                              chip of the 127-chip code), so the error is 0 modulo 2^26,
                                                              and results leave only after complete passes.
corr 21    ``u_reference.quarter[0]`` stuck at 0 when         Differs only while ``sample_valid`` is low inside a pass.
           ``sample_valid`` is low                            The resampler sends a pass's samples on consecutive cycles
                                                              (the specification, section 5.4), and the reference's delay
                                                              line relies on it.
corr 22    ``sample_valid`` stuck at 1 in the reference's     As corr 21.
           finish
corr 91    ``sample_valid`` stuck at 1 in the reference's     As corr 21. A bench of the partition alone with gaps in the
           quarter count                                      stream would have no expected result, since the
                                                              specification defines none for such a stream.
=========  =================================================  ==============================================================

The analysis rests on reading the RTL and on the hand-built mutants'
runs. No formal proof was run here, and sign-off's equivalence analysis
proved none of the nine, so they stay survivors in its figures.

2. Checks added to the bench
============================

Two checks were added to the resets run of the testbench in commit fc571ce,
with no new run:

- rst_n is asserted in the middle of the lane readout of a ping's first
  pass, with clk stopped low for the whole pulse, and the reset values and
  a later checked ping are then compared with the model;
- 0.5 ns after every fall of rst_n after the power-on one, every west and
  east output and spi_miso must stand at its idle value.

Three hand-built mutants outside the sign-off draw, which the seven runs
passed before, fail with these checks, as the following table shows. The
nine survivors above still pass.

==========================================  =============  ==============================================
Mutant                                      Bench before   Bench of fc571ce
==========================================  =============  ==============================================
result token ``lane_select`` never reset    passes         resets run hangs
readout flag ``reading`` never reset        passes         resets run fails, 34 errors
``host_valid`` never reset                  passes         resets run fails, host bus not idle at reset
==========================================  =============  ==============================================

With the new checks, sign-off's bench of the top (11 of 11 items), the
late change's bench (15 of 15, the bench patch applying with offsets only)
and the mutants check of both levels (figures and survivors unchanged) pass,
each run with ``--only`` into a folder of its own in a separate clone. The
simulated time of the seven runs rose from 24.2 s to 24.7 s. Sign-off's
gate-level simulation with the new bench (``signoff run --only gatesim``)
then passed on the routed netlists of the working build: the closed top
(14 of 14 items), the late change's ECO database (22 of 22) and the
partition (6 of 6). The recorded ``make signoff`` of the release ran the
bench of the commit before fc571ce.
