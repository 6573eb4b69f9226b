==========================
frontage-ecr specification
==========================

1 Design
========

frontage-ecr is the coded echo receiver of an ultrasonic ranging chip in IHP SG13G2, clocked at 117.5 MHz
(8.51 ns). In every ping it drives a 127-chip m-sequence to an external pulser, captures up to 6,144 samples from
a 12-bit ADC at 1 MS/s, subtracts a background template learned over earlier pings, correlates the window at
eight time-scale hypotheses and reports up to 16 detections from a range-Doppler map of 8 rows by 1,024 bins.
One sample lasts about 117.5 core cycles.

1.1 Units
---------

The data path runs from the west pads to the east pads. Its units are listed in the following table in the order
in which a sample passes through them.

====  ===============  ========================================================================================
Step  Unit             Work per ping
====  ===============  ========================================================================================
1     ecr_tx           1,016 transmit samples, pulser drive pair and transmit enable
2     ecr_nco          convert clock for the ADC, sample ticks
3     ecr_capture      sample capture, background subtraction, template update with dither, window write
4     ecr_monitor      each background-subtracted sample carried to the host bus ahead of map traffic
5     ecr_resampler    window replayed at 8 time scales, four-tap interpolation, one output sample per cycle
6     ecr_corr         ECR_LANES lags per pass, I and Q accumulator per lag, three-level reference
7     ecr_magnitude    26-bit I and Q to a 16-bit magnitude, one map write per finished lag
8     ecr_cfar         cell-averaging CFAR along range, local maximum across Doppler, 16-entry detection list
9     ecr_host         byte framing, forwarded clock, interrupt
====  ===============  ========================================================================================

ecr_spi, ecr_regfile and ecr_sequencer control the block. Every kit cell that the RTL uses by hand sits behind a
wrapper: ecr_sram (SRAM macro), ecr_clock_gate (sg13g2_slgcp_1), ecr_sync (two-stage synchroniser),
ecr_reset_sync (two-stage reset synchroniser with a test bypass) and ecr_clock_mux (sg13g2_mux2_1). The chip top
frontage_ecr holds the 53 pad cells and ecr_core, and ecr_core holds every unit. Each module is in its own file
under rtl/.

The design is hardened at two levels, named as their sign-off configurations. They are given in the following
table, and their cell counts at first synthesis in section 13.

============  =====================================================  ============================
Level         Contents                                               Top supply layer
============  =====================================================  ============================
ecr_corr      lanes, accumulators, reference generator, result bus   TopMetal1 (straps and pins)
frontage_ecr  pads, SRAMs, every other unit, ecr_corr as a macro     TopMetal2
============  =====================================================  ============================

1.2 Ping sequence
-----------------

After every reset the template is initialised (section 7.3). A ping then runs as follows.

1. START arms the ping. It is a write of 1 to CTRL.START, or, with CTRL.CONTINUOUS set, the setting of
   STATUS.DONE by the previous ping. The configuration registers are copied into the sequencer at that moment.
2. The ping begins at the next NCO tick, which is tick 0 of the ping. On that tick the NCO phase is loaded with a
   fixed value, so the sample timing relative to the transmit code is the same in every ping (section 5.1).
3. With CTRL.TX_EN set, transmit samples j = 0 to 1,015 go out at ticks 0 to 1,015, and tx_en is high from tick 0
   to tick 1,016. With TX_EN clear the ping listens only, and the tx pins stay low.
4. Samples n = 0 to N - 1 (N = WIN_LEN as latched) are captured at ticks 0 to N - 1, background-subtracted and
   written to the window.
5. When the last window word has been written and the transmit has ended, the correlation passes run
   (section 3), then the CFAR (section 5.7), and then the detection frame is sent.
6. STATUS.DONE is set, PING_COUNT increments and STATUS.BUSY falls.
7. With CTRL.MAP_EN set, the map readout frames follow the detection frame. They may overlap the capture of the
   next ping, and the passes of that ping wait until the readout has finished.

The map readout takes 8 x (1 + 2 x 1,024) = 16,392 bytes, or 32,784 core cycles at one byte per host_clk cycle,
plus about 5% for interleaved monitor frames. A ping that computes any bin captures at least 1,032 samples
(121,260 core cycles with the default NCO word), so with the default NCO word the passes never wait for a readout.
A full ping at N = 6,144 lasts 6,144 x 117.5 = 721,920 cycles of capture plus about 487,600 cycles of detection
as measured at 19 lanes (section 11.2), about 1,210,000 core cycles or 10.3 ms.

2 Signal processing overview
============================

Each transmit sample is one chip of the code times a carrier at a quarter of the sample rate, so the reference is
+chip, 0, -chip, 0 on consecutive samples and the correlator only adds and subtracts. A target at half-chip lag b
returns the code starting at sample 4b, stretched in time by (1 + a) where a is the Doppler scale. Hypothesis h
assumes a = -1.4% + 0.4% x h (h = 0 to 7). The resampler replays the window at each hypothesis so that the
stretched echo lines up with the unstretched reference, and each correlator lane integrates one lag. The I and Q
sums of a lag give one magnitude, and the magnitudes form map row h.

The background template is a per-sample average over earlier pings. It absorbs ringdown of the transducer and
reflections that do not move, and the difference between a sample and its template word is what the window, the
monitor and the correlator see.

3 Correlator and sizing
=======================

3.1 Lanes and passes
--------------------

ECR_LANES, written L below, is the number of correlator lanes. It is a package parameter in rtl/ecr_pkg.sv, legal
from 16 to 48, never overridden at an instance, and every unit is written for any value in that range.
The design is built with ECR_LANES = 19, the lane count at which the two levels came nearest the planned 31,000
cells at first synthesis (31,076, section 13). Every figure below that depends on the lane count is given as a
formula and evaluated at 19 lanes, and at 32 and 48 lanes where they show the scaling.

A pass computes L consecutive lags of one hypothesis. Pass p of a hypothesis has first lag L0 = p x L, and lane k
computes bin b = L0 + k. The number of bins of a ping depends on its window length N::

    n_bins = clamp(floor((N - 1032) / 4) + 1, 0, 1024)
    P      = ceil(n_bins / L)                          passes per hypothesis

The bound keeps every computed bin inside the window. The echo of bin b starts at sample 4b, and its last
reference sample at the largest stretch lies at 4b + 1,015 x 1.014 = 4b + 1,029.2, with two more interpolation
taps beyond it, so the last tap index is 4b + 1,031 and must be below N. N = 6,144 gives 1,024 bins, N = 2,048
gives 255, and N below 1,032 gives none. With no bins there are no passes, the CFAR run only clears the detection
list, and the detection frame is its header alone. With CTRL.MAP_EN the eight map row frames are then sent as
their headers alone (the interface, section 4.2). Bins of n_bins and above are never written, and the CFAR and the
map readout never read them. This keeps the data of an earlier, longer ping out of the detections of a shorter
one.

