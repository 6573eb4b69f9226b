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
sg13g2_IOPadOut16mA, and there are no bidirectional or tri-state pins.

Each I/O cell has a 70 x 70 um bond pad of the flow's platform (bondpad_70x70) placed against its outer edge. The
kit's DRC deck reports about 675 markers of its recommended rule Pad.fR (a metal exit from a pad opening of at
least 7 um, on Metal2 to TopMetal2) where the bond pad's metal meets the I/O cell's. They lie inside the kit's own
cells, which sign-off treats as black boxes whose inside it does not judge, and Pad.fR is a recommendation rather
than a rule, so sign-off lists the markers in a note and does not count them. The pad and bond pad geometry is the
kit's and the platform's, unchanged by this design.

The specification allows 3% of static IR drop per rail, 2.0% of it in the top and 1.0% in the partition. Sign-off's
static analysis in the recorded make signoff (commit d565d19) read, for the top fed at its four supply pads
per rail, 1.08% on VDD (13.0 mV) and 0.68% on VSS; and for the partition, fed over its 15 TopMetal1 pin shapes per
rail with ideal supplies, 0.035% on VDD and 0.042% on VSS. The top's analysis counts the partition's current only
as far as its Liberty and the configured macro power state it. The pads' own current and IOVDD and IOVSS, which
feed no logic cell, were not analysed. No dynamic drop and no electromigration of signal wires was analysed; the
project's check-em judges the supply grid's DC current density (worst 56.3% of the limit, top Metal1).

2 Package and bond map
======================

The package is the QFN-64 of the previous part, 16 pins a side, with an exposed paddle. The VSS and IOVSS pads of
every side are down-bonded to the paddle, which is the only ground connection, so the paddle must be soldered to
board ground. This lets the west side, with 18 pads, use all 16 of its pins. Pins are numbered counter-clockwise
seen from the top, starting at the north end of the west side. The order of the pads within a side is set by the
floorplan, which places each down-bonded pad beside its supply partner (VSS beside VDD, IOVSS beside IOVDD).

On a side with fewer than 16 bonded pads, the pins are taken as spread evenly over the die side, and the pads are
bonded in order to the pins that lie closest to them in total, so that no two bond wires cross. The other pins of
that side are not connected.

The pad list is written from the routed top database by make pad-list and is kept as doc/pad_list.csv. Besides
the bond map it gives each pad's instance and the centres of the pad and of its bond pad in um. The bond map is
given in the following table. EP is the exposed paddle.

=====  ===============  ======  ====================
Pin    Pad              Side    Pad cell
=====  ===============  ======  ====================
1      adc_data[11]     West    sg13g2_IOPadIn
2      adc_data[10]     West    sg13g2_IOPadIn
3      adc_data[9]      West    sg13g2_IOPadIn
4      adc_data[8]      West    sg13g2_IOPadIn
5      adc_data[7]      West    sg13g2_IOPadIn
6      VDD              West    sg13g2_IOPadVdd
7      adc_data[6]      West    sg13g2_IOPadIn
8      adc_data[5]      West    sg13g2_IOPadIn
9      adc_data[4]      West    sg13g2_IOPadIn
10     adc_data[3]      West    sg13g2_IOPadIn
11     adc_data[2]      West    sg13g2_IOPadIn
12     IOVDD            West    sg13g2_IOPadIOVdd
13     adc_data[1]      West    sg13g2_IOPadIn
14     adc_data[0]      West    sg13g2_IOPadIn
15     adc_ovr          West    sg13g2_IOPadIn
16     adc_clk          West    sg13g2_IOPadOut16mA
17     not connected    South
18     not connected    South
19     not connected    South
20     not connected    South
21     not connected    South
22     not connected    South
23     not connected    South
24     not connected    South
25     VDD              South   sg13g2_IOPadVdd
26     tx_p             South   sg13g2_IOPadOut16mA
27     tx_n             South   sg13g2_IOPadOut16mA
28     tx_en            South   sg13g2_IOPadOut16mA
29     IOVDD            South   sg13g2_IOPadIOVdd
30     not connected    South
31     not connected    South
32     not connected    South
33     not connected    East
34     host_data[7]     East    sg13g2_IOPadOut16mA
35     host_data[6]     East    sg13g2_IOPadOut16mA
36     host_data[5]     East    sg13g2_IOPadOut16mA
37     host_data[4]     East    sg13g2_IOPadOut16mA
38     IOVDD            East    sg13g2_IOPadIOVdd
39     host_data[3]     East    sg13g2_IOPadOut16mA
40     host_data[2]     East    sg13g2_IOPadOut16mA
41     host_data[1]     East    sg13g2_IOPadOut16mA
42     host_data[0]     East    sg13g2_IOPadOut16mA
43     VDD              East    sg13g2_IOPadVdd
44     host_valid       East    sg13g2_IOPadOut16mA
45     host_frame       East    sg13g2_IOPadOut16mA
46     host_irq         East    sg13g2_IOPadOut16mA
47     host_clk         East    sg13g2_IOPadOut16mA
48     not connected    East
49     not connected    North
50     not connected    North
51     IOVDD            North   sg13g2_IOPadIOVdd
52     spi_sck          North   sg13g2_IOPadIn
53     spi_cs_n         North   sg13g2_IOPadIn
54     spi_mosi         North   sg13g2_IOPadIn
55     spi_miso         North   sg13g2_IOPadOut16mA
56     rst_n            North   sg13g2_IOPadIn
57     clk              North   sg13g2_IOPadIn
58     test_mode        North   sg13g2_IOPadIn
59     scan_en          North   sg13g2_IOPadIn
60     VDD              North   sg13g2_IOPadVdd
61     not connected    North
62     not connected    North
63     not connected    North
64     not connected    North
EP     VSS              West    sg13g2_IOPadVss
EP     IOVSS            West    sg13g2_IOPadIOVss
EP     VSS              South   sg13g2_IOPadVss
EP     IOVSS            South   sg13g2_IOPadIOVss
EP     IOVSS            East    sg13g2_IOPadIOVss
EP     VSS              East    sg13g2_IOPadVss
EP     IOVSS            North   sg13g2_IOPadIOVss
EP     VSS              North   sg13g2_IOPadVss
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

