==============================
frontage-ecr integration notes
==============================

1 Supplies and pads
===================

frontage-ecr runs from two supplies. VDD (1.20 V, 1.08 to 1.32 V over the corners) feeds the core, and IOVDD
(3.3 V, 3.0 to 3.6 V) feeds the pad drivers, so every signal pin is a 3.3 V CMOS level. VSS and IOVSS are the
returns. Each side of the die carries one pad of each supply, which feeds the core ring and the pad ring of that
side. The pads per side are given in the following table.

======  ===========  ===========  ==============  ===========  ===========
Side    Signal pads  Supply pads  Bonded to pins  Down-bonded  Unused pins
======  ===========  ===========  ==============  ===========  ===========
West    14           4            16              2            0
South   3            4            5               2            11
East    12           4            14              2            2
North   8            4            10              2            6
Total   37           16           45              8            19
======  ===========  ===========  ==============  ===========  ===========

All pads are 80 x 180 um cells of the kit's I/O library. Inputs use sg13g2_IOPadIn and outputs
sg13g2_IOPadOut16mA, and there are no bidirectional or tri-state pins. test_mode and scan_en have no internal pull
and must be tied low on the board for operation.

2 Package and bond map
======================

The package is the QFN-64 of the previous part, 16 pins a side, with an exposed paddle. The VSS and IOVSS pads of
every side are down-bonded to the paddle, which is the only ground connection, so the paddle must be soldered to
board ground. This lets the west side, with 18 pads, use all 16 of its pins. Pins are numbered counter-clockwise
seen from the top, starting at the north end of the west side. The order of the pads within a side is set by this
design, and the pad ring follows it, with each down-bonded pad placed beside its supply partner (VSS beside VDD,
IOVSS beside IOVDD).

The bond map is given in the following table. EP is the exposed paddle.

=====  ===============  ======  ====================
Pin    Pad              Side    Pad cell
=====  ===============  ======  ====================
1      adc_data[11]     West    sg13g2_IOPadIn
2      adc_data[10]     West    sg13g2_IOPadIn
3      adc_data[9]      West    sg13g2_IOPadIn
4      adc_data[8]      West    sg13g2_IOPadIn
5      adc_data[7]      West    sg13g2_IOPadIn
6      adc_data[6]      West    sg13g2_IOPadIn
7      IOVDD            West    sg13g2_IOPadIOVdd
8      VDD              West    sg13g2_IOPadVdd
9      adc_clk          West    sg13g2_IOPadOut16mA
10     adc_ovr          West    sg13g2_IOPadIn
11     adc_data[5]      West    sg13g2_IOPadIn
12     adc_data[4]      West    sg13g2_IOPadIn
13     adc_data[3]      West    sg13g2_IOPadIn
14     adc_data[2]      West    sg13g2_IOPadIn
15     adc_data[1]      West    sg13g2_IOPadIn
16     adc_data[0]      West    sg13g2_IOPadIn
17     not connected    South
18     not connected    South
19     not connected    South
20     not connected    South
21     not connected    South
22     not connected    South
23     VDD              South   sg13g2_IOPadVdd
24     tx_p             South   sg13g2_IOPadOut16mA
25     tx_n             South   sg13g2_IOPadOut16mA
26     tx_en            South   sg13g2_IOPadOut16mA
27     IOVDD            South   sg13g2_IOPadIOVdd
28     not connected    South
29     not connected    South
30     not connected    South
31     not connected    South
32     not connected    South
33     not connected    East
34     host_irq         East    sg13g2_IOPadOut16mA
35     host_data[0]     East    sg13g2_IOPadOut16mA
36     host_data[1]     East    sg13g2_IOPadOut16mA
37     host_data[2]     East    sg13g2_IOPadOut16mA
38     host_data[3]     East    sg13g2_IOPadOut16mA
39     IOVDD            East    sg13g2_IOPadIOVdd
40     host_clk         East    sg13g2_IOPadOut16mA
41     VDD              East    sg13g2_IOPadVdd
42     host_data[4]     East    sg13g2_IOPadOut16mA
43     host_data[5]     East    sg13g2_IOPadOut16mA
44     host_data[6]     East    sg13g2_IOPadOut16mA
45     host_data[7]     East    sg13g2_IOPadOut16mA
46     host_valid       East    sg13g2_IOPadOut16mA
47     host_frame       East    sg13g2_IOPadOut16mA
48     not connected    East
49     not connected    North
50     not connected    North
51     not connected    North
52     test_mode        North   sg13g2_IOPadIn
53     scan_en          North   sg13g2_IOPadIn
54     rst_n            North   sg13g2_IOPadIn
55     IOVDD            North   sg13g2_IOPadIOVdd
56     clk              North   sg13g2_IOPadIn
57     VDD              North   sg13g2_IOPadVdd
58     spi_sck          North   sg13g2_IOPadIn
59     spi_cs_n         North   sg13g2_IOPadIn
60     spi_mosi         North   sg13g2_IOPadIn
61     spi_miso         North   sg13g2_IOPadOut16mA
62     not connected    North
63     not connected    North
64     not connected    North
EP     VSS              West    sg13g2_IOPadVss
EP     IOVSS            West    sg13g2_IOPadIOVss
EP     VSS              South   sg13g2_IOPadVss
EP     IOVSS            South   sg13g2_IOPadIOVss
EP     VSS              East    sg13g2_IOPadVss
EP     IOVSS            East    sg13g2_IOPadIOVss
EP     VSS              North   sg13g2_IOPadVss
EP     IOVSS            North   sg13g2_IOPadIOVss
=====  ===============  ======  ====================

3 Board loads
=============