Hypotheses run in the order h = 0 to 7, and for each the passes run in the order p = 0 to P - 1. The sequencer
runs one pass at a time and starts the next pass after the previous one has written its last map word.

3.2 Drift and pass offset
-------------------------

The resampled stream of a pass is broadcast to every lane, and lane k uses stream samples i = 4k to 4k + 1,015.
The stream is therefore S = 1,016 + 4 (L - 1) samples long. Because the whole stream is scaled by (1 + a), lane k
sees lag 4 L0 + 4k (1 + a) rather than 4 (L0 + k), and the error grows across the pass to 4 (L - 1) abs(a), which is
1.01 samples at 19 lanes and 1.74 at 32. The start of every pass is offset by half that drift. The stream position
of sample i is then 4 (L0 + k) + j (1 + a) + a (4k - 2 (L - 1)) for lane k and reference index j, so no lane is
more than 2 (L - 1) abs(a) from its bin, which is 0.50 samples at 19 lanes, 0.87 at 32 and 1.32 at 48. The
reference model uses the same positions (section 5.4).

3.3 Cycle budget
----------------

The pass and detection times follow from the stream length. Their budget is given in the following table. The
fill and drain figures (12 and 18 cycles) are allocations for the window port and read registers, the
interpolation pipeline with its two-stage multiply, the two-level broadcast, the last accumulate, the magnitude
and the map port registers. The bench measures a pass of S + 17 cycles (section 11.1). The CFAR budget covers one
map cell per cycle (8 x 1,024 = 8,192 cycles), the row fills and the longest detection frame (65 bytes,
130 cycles) with more than a factor of two in hand.

==============================================  ========================  =========  =========  =========
Item                                            Formula                   L = 19     L = 32     L = 48
==============================================  ========================  =========  =========  =========
Window read start and resampler fill            12                        12         12         12
Stream samples S                                1,016 + 4 (L - 1)         1,088      1,140      1,204
Broadcast, last accumulate, magnitude, map      18                        18         18         18
One pass                                        S + 30                    1,118      1,170      1,234
Passes per hypothesis at 1,024 bins             ceil(1,024 / L)           54         32         22
All passes                                      8 x P x (S + 30)          482,976    299,520    217,184
CFAR and detection frame (budget)               20,000                    20,000     20,000     20,000
Window end to last detection byte               sum of the two above      502,976    319,520    237,184
Detection limit                                 320,000 x 32 / L          538,947    320,000    213,333
==============================================  ========================  =========  =========  =========

Every pass stays below the specification's 1,250 cycles for any lane count up to 52, since S + 30 <= 1,250 for 4
(L - 1) <= 204. The detection limit is 320,000 cycles at 32 lanes and scales as 32 / L, but the detection time
does not scale exactly. The stream extension of 4 (L - 1) samples per pass adds about 32,000 cycles whatever the
lane count, ceil(1,024 / L) wastes lanes where L does not divide 1,024, and the CFAR budget is fixed. With the
20,000-cycle CFAR budget the scaled limit holds from 16 to 28 lanes and at 32, and it is missed at 29 to 31 and
above 32. At 48 lanes the passes alone take 217,184 cycles, above the scaled 213,333. At 19 lanes the budget of
the 432 passes of a full window leaves a margin of 35,971 cycles, and the measured detection time (section 11.2)
leaves about 51,300.

4 Memories
==========

All ten memories are RM_IHPSG13_1P_512x64_c2_bm_bist macros (784.48 x 191.34 um, 150,102 um\ :sup:`2` each,
pins on one long edge, Metal1 to Metal4 blocked) behind ecr_sram. A_DLY is tied to 1 and the BIST inputs are
tied to 0. A macro reads at the clock edge where enable is 1 and write is 0. A_REN is 1 only in such a cycle,
because the macro draws clock power for a read enable even while it is not enabled. The data is valid at DOUT
after that edge and is loaded at the next edge into a register beside the macro, with no logic between DOUT and
that register. The read register is clocked only in that cycle and holds its word until the next read of its
macro. Each window and map macro takes its enable, write, address, write data and mask straight from a set of
port registers beside it. The set loads the request of the one unit that uses the macro in that cycle (the
capture or the resampler for the window, the magnitude, the CFAR or the host for the map), because no two of them
access a macro in the same cycle. The address and write data registers are clocked only when a request is
presented, and the enable and write registers in every cycle, so that the macro is enabled only in the cycle
after a request. The write mask has a 1 for every bit to be written. Lane l of a 64-bit word is
bits [16 l + 15 : 16 l], and every word holds four 16-bit values.

The organisation is given in the following table.

=========  ================================  ===================================================================
Instances  Contents                          Location of value n (template, window) or row r, bin b (map)
=========  ================================  ===================================================================
u_tpl0..2  template T, unsigned 12.4         macro n / 2,048, address (n mod 2,048) / 4, lane n mod 4
u_win0..2  window D, signed 16-bit           word w = n / 4, macro w mod 3, address w / 3, lane n mod 4
u_map0..3  magnitude M, unsigned 16-bit      macro r / 2, address (r mod 2) x 256 + b / 4, lane b mod 4
=========  ================================  ===================================================================

Per sample, the capture reads one template word, writes the updated template lane with a masked write when the
update applies, and writes the difference into its window lane with a masked write. The template address depends
only on the sample index, so the read is issued before the sample arrives. Interleaving the window words over
three macros places any two adjacent words in different macros, so the four taps of an interpolation, which span
at most two adjacent words, are held in two different read registers. The resampler reads a window word only when
its span needs a word that the read register of its macro does not hold (section 5.4), and the window is never
written while a pass runs. The magnitude unit writes one map lane per finished lag with
the value replicated in all four lanes and a mask on the one written. The CFAR and the map readout read the map
after the passes. The map is never cleared, and bins of n_bins and above keep old contents.

5 Arithmetic
============

This section gives every operation of the data path bit-exactly. The reference model and the RTL implement these
rules, and the testbench compares against the model. Division by a power of two is an arithmetic shift, that is,
floor division. round(v) is floor(v + 0.5). saturate16 limits a value to -32,768 .. 32,767.

5.1 NCO and sample timing
-------------------------

