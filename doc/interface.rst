======================
frontage-ecr interface
======================

1 Ports
=======

frontage-ecr has 37 signal pads and 16 supply pads. The signal ports are given in the following table, in the
order of the top port list. Every output drives a board load of up to 10 pF. Input and output delays count from
the clock pin of the named clock. In mode shift every port is timed instead with 10 ns of input and output delay
against scan_clk.

=====  ===============  ===  ===================  =======  ==============================================================
Side   Port             Dir  Pad cell             Reset    Timing and use
=====  ===============  ===  ===================  =======  ==============================================================
West   adc_data[11:0]   in   sg13g2_IOPadIn                ADC code, offset binary. Input delay 14 ns to core_clk,
                                                           captured 4 core edges after the tick edge. adc_data[3:0]
                                                           are also scan inputs 0 to 3.
West   adc_ovr          in   sg13g2_IOPadIn                ADC overrange, timed as adc_data
West   adc_clk          out  sg13g2_IOPadOut16mA  0        ADC convert clock from the NCO. Output delay 14 ns over
                                                           4 core cycles.
South  tx_p, tx_n       out  sg13g2_IOPadOut16mA  0        Pulser drive pair. Output delay 14 ns over 4 core cycles.
South  tx_en            out  sg13g2_IOPadOut16mA  0        Transmit enable, timed as tx_p
East   host_data[7:0]   out  sg13g2_IOPadOut16mA  0x00     Host bus byte. Output delay 7.5 ns to host_clk at its pin.
                                                           host_data[3:0] are scan outputs 0 to 3 while scan_en is 1.
East   host_valid       out  sg13g2_IOPadOut16mA  0        A byte is on host_data, timed as host_data
East   host_frame       out  sg13g2_IOPadOut16mA  0        First byte of a frame, timed as host_data
East   host_irq         out  sg13g2_IOPadOut16mA  0        Interrupt, timed as host_data
East   host_clk         out  sg13g2_IOPadOut16mA  0        Forwarded clock, core_clk / 2 (58.75 MHz)
North  spi_sck          in   sg13g2_IOPadIn                SPI clock, up to 10 MHz, asynchronous to clk
North  spi_cs_n         in   sg13g2_IOPadIn                SPI select, active low. Input delay 40 ns to spi_clk.
North  spi_mosi         in   sg13g2_IOPadIn                SPI data in. Input delay 40 ns to spi_clk.
North  spi_miso         out  sg13g2_IOPadOut16mA  0        SPI data out, always driven, 0 outside a read data phase.
                                                           Output delay 40 ns to spi_clk.
North  rst_n            in   sg13g2_IOPadIn                Reset, active low, asynchronous assertion
North  clk              in   sg13g2_IOPadIn                Core clock, 117.5 MHz (8.51 ns)
North  test_mode        in   sg13g2_IOPadIn                Static test mode, 0 in operation
North  scan_en          in   sg13g2_IOPadIn                Scan enable, 0 in operation
=====  ===============  ===  ===================  =======  ==============================================================

The Reset column gives the level of each output while rst_n is low and until the first core edge after the core
leaves reset. Each side also carries one sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd and
sg13g2_IOPadIOVss. The pin assignment is given in the integration notes, section 2.

2 SPI
=====

2.1 Frame
---------

The SPI port is a slave in mode 0 (spi_sck idle low) that uses only the rising edge of spi_sck. The chip samples
spi_mosi on each rising edge and launches spi_miso on each rising edge, and the master samples spi_miso on the
next rising edge. Bits go most significant first. A frame is spi_cs_n low for exactly 32 rising edges of spi_sck.
Frame bit b is sampled by both sides at rising edge b + 1. The bits are given in the following table.

==========  ===========  =====================================  ===========================================
Frame bits  Sampled at   spi_mosi                               spi_miso
==========  ===========  =====================================  ===========================================
0           edge 1       rw (1 read, 0 write)                   0
1 to 7      edges 2-8    addr[6:0]                              0
8 to 15     edges 9-16   turnaround, ignored                    0
16 to 31    edges 17-32  write data [15:0], ignored for a read  read data [15:0], 0 for a write
==========  ===========  =====================================  ===========================================