7 Resets and start-up
=====================

The chip has two resets, given in the following table with their minimum lengths. Both assert asynchronously, so
no clock edge is needed while they are asserted.

========  ========  ==========================  ===========================================================
Reset     Active    Minimum length              Clears
========  ========  ==========================  ===========================================================
rst_n     low       16 clk cycles (136 ns)      every register of the core and SPI domains
spi_cs_n  high      200 ns                      the SPI bit counter and shift register only (frame reset)
========  ========  ==========================  ===========================================================

The frame reset is held off in mode shift. The SRAMs are not reset. The design sets no order between VDD and
IOVDD, and the kit's pad cells set any such requirement. The start-up sequence is:

1. Hold rst_n low while the supplies and clk settle, and for at least its minimum length.
2. Release rst_n. The core leaves reset on the second clk edge, host_clk starts, and the template is initialised
   in 512 core cycles (4.36 us). STATUS reads 0x0004 meanwhile.
3. Poll STATUS until INIT_BUSY is 0, or wait 5 us.
4. Write the configuration registers, then CTRL with START set.

SPI frames that end while the core is in reset or in its first 4 cycles after reset are dropped (the interface
description, section 7). A frame started after step 2 is served. A reset at any later time abandons the ping in
progress, sets every output low, and discards the learned background.

8 Modes
=======

The chip has two modes, selected by the static pins test_mode and scan_en. They are given in the following table.

======  =========  ===============================  ==============  ==========================================
Mode    test_mode  scan_en                          clk             Use
======  =========  ===============================  ==============  ==========================================
func    0          0                                117.5 MHz       operation
shift   1          1 to shift, 0 for capture        up to 25 MHz    scan load, capture and unload
======  =========  ===============================  ==============  ==========================================

Mode func is entered by tying test_mode and scan_en low on the board, since neither pin has an internal pull. In
it the SPI registers run on spi_sck and rst_n reaches the core through its synchroniser. Mode shift is entered by
setting test_mode to 1 before the test and holding it there. The SPI registers then run on clk, rst_n resets every
flop directly, and scan_en selects the scan path and opens every clock gate. On leaving mode shift the flops hold
whatever was shifted in, so rst_n must be asserted before operation.

9 Scan access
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

10 Hand-off views
=================

make views writes the hand-off views of both levels from routed databases that already exist, and never runs a
layout stage. The top's views go to build/views/frontage_ecr and come from the closed top database,
build/frontage_ecr/12_eco.odb (the routed top after its hold ECO). The same top views of the late change go to
build/views/frontage_ecr-eco and come from its ECO database, build/eco/frontage_ecr/eco.odb (the specification's
section 12; make views-eco alone), and those of the metal-only change go to build/views/frontage_ecr-ovr from
build/ovr/frontage_ecr/ovr.odb (section 14; make views-ovr alone). That change's functional SDC view holds the
read bound of its own constraints after the late change's. The partition's go to build/views/ecr_corr and come from
build/ecr_corr/final.odb. The views are given in the following table, in which LEVEL is frontage_ecr or
ecr_corr, CORNER is slow, typ or fast, and MODE is func or shift.

========  =======================  ===================================  ==============================================
View      File                     Source                               Made by
========  =======================  ===================================  ==============================================
GDS       LEVEL.gds                build/LEVEL/final.gds                copy, at the top with seal ring and fill
LEF       frontage_ecr.lef         top database                         write_abstract_lef
LEF       ecr_corr.lef             build/ecr_corr/ecr_corr.lef          copy of the abstract that the top reads
Liberty   frontage_ecr_CORNER.lib  top database                         write_timing_model in mode func, arcs sorted
Liberty   ecr_corr_CORNER.lib      build/ecr_corr/ecr_corr_CORNER.lib   copy of the models that the top reads
Netlist   LEVEL.v                  level database                       write_verilog
SPEF      LEVEL_CORNER.spef        level database                       extract_parasitics, corner capacitance unit
SDC       LEVEL_MODE.sdc           constraints/LEVEL_MODE.sdc           copy
Pad list  pad_list.csv             top database                         flow/pad_list.py, top only
========  =======================  ===================================  ==============================================