The NCO is a 32-bit phase accumulator. On every core edge it adds NCO_FREQ, whose default 0x022DC0D1
(36,552,913 = round(2\ :sup:`32` / 117.5)) gives 1 MS/s. The west output register adc_clk_q loads the most
significant bit of the new phase. A tick is a core edge at which adc_clk_q goes from 0 to 1. With the default word
adc_clk is high for 58 or 59 cycles and low for 58 or 59 cycles, and ticks are 117 or 118 cycles apart. The phase
is 0 after reset.

On the tick edge that starts a ping the phase is loaded with 0x80000000 instead of the sum. adc_clk_q is 1 on that
edge in either case. Sample n of a ping is the conversion started by tick n (n = 0 at the first tick of the ping).
The fixed phase makes the pattern of 117- and 118-cycle intervals, and so the position of every sample relative to
tx_en, the same in every ping.

tx_p, tx_n and tx_en are loaded on the tick edge from a decision made in the cycle before, so they change on the
same core edge as adc_clk rises. The ADC converts on the rising edge of adc_clk and presents its result within
14 ns. The west capture register loads adc_data and adc_ovr on the fourth core edge after the tick edge (the tick
edge is edge 0).

5.2 Transmit code
-----------------

The code is the m-sequence c[m], m = 0 to 126, of a 7-bit Fibonacci LFSR s[6:0] that starts at 7'h7F. For each
chip the output is s[6], and the state then becomes {s[5:0], s[6] ^ s[5]}. An output of 1 is chip +1 and 0 is
chip -1. The first 16 chips are 1111111000000100 (1 for +1), and the sequence holds 64 ones and 63 zeros.

Transmit sample j (0 to 1,015) uses chip c[j / 8]. The value is +chip for j mod 4 = 0, -chip for j mod 4 = 2 and
0 for odd j. tx_p is 1 for +1, tx_n is 1 for -1, and both are 0 for 0 and outside the transmit. tx_en is 1 for
j = 0 to 1,015. Every nonzero sample is followed by a zero sample, so tx_p and tx_n are never both high and never
switch from one to the other without one sample of both low.

5.3 Capture and template update
-------------------------------

For sample n with ADC code x (12-bit offset binary) and overrange bit o::

    T  = template[n]                      unsigned 12.4, 16 bits
    X  = x * 16
    D  = saturate16(X - T)                to the window, lane n, and to the monitor
    k  = TPL_SHIFT + 1                    1 .. 8
    d  = lfsr[k-1:0]                      dither, state before this sample's step
    T' = clamp(T + ((X - T + d) >>> k), 0, 65535)

T' is written back when CTRL.TPL_UPDATE_EN is set and o is 0. Otherwise the template word is not written. An
overrange sample still produces D and sets STATUS.OVR.

The dither makes the update unbiased. Without it a 12.4 template with k = 8 stops moving while abs(X - T) is below
2\ :sup:`k` = 256, that is 16 LSB of the ADC, and a fixed reflection of that size would never be removed. With d
uniform over 0 to 2\ :sup:`k` - 1 the expected step is (X - T) / 2\ :sup:`k` exactly. A constant input 10 LSB
above a template of 0x8000 decays in expectation to 160 x (1 - 2\ :sup:`-8`)\ :sup:`700` = 10 units of
1/16 LSB after 700 pings at k = 8, which is within the 1 LSB that the bench case for reflections requires.

The dither LFSR is 16 bits wide with the taps x\ :sup:`16` + x\ :sup:`14` + x\ :sup:`13` + x\ :sup:`11` + 1. Its
reset value is 16'hACE1, and one step is::

    fb = r[15] ^ r[13] ^ r[12] ^ r[10]
    r  = {r[14:0], fb}

The LFSR steps once for every captured sample of every ping, whether or not the update is enabled, and only rst_n
resets it. Its first states are 0xACE1, 0x59C3, 0xB387 and 0x670F, and its period is 65,535.

5.4 Resampler
-------------

The stream of a pass for hypothesis h and first lag L0 has S = 1,016 + 4 (L - 1) output samples y[i],
i = 0 to S - 1. Positions are signed values in units of 2\ :sup:`-16` sample::

    step_h = [64618, 64881, 65143, 65405, 65667, 65929, 66191, 66454]   round(65536 * (1 + a_h))
    pos_i  = 4 * L0 * 65536 - 2 * (L - 1) * (step_h - 65536) + i * step_h
    q      = pos_i >>> 16                 may be negative
    mu     = (pos_i >>> 12) & 15
    y[i]   = saturate16((c0 * x[q-1] + c1 * x[q] + c2 * x[q+1] + c3 * x[q+2] + 128) >>> 8)

x is the window D of the ping, and a tap index outside 0 to N - 1 reads as 0. The coefficients are Catmull-Rom
weights at t = mu / 16, scaled so that 1.0 is 256::

    c0 = round(256 * (-t^3 + 2 t^2 - t) / 2)
    c2 = round(256 * (-3 t^3 + 4 t^2 + t) / 2)
    c3 = round(256 * (t^3 - t^2) / 2)
    c1 = 256 - c0 - c2 - c3

Evaluated, the rule gives the values in the following table, which the RTL holds as a case statement.

===  ====  ====  ====  ====     ===  ====  ====  ====  ====
mu   c0    c1    c2    c3       mu   c0    c1    c2    c3
===  ====  ====  ====  ====     ===  ====  ====  ====  ====
0    0     256   0     0        8    -16   144   144   -16
1    -7    253   10    0        9    -14   122   166   -18
2    -12   247   23    -2       10   -11   100   186   -19
3    -16   237   39    -4       11   -9    79    205   -19
4    -18   222   58    -6       12   -6    58    222   -18
5    -19   206   78    -9       13   -4    40    236   -16
6    -19   186   100   -11      14   -2    23    247   -12
7    -18   166   122   -14      15   0     9     254   -7
===  ====  ====  ====  ====     ===  ====  ====  ====  ====

The two words that hold the four taps lie in two different window macros. Each window macro's read register keeps
the last word read from that macro, and the resampler records that word's address with a valid bit, which is
cleared at the start of every pass. A macro is enabled only when the span needs a word from it that its read
register does not hold. Positions rise through a pass, so each window word is read once, and a pass of S samples
makes about S (1 + a) / 4 + 2 reads instead of 2 S, 269 to 278 at S = 1,088. The resampler sends its S samples
on S consecutive cycles, with no gap inside a pass.

5.5 Correlator
--------------

Lane k (0 to L - 1) applies reference index j (0 to 1,015) to stream sample i = 4k + j with chip c[j / 8], the
same sequence as the transmit. Because 4k is a multiple of 4, j mod 4 equals i mod 4::

    i mod 4 = 0:  I += chip * y
    i mod 4 = 1:  Q += chip * y
    i mod 4 = 2:  I -= chip * y
    i mod 4 = 3:  Q -= chip * y