Every output is timed into a board load of up to 10 pF, and every input is timed as driven by a sg13g2_buf_4. The
kit's slow-corner table gives about 4.2 ns from the core side of the pad to the pin for sg13g2_IOPadOut16mA into
10 pF. A larger load slows every output and eats the margins of sections 4 and 5.

4 ADC and pulser
================

adc_clk is the ADC's convert clock. It runs continuously at the NCO rate (1 MS/s with the default word), high and
low for 58 or 59 core cycles each. The ADC must start a conversion on the rising edge of adc_clk and present its
result on adc_data and adc_ovr within 14 ns of that edge, and it must hold the result until at least 35 ns after
that edge at its own pin. The chip takes sample n as the conversion started by tick n of the ping. An ADC with
pipeline latency would therefore shift every range by its latency in samples.

The chip loads adc_data and adc_ovr on the fourth core edge after the edge that raises adc_clk, 34.04 ns later.
The loop from that edge back to the capture register is estimated in the following table for the slow corner.
No routed run has confirmed these figures yet.

=====================================================  ===========
Item                                                   ns
=====================================================  ===========
Clock tree, flop and sg13g2_IOPadOut16mA into 10 pF    6.0
Board, adc_clk out and data back                       1.0
ADC, edge to valid data                                14.0
sg13g2_IOPadIn, wire and setup, less the clock tree    1.0
Loop                                                   22.0
Available, 4 core cycles                               34.04
=====================================================  ===========

The timing constraints split this loop into two sides of 14 ns external delay each (the specification,
section 11.5). The board's two flight times and the ADC's delay together must stay below about 27 ns, which is
34.04 ns less the chip's own 7 ns (estimate).

tx_p, tx_n and tx_en change on the same core edge as adc_clk rises, and each state lasts one full sample (117 or
118 core cycles). tx_en is high for the 1,016 transmit samples of a ping. tx_p and tx_n are never high together,
and between any two nonzero samples there is one sample with both low, which gives the pulser about 1 us of dead
time. All three are low while rst_n is low, during a listen-only ping and between pings.

5 Host bus
==========

The east outputs are launched on the core edge where host_clk rises and are captured by the host on the next
rising edge of host_clk, 17.02 ns later. At the pins every change of host_data, host_valid, host_frame and
host_irq follows the rising edge of host_clk at which it is launched, and it is valid at least 7.5 ns before the
next rising edge. The host's setup time and the skew between the host_clk trace and the data traces must fit in
7.5 ns. The chip guarantees only that a change does not reach the pins before the launching edge of host_clk (0 ns
hold), so the host's hold time must be covered by the board, for example with data traces no shorter than the
host_clk trace. host_clk is the output of a divide-by-2 register and has a duty cycle close to 50%. The framing of
the bytes is given in the interface description, section 4.

6 SPI
=====

The SPI limits are given in the interface description, section 2.2. spi_sck may run up to 10 MHz. It is
asynchronous to clk and needs no relation to it. spi_miso is always driven, so it cannot share a line with another
slave's output without an external buffer.

7 Reset and start-up
====================

The design sets no order between VDD and IOVDD, and the kit's pad cells set any such requirement. The start-up
sequence is:

1. Hold rst_n low while the supplies and clk settle, and for at least 16 clk cycles (136 ns).
2. Release rst_n. The core leaves reset on the second clk edge, host_clk starts, and the template is initialised
   in 512 core cycles (4.36 us). STATUS reads 0x0004 meanwhile.
3. Poll STATUS until INIT_BUSY is 0, or wait 5 us.
4. Write the configuration registers, then CTRL with START set.

SPI frames that end while the core is in reset or in its first 4 cycles after reset are dropped (the interface
description, section 7). A frame started after step 2 is served. A reset at any later time abandons the ping in
progress, sets every output low, and discards the learned background.

8 Scan access
=============

Scan is full scan with 4 chains, inserted by the flow. The pins used are given in the following table.

==============  ===================  ==================================================================
Pin             Mode shift           Use
==============  ===================  ==================================================================
test_mode       1, static            SPI registers on clk, reset synchroniser bypassed, frame reset off
scan_en         1 shift, 0 capture   scan path select, test enable of every clock gate
clk             up to 25 MHz         shift and capture clock of every flop
rst_n           as needed            direct asynchronous reset of every flop
adc_data[3:0]   input                scan inputs of chains 0 to 3
host_data[3:0]  output               scan outputs of chains 0 to 3, selected at the pads by scan_en
==============  ===================  ==================================================================

Every port is timed in mode shift with 10 ns of input and output delay against the 40 ns scan clock. spi_sck is
not used in test mode. Chains 0 and 1 pass through ecr_corr, and chains 2 and 3 hold top flops only. At 19 lanes
the chains average about 1,255 flops and are balanced to within 10% of each other, so a load takes at most about
55 us at 25 MHz. The SRAMs are not scanned and their BIST inputs are tied off, so there is no memory test access.

9 Hand-off
==========

The Makefile builds the hand-off views from a clean checkout. They are listed in the following table. None has
been built yet.

=============  ==================================================================================
View           Contents
=============  ==================================================================================
GDS            full chip with both levels merged, pad ring, bond pads, seal ring and metal fill
LEF            abstract of the chip and of ecr_corr
Liberty        timing models of the chip and of ecr_corr at the slow and fast corners
Netlist        Verilog netlists of both levels as routed, with scan chains and supply connections
SPEF           extracted parasitics of both levels at the slow and fast corners
SDC            constraints of the chip for modes func and shift
Pad list       the bond map of section 2 with pad cells and sides
Reports        sign-off reports of the closed database and of the database after the late change
=============  ==================================================================================