The netlists carry the scan chains and no supply pins. Each corner's timing model is written in an OpenROAD
session of its own, because with several corners loaded every model would get the slow corner's clock-to-output.
The top's model is written from the functional SDC without set_driving_cell, since write_timing_model would count
the clock port's driving cell into every arc, and the board's drive is left to the reader of the model. There is
no model of mode shift. The platform's extraction rules hold a single process corner. The sign-off command extracts
with the same rules and states its corners in the capacitance unit of each SPEF file: 1.12 pF at the slow corner,
1 pF at the typical and 0.88 pF at the fast one. Each SPEF view is the level's one extraction with that unit, and
the top's timing model of each corner is written on its own file (flow/spef_corner.tcl).

The partition's models are the ones that the top's layout and sign-off read. Each corner's model is computed on
the partition's extraction with that corner's capacitance unit and with the platform's standard cell views, which
sign-off reads. Its input setup and hold constraints are tables over the slew at the pin, from 0.02 to 1.5 ns, and
include the derates of the partition's SDC, which write_timing_model leaves out of a constraint; its clock-to-output
arcs are nominal, and the reader's derates apply to them as to any cell arc. The partition's clock enters through an
sg13g2_buf_16 beside the pin, so the pin carries that buffer's input alone (0.018 to 0.020 pF with its wire, by corner) and the view's
lumped pin load equals the distributed one. The clock pin's arcs are computed at the slew that the top's last branch
buffer, an sg13g2_buf_8 beside the pin, gives it (0.039 ns slow, 0.027 ns typical, 0.020 ns fast), and a reader
must drive the pin the same way, since the first buffer's delay moves by about 0.6 ps for each ps of slew. The model
carries scan_en's setup and hold for mode shift, and a reader that holds scan_en low in mode func turns those arcs
off. make check-boundary-timing compares the top's slack through the models with flat timing of both netlists at
every pin of the partition (runs/partition_views.rst).

make views ran in the fresh clone of release 1.1's recorded make signoff (runs/closure_release_1_1.rst), for the
closed top, the partition and the ECO database; the pad lists of both top databases equal doc/pad_list.csv. The
host_clk figures below are of that run.
None of the views is committed. The partition's Liberty and LEF are read by the top's layout and sign-off, and the
top's Liberty is read back by make check-views-model, described below. No other view was read into another tool.

The top's timing model relates every output to clk. The forwarded clock host_clk has one rising-edge arc from clk,
whose rise and fall are host_clk's rising and falling outputs, each after the clk edge that launches it. The host
bus outputs have arcs from clk as well, and a reader times them against host_clk through the SDC view, which
defines host_clk as a generated clock on its port; the timer finds host_clk's latency through the model's arc.
The generated clock is left out while the model is written, because write_timing_model related the port's arcs to
host_clk itself and filled the edges that have no path with false figures. The release 1.0 model therefore had a
falling-edge arc of -8.40 to -7.25 ns at the fast corner, which OpenSTA drops on reading, leaving host_clk with no
latency (runs/views_top_model.rst). The arcs of each pin are written in a fixed order, so two runs on one
database give identical files.

The model's arcs are nominal delays at the late figure, since write_timing_model leaves the SDC's derates out. The
reader applies its own derates, such as those of the SDC view. On release 1.0's database the host bus had 8 to
85 ps less slack through the model than on the database with them, and up to 46 ps more without them, because the
model holds no early figures. The hold margin of the host bus is therefore taken from the chip's own sign-off, not from the model.
host_clk's arcs at the board load of 10 pF are given in the following table.

======  =========  =========
Corner  Rise (ns)  Fall (ns)
======  =========  =========
slow    7.047      6.722
typ     4.390      3.987
fast    3.066      2.686
======  =========  =========

make check-views-model reads each corner's model into OpenSTA in a wrapper netlist and compares every output arc
with the database at 3 and 10 pF. An arc may differ by at most 20 ps, and an arc that either side lacks fails. On
the closed top and the ECO database of release 1.1 every arc agreed within 0.1 ps. make check-views-model-bad shows the check
failing on a model with host_clk 100 ps late, and the arc sorting refusing release 1.0's host_clk arcs.

A missing source stops make views with the name of the file, and a newer source makes the views that read it
again. The views of any other top database are written with make views-top VIEWS_NAME=NAME VIEWS_DB=PATH, which
fills build/views/NAME with the same top views. VIEWS_GDS names its GDS where that is not final.gds beside the
database. The sign-off reports are no views, and the sign-off command writes them below build/signoff.