I and Q are 26-bit signed accumulators. They start from 0 at j = 0, that is, the first active sample loads +y or
-y. Each takes 508 nonzero terms of at most 32,768, so abs(I) and abs(Q) stay below 508 x 2\ :sup:`15` =
16,646,144 < 2\ :sup:`24`, which fits 25 bits. The result of lane k is (I, Q) after j = 1,015, and it belongs to
bin L0 + k. Results of bins at n_bins and above are dropped.

Inside the partition the sample is broadcast through two register levels, with one register per group of 8
lanes, sign-extended so that no net drives more than 16 accumulator bits. The add or subtract control is
registered one cycle ahead, so that each adder sees a registered operand and carry-in. Each accumulator has its
own ecr_clock_gate, open on its active samples only. A lane's chip and active flag are those of the previous lane
delayed by 4 samples, taken from a shift register of 4 L stages fed by the m-sequence generator inside the
partition. Results leave on one 52-bit bus ({I[25:0], Q[25:0]}) in lane order, one every 4 cycles, each a fixed
number of cycles after the lane's last sample i = 4k + 1,015. A new pass can start as soon as the previous pass's
last sample has been sent.

5.6 Magnitude
-------------

The magnitude is an alpha-max-plus-beta-min estimate with 1 and 3/8::

    A  = |I|,  B = |Q|                    27-bit unsigned
    mx = max(A, B),  mn = min(A, B)
    m  = mx + (mn >> 2) + (mn >> 3)
    M  = min(m >> MAG_SHIFT, 65535)

M is written to map row h, bin L0 + k.

5.7 CFAR and detection list
---------------------------

The CFAR visits rows r = 0 to 7 in order and, in each, bins b = 0 to n_bins - 1 in order. With M[r][b] the map and
clamp(x) = min(max(x, 0), n_bins - 1)::

    S      = sum over d = 3 .. 10 of M[r][clamp(b - d)] + M[r][clamp(b + d)]
    detect = M[r][b] * 256 > CFAR_ALPHA * S
             and M[r][b] > CFAR_MIN
             and (r == 0 or M[r][b] > M[r-1][b])
             and (r == 7 or M[r][b] >= M[r+1][b])

Each side has a guard of 2 bins and 8 training bins. CFAR_ALPHA is a 4.4 fixed-point factor, so the test compares
M against CFAR_ALPHA / 16 times the mean of the 16 training bins (the default 0x40 is 4.0). The comparison across
rows makes each detection a local maximum in Doppler, with ties going to the lower row.

Detections are appended in visiting order. The first 16 are kept with row, bin and magnitude. A total count of all
detections saturates at 255, and STATUS.DET_OVF is set when the total exceeds 16. When the next CFAR run starts,
the list, both counts and DET_OVF are cleared, and the list is refilled.

6 Clocks
========

The design has one functional core clock, a forwarded half-rate clock and an asynchronous SPI clock. The clocks
are given in the following table. The SDC names are fixed, because the sign-off limits use them.

=========  ============================================================  ========  ======  ========================
SDC clock  Source                                                        Period    Mode    Setup uncertainty
=========  ============================================================  ========  ======  ========================
core_clk   port clk                                                      8.51 ns   func    0.256 ns
host_clk   generated on output port host_clk, core_clk divided by 2      17.02 ns  func    0.511 ns
spi_clk    port spi_sck, asynchronous to core_clk                        100 ns    func    3.0 ns
scan_clk   port clk                                                      40 ns     shift   1.2 ns
=========  ============================================================  ========  ======  ========================

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. host_clk is the output of a divide-by-2
register clocked by core_clk. It drives only the host_clk pad. Every east output is a core_clk register that
loads on the core edge where host_clk rises. The SPI registers are clocked by spi_sck through ecr_clock_mux, which
selects clk in test mode.

The only crossings are between the SPI and core domains, and they use two schemes:

- A write is passed as a request toggle through ecr_sync into the core. The SPI domain loads the address and data
  on the same edge as it flips the toggle and holds them until a later frame loads new ones, at least 950 ns
  later. The core takes the write within 51 ns, so it reads them as static values once it has seen the toggle.
- A read is passed as a read toggle through ecr_sync after the address byte. The core loads the register value
  into a holding register and answers by setting its ready toggle equal to the read toggle. The SPI domain
  synchronises the ready toggle through ecr_sync on spi_sck and, at the 16th edge, loads the holding register into
  its shift register if the two toggles are equal, or 0x0000 if they are not.

In mode func the two domains are asynchronous clock groups. In mode shift they are one clock (section 8).

6.1 Clock gates
---------------

Register banks that load under one condition and hold otherwise are clocked through ecr_clock_gate. A gate is
opened by every condition under which its bank loads, so that it serves every user of the bank, and its enable is
a register of its own unit or a shallow function of such registers. The test enable of every gate is scan_en, so
all gates are open in scan shift. Every gate is also open while its unit's reset is low: the simulation models of
the kit's flops clear only on a falling edge of the reset or on a clock edge while it is low, and the core reset
can start low at power-on with no falling edge. Beside each gated bank an assertion requires the bank's next
state to equal its present state in every cycle in which its gate is closed, so a gate that misses one of its
users fails the testbench.

The gated banks of the top are given in the following table. Counted with temporary counters in the RTL's run
test=workload, the gates of the capture, monitor, register file, transmit unit, CFAR, host and ports are open in
under 4% of the core cycles each, and those of the resampler, the magnitude's result bank and the sequencer's time
counters in 49 to 59%, about the share of the cycles in which the passes run.

=============  ===============================================  ======  =========================================
Unit           Bank                                             Flops   Gate opens on
=============  ===============================================  ======  =========================================
ecr_capture    template initialisation address                  9       template initialisation
ecr_capture    sample index and window position                 24      stage 7 of each sample
ecr_capture    template read register, one per macro            3 x 64  the cycle after a read of that macro
ecr_capture    update pipeline, stages 3 to 6                   117     its own stage of each sample
ecr_monitor    index and data of each of the two stages         2 x 21  the stage's input valid
ecr_regfile    configuration registers, CTRL among them         82      a register write
ecr_regfile    PING_COUNT                                       16      STATUS.DONE being set
ecr_sequencer  configuration copied at arm                      48      the cycles in which a ping can be armed
ecr_sequencer  bin count                                        11      ARMED
ecr_sequencer  pass position and longest pass                   30      the start of the passes and each pass end
ecr_sequencer  pass and detection time counters                 48      while each counter runs
ecr_sequencer  DETECT_CYCLES                                    32      the end of the detection frame
ecr_tx         sample and code position                         17      NCO ticks
ecr_resampler  position, addresses and held words               114     pass setup and the position stream
ecr_resampler  pipeline, one gate a stage (8 gates)             500     the valid of the stage before
ecr_resampler  window read register, one per macro              3 x 64  the cycle after a read of that macro
ecr_magnitude  pass context                                     18      the pass start
ecr_magnitude  result bank and three stages                     208     the pass, and each stage's valid
ecr_cfar       start delay, walkers, read pipes, window         583     while a walker runs
ecr_cfar       slot data, one per macro                         3 x 64  the cycle after a read of that slot
ecr_cfar       test stages and detection list                   628     a candidate, a local maximum, a detection
ecr_host       detection-list index and entry                   33      a detection frame
ecr_host       map readout, fetch address and value             85      map start, readout and each fetch
ecr_core       window port address, one per macro               3 x 9   a capture or resampler request
ecr_core       window port write data and lanes, one per macro  3 x 20  a capture write
ecr_core       map port address and write data, one per macro   4 x 29  a magnitude, CFAR or host request
ecr_core       map read register, one per macro                 4 x 64  the cycle after a read of that macro
=============  ===============================================  ======  =========================================