Read data bit 15 is launched on edge 16 and bit 0 on edge 31. After edge 32 and while spi_cs_n is high, spi_miso
is 0.

A write takes effect in the register within 6 core cycles (51 ns) of edge 32. For a read the address is passed to
the core after edge 8, and the core copies the register value within 4 core cycles (34 ns) of edge 8. The value
read is the register contents at that moment. A read returns 0x0000 when the core has not answered by edge 16,
which happens only when the core was in reset (section 7). Reads have no side effects.

2.2 Timing
----------

The timing limits at the pins are given in the following table. They hold at every corner.

==================================================================  ========  ========
Parameter                                                           Min       Max
==================================================================  ========  ========
spi_sck period                                                      100 ns
spi_sck high time                                                   40 ns
spi_sck low time                                                    40 ns
spi_mosi setup to a spi_sck rising edge                             60 ns
spi_mosi hold after a spi_sck rising edge                           0 ns
spi_cs_n low to the first spi_sck rising edge                       50 ns
spi_cs_n high after edge 32                                         0 ns
spi_cs_n high time between frames                                   200 ns
spi_miso valid after a spi_sck rising edge                                    60 ns
spi_miso held after a spi_sck rising edge                           0 ns
==================================================================  ========  ========

At the 100 ns period the setup and hold limits of spi_mosi are the 40 ns input delay of the timing constraints,
so the master changes spi_mosi within 40 ns after a rising edge. A master that changes spi_mosi on the falling
edge instead meets the setup only with an spi_sck period of at least 120 ns plus twice its own output delay.
spi_sck must be low while spi_cs_n changes.

3 Registers
===========

3.1 Register map
----------------

Registers are 16 bits wide at 7-bit addresses. Unused bits read 0 and ignore writes. Unmapped addresses read 0
and ignore writes. The registers are given in the following table.

============  =================  =======  ======  ======================================================================
Address       Name               Access   Reset   Fields
============  =================  =======  ======  ======================================================================
0x00          ID                 RO       0xEC01  [15:0] design identifier
0x01          CTRL               RW       0x0024  [0] START, [1] CONTINUOUS, [2] TX_EN, [3] MON_EN, [4] MAP_EN,
                                                  [5] TPL_UPDATE_EN, [6] IRQ_EN
0x02          STATUS             RO, W1C  0x0004  [0] BUSY, [1] DONE (W1C), [2] INIT_BUSY, [3] OVR (W1C), [4] DET_OVF
0x03          WIN_LEN            RW       0x1800  [12:0] window length N in samples (6,144 after reset)
0x04          TPL_SHIFT          RW       0x0007  [2:0] template shift k - 1
0x05          NCO_FREQ_LO        RW       0xC0D1  [15:0] NCO word, low half
0x06          NCO_FREQ_HI        RW       0x022D  [15:0] NCO word, high half
0x07          MAG_SHIFT          RW       0x0008  [3:0] magnitude shift
0x08          CFAR_ALPHA         RW       0x0040  [7:0] CFAR factor, 4.4 fixed point
0x09          CFAR_MIN           RW       0x0100  [15:0] CFAR minimum magnitude
0x0A          reserved           RO       0x0000  kept for the guard field of the late change
0x10          N_BINS             RO       0x0000  [10:0] bins of the last ping
0x11          DET_COUNT          RO       0x0000  [4:0] detections kept, [15:8] detections in total, saturating at 255
0x12          PING_COUNT         RO       0x0000  [15:0] pings completed, wrapping from 0xFFFF to 0
0x13          PASS_CYCLES        RO       0x0000  [15:0] longest pass of the last ping, in core cycles, 0 after a ping
                                                  without passes (N_BINS 0)
0x14          DETECT_CYCLES_LO   RO       0x0000  [15:0] detection time of the last ping, low half
0x15          DETECT_CYCLES_HI   RO       0x0000  [15:0] detection time of the last ping, high half
0x20 + 2 i    DET_POS[i]         RO       0x0000  [14:12] row, [9:0] bin of detection i (i = 0 to 15)
0x21 + 2 i    DET_MAG[i]         RO       0x0000  [15:0] magnitude of detection i
============  =================  =======  ======  ======================================================================