The NCO, the synchronisers, the reset synchroniser, the SPI registers, the host_clk divider, the west capture
register, the transmit and east output registers and every state machine and valid flag stay on the ungated
clock, as do the map and window ports' enable and write flags, which must fall after each request. No gate adds a
cycle to a pass, to the detection time or to the echo monitor (section 11).

The partition gates its broadcast side in the same way. The input register loads valid samples only, and the
broadcast register, the reference code counters and the lane delay line are clocked while a sample arrived within
the last 4 L - 1 cycles, so the line stays open for its 75 stages after the stream ends and every lane's active
flag clears before it stops (the design review, case P5). The group copies of the broadcast sample and the lane
controls run one cycle behind it, and the result token only while it moves. The accumulators keep their own
gates, open on their lane's active samples. An assertion requires every lane to have drained when the line stops.

7 Resets
========

7.1 rst_n
---------

rst_n is the only reset of the core domain. There is no software reset. rst_n asserts asynchronously in both
domains. What it does is given in the following table.

===================  =====================================================================================
Domain               Effect of rst_n
===================  =====================================================================================
core                 Asserted at once through the asynchronous clear of ecr_reset_sync. Released on the
                     second core edge after rst_n rises. Every core register takes its reset value, the
                     ping in progress is abandoned, and host_clk and every east, west and south output
                     register go to 0.
SPI                  Every SPI register is cleared at once: bit counter, shift register, held address and
                     data, request and read toggles, and the ready synchroniser. Released when rst_n
                     rises.
SRAM contents        Not reset. The template is rewritten after release (section 7.3). The window and the
                     map keep old contents, which no later ping reads before rewriting them.
===================  =====================================================================================

The core ignores any toggle edge that occurs while it is in reset or in the first 4 core cycles after release.
Its last-seen toggle values follow the synchronised toggles without acting on them, so a frame that overlapped
the reset can neither write a register nor start a read.

rst_n must be low for at least 16 core cycles (136 ns). Because assertion is asynchronous, no clock edge is needed
while rst_n is low. Sixteen cycles is twice the longest clocked sequence that a reset restarts in the core, which
is 8 cycles: the 2 stages of ecr_reset_sync, the 2 stages of the request toggle synchroniser and the 4-cycle
absorption window. An SPI frame that began before the pulse loses its earlier edges and ends short, so it has no
effect.

7.2 SPI frame reset
-------------------

spi_cs_n high clears the SPI bit counter and shift register asynchronously, since spi_sck does not run between
frames. It touches nothing else. The request and read toggles, the held address and data and the ready
synchroniser keep their values, because the core may still be sampling them after the last SCK edge of a frame.
spi_cs_n has no effect on the core domain. In test mode the frame reset is held off, so that the SPI shift
register and bit counter can be scanned.

The minimum high time of spi_cs_n is 200 ns (2 SCK periods at 10 MHz). Any high level clears the counter and
shift register. The minimum exceeds the 6 core cycles (51 ns) within which the core takes a write, so the next
frame begins after the previous write has taken effect.

7.3 Template initialisation
---------------------------

After every release of the core reset the sequencer writes 0x8000 (mid-scale, 2,048.0 in 12.4) to all four lanes
of all 512 words of u_tpl0, u_tpl1 and u_tpl2, the three macros in parallel. This takes 512 core cycles
(4.36 us). STATUS.INIT_BUSY is 1 from reset. It falls on the 512th core edge after the core leaves reset,
counting the edge on which host_clk first rises as edge 1. A START written meanwhile is ignored. Without the
initialisation the template would start from the random power-up contents of the macros, and an error of half the
ADC range (2,048 LSB) needs ln(2,048) / -ln(1 - 2\ :sup:`-8`) = 1,948 pings at k = 8 to decay to 1 LSB.

8 Modes
=======

The design has two modes for timing and test. They are given in the following table.

======  =========  =======  ========================================================================
Mode    test_mode  scan_en  Behaviour
======  =========  =======  ========================================================================
func    0          0        normal operation, both held by case analysis
shift   1          free     scan shift (scan_en = 1) and capture (scan_en = 0), one clock on clk
======  =========  =======  ========================================================================

test_mode is a static pin. When it is 1, ecr_clock_mux moves the SPI registers onto clk, ecr_reset_sync passes
rst_n straight through without synchronising, and the SPI frame reset is held off. Every flop then shifts and
captures on clk, and rst_n controls every reset directly. scan_en selects the scan path of every scan flop,
opens every ecr_clock_gate through its test enable, and switches host_data[3:0] to the scan outputs at the pads.

In the shift SDC only test_mode is held by case analysis. scan_en stays free, so that both the shift paths and
the capture paths are timed at 40 ns, and no asynchronous exception separates the SPI and core registers, which
are on one clock in this mode.

Full scan uses sg13g2_sdfrbp flops in 4 chains, inserted by the flow. Chains enter on adc_data[3:0] and leave on
host_data[3:0]. Chains 0 and 1 pass through ecr_corr by the partition's two-bit ports scan_in and scan_out (bit c
for chain c), which its RTL declares (scan_out tied to 0 until insertion). Chains 2 and 3 hold top flops only.
The stitching divides the flops so that the four chains come within 10% of each other. No chain ends on the
first stage of a synchroniser. The SRAMs are not scanned, and their BIST is not used.

9 Floorplan
===========

9.1 Core and die
----------------

The core is square. Its utilisation of 53% counts the SRAMs, the ecr_corr outline and the top's standard cells,
without fill and decap, as a macro-level tool sees it. The floorplan derives the core side and the partition
outline from the synthesised netlists of both levels::

    ecr_corr outline = ecr_corr cell area / 0.55
    core side        = sqrt((SRAM area + ecr_corr outline + 1.08 x top cell area) / 0.53)
    ecr_corr width   = core side - 1,682.7 um
    ecr_corr height  = ecr_corr outline / ecr_corr width

Cell areas count each flop at the area of its scan flop, because scan replacement follows the floorplan, and the
factor 1.08 allows for the top's placement repair and clock tree. The 1,682.7 um are the widths across the core
beside the partition: the west strip (156 um), five columns of 191.34 um, three 10 um gaps at the backs of the
columns, the channel (220 um), the east strip (160 um) and 150 um of rows with two 5 um halos in front of column 4.
The core side is rounded up to 30.24 um (whole rows and sites), the width down to a site and the height up to a
row.

The kit places the pads 140 um in from the die edge, inside the seal ring and bond pads. The pads are 180 um deep,
and about 60 um are kept for the core ring, so each side of the die adds about 140 + 180 + 60 = 380 um to the core.

The figures are given in the following table. Before synthesis they were estimated at 32 lanes from 12,000
partition cells and 19,000 top cells at about 26 um\ :sup:`2` a cell. The placement record, Placement of both
levels, gives the floorplan's figures for the 32-lane netlists. At 19 lanes the partition has about 40% fewer
cells than at 32 (section 13), so the outline and the core shrink, and their figures are the ones that the
placement record gives for the 19-lane netlists.

=====================================  ==============================  ==============================
Item                                   Estimate, 32 lanes              Placement record, 32 lanes
=====================================  ==============================  ==============================
SRAM, 10 x 784.48 x 191.34 um          1.501 mm\ :sup:`2`              1.501 mm\ :sup:`2`
ecr_corr outline                       about 520 x 1,100 um            464.16 x 1,111.32 um
ecr_corr outline area                  0.57 mm\ :sup:`2`               0.516 mm\ :sup:`2`
Core side                              2,200 um                        2,147.04 um
Die side                               2,960 um                        2,910.60 um
=====================================  ==============================  ==============================

9.2 Macro columns
-----------------

The SRAMs stand upright (rotated, 191.34 um wide and 784.48 um tall) in five columns of two, one macro against the
north core edge and one against the south edge. This leaves a west-to-east corridor of 2,200 - 2 x 784.48 = 631 um
across the middle of the core. Each column faces its pins toward logic and never toward another macro or the
partition. The columns and regions are given from west to east in the following table, with x the distance of the
west edge from the west core edge for the estimated 2,200 um core (section 9.1). The floorplan places the
columns from the core side that it derives.

=======  ========================  =================================================================  =========
x (um)   Region                    Contents                                                           Pins face
=======  ========================  =================================================================  =========
0        west strip, 150 um        ADC input registers, NCO, capture, subtractor, template update
150      column 1                  u_tpl0 (north), u_tpl1 (south)                                     west
351      column 2                  u_tpl2 (north), u_win0 (south), back to back with column 1         east
542      channel, 220 um           window port and read registers, u_tpl2 read and write registers,
                                   resampler
762      column 3                  u_win1 (north), u_win2 (south)                                     west
953      centre, 695 um            ecr_corr against the back of column 3 (outline of section 9.1,
                                   from the south edge), then 150 um of rows in front of column 4
                                   for the map port and read registers and ecr_magnitude. Sequencer,
                                   SPI and register file near the north pads, transmit near the
                                   south pads.
1,648    column 4                  u_map0 (north), u_map1 (south)                                     west
1,849    column 5                  u_map2 (north), u_map3 (south), back to back with column 4         east
2,040    east strip, 160 um        CFAR and detection list, host interface, east output registers
=======  ========================  =================================================================  =========

Every SRAM pin edge has at least 150 um of standard-cell rows in front of it. Column 1 faces the 150 um west
strip, columns 2 and 3 face the 220 um channel from both sides, column 4 has the 150 um that set the partition
width, and column 5 faces the 160 um east strip. The read registers must sit within about 100 um of DOUT
(section 11.6), and the rows also carry the port registers that drive the pins of the window and map macros.
The west strip, the channel and the east strip are kept below 50% density and carry banks of spare gates and
flops placed after global placement, for the late change (section 12).

9.3 Monitor corridor
--------------------

The echo monitor runs along the corridor from the west capture register to the east output registers, north of
the partition, where the corridor (y = 784 to 1,416 um) is clear of it above y = 1,100 um. The path is about
2,100 um long and is cut by two repeater registers into three segments of about 700 um (section 11.3). The
template macros and the subtractor sit at the west end of this line, which pins them to the west strip and the
first two columns.

10 Clock and power structure
============================

10.1 Clock tree
---------------

The clk pad sits on the north side above the centre region. The clock tree root is placed at the core centre,
which is about 1,100 um from the farthest register in each direction. Every clock gate is a sink of the tree and
drives a subtree of its own, which the tree builder balances against the ungated leaves. Leaf buffers are
sg13g2_buf_4 and every other tree buffer sg13g2_buf_8, with no dummy loads; a tree of sg13g2_buf_16 throughout
drew 30 mW of release 1.2's 79 mW. SRAM clock pins hang on the register tree, not on a separate macro tree. Each
macro has a clock buffer of its own beside its clock pin, fed from the lowest net above the clock gate of its
read registers on the path to the earliest of them whose arrival at A_CLK leads every read register by 5% of its
latency, late at the slow corner and early at the fast one. The macro therefore sees every edge and is clocked
no later than its read registers, and clock skew never shortens the SRAM read path. The clock gates raise the
mean arrival of the core clock's registers (2.47 ns at the slow corner on the closed top), and the tree builder
leaves the free leaves of the port registers earlier than that by up to 0.76 ns. Each port register's leaf is
therefore extended by a chain of sg13g2_buf_4 beside its registers, one buffer at a time, until every port
register of the leaf arrives within 0.2 ns below the mean on the placement's estimate; sign-off holds the port
registers within 0.5 ns of the mean at every corner. The clock gates of the
partition are part of its own tree, which is built of the same buffers. The SPI clock enters on spi_sck and reaches the SPI registers through ecr_clock_mux, and host_clk leaves
from its divide-by-2 register straight to the east pad.

10.2 Power grid
---------------

Each side's VDD and VSS pads feed a core ring on TopMetal1 and TopMetal2. TopMetal2 straps run north to south and
TopMetal1 straps run east to west over the whole core. Metal5 straps cross the SRAM supply pins over each SRAM.
Over ecr_corr the top lays no TopMetal1 of its own, and its TopMetal2 straps drop onto the partition's TopMetal1
pins. The partition grid is Metal1 rails and TopMetal1 straps, which are also its supply pins. Both top layers run
against the kit's preferred routing directions (TopMetal1 vertical, TopMetal2 horizontal), which the kit's rules
allow for power.