STATUS reads 0x0004 after reset, because INIT_BUSY is set until the template initialisation ends (the
specification, section 7.3). PASS_CYCLES and DETECT_CYCLES are defined in the specification, sections 11.1 and
11.2. DETECT_CYCLES is a 32-bit count. DET_POS[i] and DET_MAG[i] read 0 for i at or above the kept count.

3.2 Fields
----------

The CTRL and STATUS fields are given in the following table.

=======================  =================================================================================
Field                    Meaning
=======================  =================================================================================
CTRL.START               Write 1 to arm a ping (section 3.3). Reads 0.
CTRL.CONTINUOUS          Arm the next ping when DONE is set
CTRL.TX_EN               Transmit the code. 0 gives a listen-only ping.
CTRL.MON_EN              Send a monitor frame for every captured sample
CTRL.MAP_EN              Send the map rows after the detection frame
CTRL.TPL_UPDATE_EN       Update the template from each sample without overrange
CTRL.IRQ_EN              Drive host_irq from DONE
STATUS.BUSY              1 from the accepted START until DONE is set
STATUS.DONE              Set on the second core edge after the edge that loads the last byte of the detection
                         frame into the east output register. Write 1 to clear.
STATUS.INIT_BUSY         1 while the template is being initialised after reset
STATUS.OVR               Set on the second core edge after the edge that captures a sample of a ping with
                         adc_ovr = 1. Write 1 to clear.
STATUS.DET_OVF           The last CFAR run found more than 16 detections. Cleared when the next CFAR run starts.
=======================  =================================================================================

WIN_LEN reads back as written. When it is latched at START it is limited to 16 to 6,144 and rounded down to a
multiple of 4, and N_BINS is computed from the result (the specification, section 3.1). TPL_SHIFT sets k from 1
to 8. The arithmetic that uses these fields is given in the specification, section 5.

3.3 When settings act
---------------------

A ping uses the configuration copied at the moment it is armed. Writes made later act at the next ping. A write
that sets CTRL.START arms the ping with the CTRL bits of that same write. The fields are grouped by the moment
they act in the following table.

====================================================================  =============================================
Fields                                                                Act
====================================================================  =============================================
WIN_LEN, TPL_SHIFT, MAG_SHIFT, CFAR_ALPHA, CFAR_MIN, CTRL.TX_EN,       copied when a ping is armed
CTRL.MON_EN, CTRL.MAP_EN, CTRL.TPL_UPDATE_EN
CTRL.IRQ_EN                                                           at once (host_irq follows)
CTRL.CONTINUOUS                                                       read when DONE is set
NCO_FREQ_LO, NCO_FREQ_HI                                              at once, each half separately
====================================================================  =============================================

The NCO runs continuously, so the two halves of NCO_FREQ must be written while no ping is armed or running. The
fixed phase load at the start of every ping makes a change between pings harmless. NCO_FREQ takes words from the
default to four times the default (0x08B70344, about 29 core cycles a sample). The default word gives the ADC's
1 MS/s, and the higher words are for test and are used by the testbench to shorten its runs. They keep adc_clk
edges at least 14 core cycles apart, which covers the four-cycle timing of the west and south pins, and every
monitor frame still leaves before the next sample. Lower words are not supported. A word of 0 gives no tick, and
the armed ping never starts.

The result registers are final when DONE is set. N_BINS is set when the ping is armed. PASS_CYCLES is cleared
after the capture and updated at the end of each pass. DET_POS, DET_MAG, DET_COUNT and STATUS.DET_OVF are cleared
when the CFAR starts and fill while it runs. DETECT_CYCLES keeps the value of the last ping until the next ping
ends its detection frame, so it never shows a ping in progress.

4 Host bus
==========

4.1 Signals and timing
----------------------