Where a TopMetal2 line is wider than 5 um and runs beside another TopMetal2 line for more than 50 um, the two are
kept at least 5 um apart (the kit's rule TM2.bR). This applies to ring segments and straps alike and is checked on
the final layout by the project's own script.

The static IR drop limit of 3% per rail is divided between the levels, because their drops add. The top is
allowed 2.0% (24 mV of a 1.20 V supply) and the partition 1.0% (12 mV), each measured from its own supply pins.

11 Timing and cycle budgets
===========================

11.1 Pass
---------

A pass is budgeted at S + 30 core cycles, 1,118 at 19 lanes, against the specification's 1,250 (section 3.3). The
bench reports it as PASS_CYCLES, counted from the edge that presents the first window read of the pass to the edge
that writes its last map word, for the longest pass of a ping. The workload run of the testbench measures 1,105
cycles at 19 lanes, which is S + 17 and includes the window and map port registers and the two-stage resampler
multiply.

11.2 Detection
--------------

The time from the last window write of a ping to its last detection byte in the east output register is
8 x P x (S + 30) plus the CFAR and frame. At 19 lanes the budget is 502,976 cycles and the specification's bound
is 320,000 x 32 / 19 = 538,947 cycles (section 3.3). The workload run of the testbench measures about 487,600
cycles (DETECT_CYCLES), which meets the bound.

DETECT_CYCLES is E - C - 3 core cycles, with C the core edge that captures the ping's last sample and E the edge
that loads its last detection byte into the east output register. Edge C + 3 writes the last window word. The
register is loaded on edge E + 1.

11.3 Echo monitor latency
-------------------------

The monitor latency is counted in core edges from the edge that loads the west capture register to the edge that
loads the monitor header into the east output register. The specification allows 9. The steps are given in the
following table.

==========  ===========================================================================================
Edge        Action
==========  ===========================================================================================
0           sample loaded into the west capture register (the template word was read before, because
            its address is the sample index)
1           difference and saturation registered beside the template read registers
2, 3        two repeater registers along the corridor
4           host framing, monitor ahead of other traffic
5 to 8      monitor header in the east output register
==========  ===========================================================================================

The header can load at edge 5 at the earliest. The east output register loads only on edges where host_clk rises,
which adds at most 1 edge. A byte of a detection or map frame that framing committed to that edge delays the
header by one more host_clk cycle, 2 edges. The latency is therefore 5 to 8 edges, and the testbench measures 6.
Monitor frames cannot queue behind each other, since a frame takes 6 core cycles and samples are at least 117
cycles apart.

11.4 Host bus
-------------

The east outputs are launched on the core edge where host_clk rises and are captured by the host at the next
rising edge of host_clk, 2 core cycles later. With the output delay of 7.5 ns to host_clk at its pin and the setup
uncertainty of 0.511 ns, the data path may lag the clock path by at most 17.02 - 7.5 - 0.51 = 9.0 ns. Data and
clock leave through the same pad cell type from registers on the same edge, so their delays largely cancel. Hold
against the same host_clk edge is met by delay on the data side.

11.5 West and south ports
-------------------------

adc_clk, tx_p, tx_n and tx_en change at most once every 58 core cycles, and the ADC data is taken exactly 4 core
edges after the edge that raises adc_clk. The west and south ports are therefore timed as multicycle paths of 4
(hold 3) with 14 ns of external delay. Each side keeps 4 x 8.51 - 14 - 0.26 = 19.8 ns for its internal path. The
kit's slow-corner tables give about 4.2 ns for sg13g2_IOPadOut16mA into 10 pF and about 0.2 ns for sg13g2_IOPadIn,
so each side has more than 10 ns of margin (estimate). Testbench assertions check that the capture edge and the
pin changes follow the stated cycles.

11.6 SRAM read
--------------

The read path from the macro clock to its read register holds about 0.85 ns of slack at the slow corner
(estimate). It is 8.51 ns less 0.26 ns uncertainty, 6.77 ns of access (6.45 ns from the kit's slow-corner table at
0.1 ns clock slew and 10 fF load, with the 5% derate), about 0.33 ns of scan flop setup and about 0.3 ns for the
wire and the clock-path derate. The figure holds only when the macro and its register are clocked together and
the register sits within about 100 um of DOUT. Placement moves every read register to its DOUT pin, and the
SRAM read paths are then absent from the worst placed paths (the placement record). On the routed top of release
1.2 every read register sits directly on its DOUT pin's net, at most 46.9 um away, and sign-off's slack of these
paths at the slow corner is 1.089 to 1.233 ns at eight macros. At u_tpl0 and u_win1 it is 0.656 and 0.769 ns,
because their macro clocks arrive later than their read registers' (the design review, case A8). The pin inputs of the window and map macros come from port registers beside them (section 4), so
their paths hold no logic.

11.7 SPI
--------

SPI inputs and spi_miso have 40 ns of external delay against spi_clk (100 ns). Each internal path therefore has
100 - 40 - 3 = 57 ns, far more than a pad, the clock mux and one flop need.

12 Late change
==============

After first sign-off the template update must skip samples within a programmable number of bins of a detection of
the previous ping. This is built as a functional ECO on the signed-off database and is not part of the RTL
described above. The echo of a detection at bin b covers samples 4b to 4b + 1,030, so a sample in bin s is skipped
when b - g <= s <= b + 257 + g, with g the programmable guard. The compare sits beside the detection list in the
east strip and checks one detection per core cycle, well within the 117 cycles of a sample, and one skip bit per
sample is carried west along the corridor in registered stages to the template write enable. Register address
0x0A is kept free for the guard field.

The skip must be suspended by a register bit, off after reset, while the host learns the empty scene. Without it
ringdown and fixed reflections can never be learned from a cold start, because a detection near bin 0 protects
its own samples in every ping (the design review, case C1).

13 Size
=======

The cell counts of the first synthesis are given in the following table (the record First synthesis and the
lane count). Cells are counted without buffers, tie cells, pads and SRAMs, and the top was synthesised with
ecr_corr as a black box.

==============  ===============  ===============  ===============  ===============
Level           Cells, 19 lanes  Flops, 19 lanes  Cells, 32 lanes  Flops, 32 lanes
==============  ===============  ===============  ===============  ===============
ecr_corr        9,127            1,661            14,925           2,638
frontage_ecr    21,949                            21,879
Sum             31,076                            36,804
==============  ===============  ===============  ===============  ===============

The partition grows by about 440 cells a lane. Against the plan of 12,000 and 19,000 cells, the partition at
19 lanes is about 2,900 cells smaller and the top about 3,000 larger, mainly in the resampler and in the CFAR with
its detection list.

At 19 lanes the four scan chains average about 1,255 flops. Chains 0 and 1 pass through ecr_corr, chains 2 and 3
hold top flops only, and the stitching balances the four to within 10% of each other (section 8).

14 Metal-only change: overrange interrupt
=========================================

14.1 Function
-------------

The host must learn of ADC overrange without polling STATUS, so that it can lower the pulser drive before the next
ping. CTRL bit 7 becomes OVR_IRQ_EN, and host_irq is the registered level (STATUS.DONE and CTRL.IRQ_EN) or
(STATUS.OVR and CTRL.OVR_IRQ_EN). The register and its timing are given in the interface, section 9. The change
is taken as it would be on a part whose base layers are fixed. It is built on the late change's final database
from the spare cells already placed there, and only Metal1 to Metal5 and Via1 to Via4 change. Every cell, filler
and tie keeps its master, place and orientation, and TopMetal1, TopMetal2, their vias and every layer below
Metal1 stay as they are, the Activ and GatPoly fill included. The RTL and the reference model change by a patch
applied after the late change's (eco/ovr_irq.patch).

14.2 Bank and spare cells
-------------------------

No spare bank stands near the register file. The nine banks lie at the centres of the west strip, the channel
and the east strip, at 20%, 50% and 80% of the core height. The register file, the SPI block and host_irq's
register lie in the centre region above the partition, between x = 1,480 and 1,800 um and y = 1,470 and 1,660 um.
The distances to the two nearest banks are given in the following table.

=========================  ==================  ==================================================
Bank                       Place, um           Distance to the register file and host_irq, um
=========================  ==================  ==================================================
channel, corridor          1,040, 1,425        510 to 760
east strip, corridor       2,388, 1,425        590 to 840
=========================  ==================  ==================================================

The channel's corridor bank is used, because every net of the change is shorter from there and the SPI block,
which drives the written data bit, lies on its side. The change takes eight of the bank's 44 cells. The functions
are given in the following table.

======================  ======================================================================================
Spare cell              Function
======================  ======================================================================================
sdfrbpq_1               OVR_IRQ_EN register
mux2_1                  its next state: wr_data[7] while the CTRL write strobe is low, else its own output
nand2_1 (three)         NAND of STATUS.DONE and IRQ_EN, NAND of STATUS.OVR and OVR_IRQ_EN, and their NAND,
                        the level of host_irq
inv_1, a21oi_1          read-back of bit 7 into the inverted read terms ahead of read_hold[7]
nand2_1                 gate area for the antenna rule on the tapped CTRL read decode (section 14.4)
======================  ======================================================================================

The old AND of host_irq's level is a nand3 that also takes the host slot, since the east output register loads
only where host_clk rises. Its slot input is kept, and its other two inputs, which took DONE and IRQ_EN, both take
the new level. No gate is left unconnected. The spare flop takes its clock, reset and scan enable from the
nearest leaf of the core tree's ungated part with at most seven sinks and a flop B whose scan input comes straight
from another flop's Q through buffers or delay cells alone, within 270 um of the flop, never from the CTRL flops'
leaf about 600 um away, so that no clock wire is stretched far and no other sink moves much in time (the design
review, case M2, whose 740 um stub scales to about 12 ps of wire delay at 270 um). On release 1.3's late change
that is clknet_leaf_12_core_clk_regs, 262 um from the bank with two sinks. It is stitched into the scan chain just ahead of B, so
that the link into it keeps the clock skew that it had to B, and the chain grows by one flop.

14.3 Long nets
--------------

Nine nets run between the register file and the bank, from 670 to 850 um each. They are the three inputs of the
level (DONE, IRQ_EN, OVR), the level back to the nand3, the CTRL write strobe and wr_data[7], the CTRL read
decode and the inverted read terms of bit 7 into the bank, and the joined terms back to read_hold[7]. The taps use
existing nets only. The write strobe is taken at the fanout buffer with four loads rather than at its twin with
eight, whose fanout would then break the kit's limit of 8, and the read decode is the buffered decode that the
read-back of IRQ_EN already uses (the design review, case M1). The worst slew on these nets at the slow corner is
1.29 ns (a21oi_1 into 840 um), against the kit's limit of 2.51 ns, and every load stays within the cells' limits,
so no spare inverter pair is needed as a repeater. The figures are those of the record Metal-only change.

14.4 Antenna rule
-----------------

A diode cannot be added. The first route of the tapped read decode left a long Metal3 segment on the a21oi input
before the net reached its driver in a higher metal, with an antenna ratio of 251 against 200. The free inputs of
one more spare nand2_1 of the bank join the net, which adds gate area near the violating pin, and the net is
routed again. The spare's output stays open.

14.5 Read crossing
------------------

The read-back adds the bank's gates and about 1.7 mm of wire to every path from read_addr to read_hold[7]. At the
late change's bound of one core cycle, that path had +0.052 ns, and the change costs it about 4.4 ns at the slow
corner. The bound is pessimistic for this pair of registers. read_addr and read_toggle are launched by the same
spi_sck edge at time t. The first stage of u_read_sync takes the toggle at a core edge E no earlier than
t + L(toggle) - L(stage), with L the clock arrival at each register. read_hold loads on the second core edge after
it, E + 2T, where T = 8.51 ns. read_addr therefore reaches read_hold in time when::

    d(read_addr to read_hold) + setup <= 2T - (L(stage) - L(read_hold)) - (L(read_addr) - L(read_toggle))

On the late change's layout the two skews are at most 0.023 ns and 0.017 ns without derates. The 5% cell and net
derates are applied to the parts of the two trees that the registers do not share, since the shared part
carries one edge to both, as the timer removes common path pessimism within one clock. On the change's layout
the skews are then at most 0.125 ns and 0.048 ns at the slow corner, 0.173 ns together (``make
check-ovr-read-skew``). Taken on the whole latencies, which counts the shared tree and the clock pad early for
one register and late for the other, the sum would read 0.517 ns. The change's functional constraints bound
only the paths from read_addr to read_hold at 2 x 8.51 - 0.50 = 16.52 ns. Every other crossing keeps its bound of one core cycle, and the closed
top's and the late change's constraints are unchanged. An assertion in ecr_spi, added by the change's patch,
requires read_addr to be unchanged for the two core edges before every load of read_hold. Every testbench run on
the RTL checks it, and the run ovr_irq reads at 18 phases of spi_sck to the core clock (the design review, case
M1). The gate-level runs cannot check it, because the flat netlists hold no ecr_spi.