The host bus is an 8-bit output bus with a forwarded clock. host_clk is core_clk divided by 2. Its first rising
edge comes on the first core edge after the core leaves reset, and it then rises every 2 core cycles and runs
continuously. Every east output (host_data, host_valid, host_frame, host_irq) is a register that changes only on
the core edge where host_clk rises. The host samples them on the next rising edge of host_clk, and they are valid
at the pins at least 7.5 ns before that edge. One byte is sent per host_clk cycle at most, 58.75 Mbyte/s.
host_valid is 1 in each host_clk cycle that carries a byte, and host_frame is 1 on the first byte of each frame.
When no byte is sent the bus is idle: host_valid 0, host_frame 0 and host_data 0x00. Nothing is sent while the
core is in reset.

4.2 Frames
----------

Byte 0 of every frame is a header that names its kind. 16-bit values are sent high byte first. The frames are
given in the following table.

==========  ======================  ==============================================================================
Frame       Header                  Following bytes
==========  ======================  ==============================================================================
monitor     0x20 \| (n & 0x1F)      D[15:8], D[7:0] of sample n
detection   0x40 \| count           for each kept detection in list order: {row[2:0], 3'b000, bin[9:8]},
                                    bin[7:0], M[15:8], M[7:0]
map row     0x60 \| row             M[row][b][15:8], M[row][b][7:0] for b = 0 to n_bins - 1
==========  ======================  ==============================================================================

Headers therefore lie in 0x20 to 0x3F (monitor), 0x40 to 0x50 (detection, count 0 to 16) and 0x60 to 0x67 (map
row). A monitor frame is 3 bytes, a detection frame 1 + 4 x count bytes and a map row frame 1 + 2 x n_bins bytes.
A ping with no bins sends a detection frame of its header alone, and with MAP_EN eight map row frames of their
headers alone.

In every ping the detection frame is sent once after the CFAR. The monitor frame of the ping's last sample is
sent before it. With MAP_EN set the map row frames for rows 0 to 7 follow in order, after DONE has been set.

4.3 Priority and interleaving
-----------------------------

A monitor frame is sent ahead of any other traffic. It can interrupt a detection or map row frame between two
bytes. The interrupted frame then resumes with its next byte, with host_frame 0 and no new header. A monitor frame
is never interrupted, and its three bytes go out in three consecutive host_clk cycles. A receiver therefore
recognises a monitor frame by host_frame = 1 with a header from 0x20 to 0x3F, takes the next two valid bytes as its
D, and continues any interrupted frame with the valid bytes after them. Apart from monitor frames, the bytes of a
map readout follow in consecutive host_clk cycles, with at most 2 idle host_clk cycles between two rows. The bytes
of a detection frame can also be separated by idle cycles.

Detection and map row frames never interleave with each other. The map row frames of one ping always end before
the detection frame of the next ping, because that ping's passes do not start until the readout has finished.

5 Echo monitor
==============

With CTRL.MON_EN set, every captured sample n = 0 to N - 1 of a ping is sent as one monitor frame, in sample
order. D is the background-subtracted sample of the specification, section 5.3, a signed 16-bit value in units of
1/16 ADC LSB. The low five bits of n in the header let the host detect a lost frame.

The latency from the core edge that loads the sample into the west capture register to the edge that loads the
header into the east output register is at most 9 core edges (5 to 8 by design, the specification, section
11.3). At the default NCO word samples arrive at least 117 core cycles apart (29 at the largest allowed word),
and a monitor frame occupies 6, so monitor frames never wait for each other and take about 5% of the bus at
1 MS/s.

6 Interrupt
===========

host_irq is DONE and CTRL.IRQ_EN, registered like the other east outputs. It is a level. It rises on the first
host_clk rising edge after DONE is set, and it falls within 8 core cycles of edge 32 of the SPI frame that writes 1
to STATUS.DONE or clears CTRL.IRQ_EN.

7 Concurrent requests and resets
================================

The outcome of every case in which two requests meet on one register, bus or memory, or a reset meets a transfer,
is given in the following table. Where the table says the order is free, either outcome is correct and the
testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - SPI write of 1 to STATUS.DONE or STATUS.OVR in the core cycle in which the core sets that bit
     - The core wins and the bit stays set.
   * - SPI write to a read-only register or field while the core updates it
     - The write is ignored and the core's update stands.
   * - SPI read of a register in the cycle in which the core updates it
     - The read returns either the old or the new value, never a mix of the two. The order is free.
   * - Register reads during a ping
     - The values at the moment of the read are returned (section 3.3). DET_POS, DET_MAG, DET_COUNT and DET_OVF
       change while the CFAR runs. DETECT_CYCLES changes only when a ping ends its detection frame. Its two halves
       are read by two frames and are consistent when no detection frame ends between the two reads, which holds
       when both are read after DONE and before the next ping ends its detection frame.
   * - START while STATUS.BUSY is 1
     - START is ignored. The other CTRL bits of the write are stored and act at the next ping.
   * - START while STATUS.INIT_BUSY is 1
     - START is ignored. The other CTRL bits of the write are stored.
   * - START in the core cycle in which DONE is set
     - The START is either taken as the next ping or ignored. The order is free, and STATUS.BUSY shows the outcome.
   * - CTRL or a configuration register written in the core cycle in which DONE is set, with CTRL.CONTINUOUS set
     - The order is free. The next ping takes the old or the new value of each written register, and a write that
       clears CONTINUOUS arms one more ping or none.
   * - START while the map rows of the previous ping are still being sent
     - The ping is armed. Its capture and monitor frames run beside the map readout, and its passes wait until
       the readout has ended.
   * - Configuration write during a ping
     - The ping in progress is not affected. The value acts from the next ping (section 3.3).
   * - NCO_FREQ write while a ping is armed or running
     - Not supported. The sample timing of that ping is then undefined, and its results must be discarded.
   * - Monitor frame against a detection or map row frame
     - The monitor frame goes first, between two bytes of the other frame (section 4.3).
   * - Detection frame against map row frames
     - They never meet. Map row frames of ping P end before the passes of ping P + 1 start.
   * - rst_n during an SPI frame
     - The SPI domain is cleared at once and spi_miso goes to 0. The edges of that frame after the reset are
       counted as a new frame, which ends with fewer than 32 edges counted, so nothing is written. spi_miso can
       carry read data until spi_cs_n rises, and the master discards it.
   * - SPI frame whose edge 32 (write) or edge 8 (read) falls while the core is in reset or within its first 4
       cycles after reset
     - The write is dropped and the read returns 0x0000. For a toggle that flips in the last 2 core cycles of
       that window the order is free. The write then takes effect completely or not at all, and the read returns
       the register value or 0x0000.
   * - SPI frame that starts after the core's first 4 cycles after reset
     - Served normally. Writes during template initialisation are stored, except START, which is ignored.
   * - rst_n during a ping
     - The ping is abandoned. adc_clk, tx_p, tx_n and tx_en go low at once, and the east outputs go idle at once,
       which can cut a frame short. The host must discard a frame cut by reset. Registers take their reset values
       and the template is initialised again, so the learned background is lost.
   * - rst_n during template initialisation
     - The initialisation starts again from the first word after the core leaves reset.
   * - spi_cs_n high during a frame (short frame)
     - Nothing is written. A read that reached edge 8 makes the core copy the register, which has no effect on
       later frames. spi_miso is 0 while spi_cs_n is high.
   * - A read directly after a write or a read
     - The read returns the register value after the earlier frame, because the core completes a write within
       51 ns and the next frame's edge 8 comes at least 950 ns after edge 32.
   * - spi_cs_n high while the core runs a ping
     - No effect on the core.

A frame with more than 32 rising edges is outside this specification, and the testbench does not apply one.

8 Late change
=============

8.1 Template skip
-----------------

The late change keeps the template from absorbing a stationary target. In the patched design the capture does not
update the template word of a sample that lies close to a detection of the previous ping (the specification,
section 12). Everything above this section describes the frozen design and holds unchanged for the patched one,
except that address 0x0A holds the register below instead of the reserved entry of section 3.1.

The register is given in the following table.

============  =================  =======  ======  ======================================================================
Address       Name               Access   Reset   Fields
============  =================  =======  ======  ======================================================================
0x0A          SKIP_GUARD         RW       0x0000  [9:0] GUARD, the guard g in bins (0 to 1,023), [15] LEARN (1 suspends
                                                  the skip)
============  =================  =======  ======  ======================================================================

Bits [14:10] read 0 and ignore writes. SKIP_GUARD reads back as written in [15] and [9:0].

Sample n of a ping lies in bin s = n / 4 (rounded down), so s runs from 0 to N / 4 - 1. Its template word is not
written when LEARN is 0 and, for the bin b of any kept entry of the detection list (DET_POS[i] with i below the kept
count of DET_COUNT)::

    b - g <= s <= b + 257 + g

The window covers the whole echo of a target at bin b, samples 4b to 4b + 1,030 at the largest stretch, and g bins
on each side. A bin below 0 in the window has no effect. Otherwise the template is updated as the specification,
section 5.3, states, and a skipped sample behaves in every other respect like one that is updated: it produces its
D, the monitor frame and STATUS.OVR, and the dither LFSR steps for it. With an empty list, or with LEARN set, the
patched design behaves exactly as the frozen one.

The skip is seen at the ports only through the template, that is, in D of later pings (monitor frames) and in their
detections.

8.2 Detection list read
-----------------------

The CFAR run of every ping clears the detection list when it starts and refills it (section 3.3), after that ping's
capture has ended and before its DONE. The capture of the next ping starts after DONE in every mode: after a START
written while STATUS.BUSY is 0, after the automatic start of CTRL.CONTINUOUS, and while the map rows of the previous
ping are still being sent. The capture of ping P therefore always reads the list of ping P - 1. It follows that:

- nothing is skipped in the first ping after rst_n, since the list is cleared by the reset;
- nothing is skipped after a ping with no detection, and after a ping with no bins (N_BINS 0), whose CFAR run only
  clears the list;
- only the 16 kept entries count, and detections beyond them (STATUS.DET_OVF) protect nothing.

A change of WIN_LEN between pings needs no special handling. The list holds bins below N_BINS of the previous ping,
and each sample of the new ping is tested with its own bin, up to 1,535 at N = 6,144. When the new window is
longer, the window of a detection also covers bins beyond the old N_BINS. For example, a detection at bin 200 in a
ping of N = 2,048 and a guard of 4 make the next ping of N = 6,144 skip bins 196 to 461 (samples 784 to 1,847).
When the new window is shorter, the part of the window beyond it has no effect.

8.3 When SKIP_GUARD acts
------------------------

GUARD and LEARN are not copied when a ping is armed. The compare reads them while it prepares the skip bit of each
bin, and a write to SKIP_GUARD starts a new preparation of the bit that the capture takes next. The capture takes
the bit of bin 0 on the tick edge of sample 0 (the core edge that raises adc_clk for it) and the bit of bin s + 1
on the eighth core edge after the tick edge of sample 4s + 3, the last sample of bin s. A bin takes at least
116 core cycles at the largest NCO word that section 3.3 allows. A write to SKIP_GUARD applies to every bin whose
bit is taken 40 or more core cycles after the write has taken effect in the register (section 2.1), and to no bin
whose bit was taken before it. The outcome for each case is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - SKIP_GUARD written while STATUS.BUSY is 0
     - The new value applies to the whole of the next ping, because the frame that writes START comes at least
       950 ns (111 core cycles) later.
   * - SKIP_GUARD written during a ping but outside its capture (passes, CFAR, detection frame, or the wait for
       the first tick)
     - The new value applies to the whole of the next capture. A write within 40 core cycles of that capture's
       first tick edge may leave bin 0 with the old value.
   * - SKIP_GUARD written during a capture, as the host does in CTRL.CONTINUOUS
     - Bins taken before the write keep the old value, and bins taken 40 or more core cycles after it use the new
       one. The one bin between may take either skip bit. The order is free, and the testbench must accept both
       templates for its samples.
   * - rst_n during a capture
     - The ping is abandoned (section 7). SKIP_GUARD returns to 0x0000, the detection list is cleared and the
       template is initialised again, so the next ping skips nothing.

To learn an empty scene from a cold start, the host sets LEARN, runs pings until the template has settled (about
3 x 2\ :sup:`k` pings, with k = TPL_SHIFT + 1), and then clears LEARN. Without it a fixed reflection that is detected in
the first ping protects its own samples from then on and is never learned.

8.4 Resets
----------

rst_n clears SKIP_GUARD to 0x0000 together with every other core register (the specification, section 7.1). The SPI
frame reset (spi_cs_n high) clears only the SPI bit counter and shift register, so it never changes SKIP_GUARD. An
SPI frame that overlaps the end of rst_n follows section 7 like a write to any other register. After a reset that
ended a learning phase, LEARN is 0 and must be set again.

9 Metal-only change: overrange interrupt
========================================

9.1 Registers
-------------

The metal-only change lets the host learn of ADC overrange without polling STATUS, so that it can lower the
pulser drive before the next ping. It is built on the late change's design, and everything in sections 1 to 8
holds for it unchanged, except CTRL, which gains bit 7. The register is given in the following table.

============  =================  =======  ======  ======================================================================
Address       Name               Access   Reset   Fields
============  =================  =======  ======  ======================================================================
0x01          CTRL               RW       0x0024  [0] START, [1] CONTINUOUS, [2] TX_EN, [3] MON_EN, [4] MAP_EN,
                                                  [5] TPL_UPDATE_EN, [6] IRQ_EN, [7] OVR_IRQ_EN
============  =================  =======  ======  ======================================================================

OVR_IRQ_EN is 0 after reset, so CTRL still reads 0x0024. Bits [7:1] read back as written, bit 0 reads 0, and bits
[15:8] read 0 and ignore writes. The new field is given in the following table.

=======================  =================================================================================
Field                    Meaning
=======================  =================================================================================
CTRL.OVR_IRQ_EN          Drive host_irq from OVR
=======================  =================================================================================

OVR_IRQ_EN acts at once, like IRQ_EN (section 3.3). It is not copied when a ping is armed. A write that sets START
and OVR_IRQ_EN together arms the ping and sets OVR_IRQ_EN, as for every other CTRL bit of that write.

9.2 Interrupt
-------------

host_irq is the registered level (STATUS.DONE and CTRL.IRQ_EN) or (STATUS.OVR and CTRL.OVR_IRQ_EN), loaded like
the other east outputs. It rises on the first host_clk rising edge after its cause is set, that is, after DONE is
set at the end of a ping, or after OVR is set by a sample with adc_ovr = 1. It falls within 8 core
cycles of edge 32 of the SPI frame that removes the last cause. Each of these frames removes a cause:

- a write of 1 to STATUS.DONE or to STATUS.OVR;
- a CTRL write that clears IRQ_EN or OVR_IRQ_EN.

While the other cause holds, host_irq stays high. The host finds the cause by reading STATUS, clears it, and
lowers the pulser drive before it arms the next ping.

9.3 Concurrent requests and resets
----------------------------------

The rows of section 7 hold for the change. The cases that involve the new field are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write of 1 to STATUS.OVR in the core cycle in which the core sets OVR, with OVR_IRQ_EN set
     - The core event wins, as for DONE (section 7). OVR stays set and host_irq stays high, or rises at its next
       host_clk edge.
   * - CTRL write that clears OVR_IRQ_EN while OVR is set
     - OVR stays set and reads 1 in STATUS. host_irq falls within 8 core cycles of edge 32 unless DONE and IRQ_EN
       hold.
   * - CTRL write that sets START and OVR_IRQ_EN together
     - Both are taken. An overrange in that ping raises host_irq.
   * - rst_n while host_irq is high
     - host_irq goes low at once with the other east outputs. CTRL reads 0x0024 and STATUS 0x0004 after the
       reset, so host_irq stays low until a cause and its enable are set again.
   * - SPI access that starts in the first core cycle after reset ends
     - Served normally (section 7). Its edge 8 or edge 32 falls more than 4 core cycles after reset, so a write
       of OVR_IRQ_EN takes effect and a read returns the register value.
