..
   ============================================================================
   specification.rst : adapter datasheet, rules and derived margins
   ============================================================================

==========================================
Four-Port Gigabit RDMA Adapter
==========================================

-------------
Specification
-------------

The adapter moves data between controller memory and up to four acquisition
nodes without a CPU copy. Controller memory is reached through the host
bridge over a source-synchronous LVDS link, and each node over a reliable
transport on its own gigabit Ethernet port (RGMII). Every DMA is translated
through a memory key and stamped with a global epoch. An invalidate of a key
retires once no DMA stamped before it can still touch host memory, so one
fence retires a whole batch of invalidates.

The ports and registers, and the outcome wherever two requests can meet, are
given in the interface specification.


1 Device and Targets
====================

The image is built for the LFE5U-85F in the CABGA756 package. It is closed
on speed grade 8 first and then on grade 7, with the same pins, port rates,
link rate and fence bound. The device has 83,640 LUT4, 208 EBR of 18 Kb,
four PLLs and 365 user I/O.

The targets are listed below with their derivation.

======================================  =============================  ==========================================
Quantity                                Target                         Derivation
======================================  =============================  ==========================================
Ethernet rate                           4 ports, 1 Gb/s each way       RGMII at 125 MHz, both edges
Minimum frame rate                      1.488 Mframe/s per port        84 byte times per 64-byte frame
                                        and direction
Translation lookups, all misses         11.9 M/s                       8 port directions x 1.488 M
SRAM entry rate                         35 M entries/s                 100 MHz x 70 % / 2 words per entry
Core path                               5.12 Gb/s each way             64 bits x 80 MHz
Host link                               5.0 Gb/s raw each way          10 pairs x 500 Mb/s
Host payload                            4.0 Gb/s at most each way      sum of four ports
Fence retire                            2 us (160 core cycles)         after the last older DMA completes
Abort on a PHY or host link drop        100 us                         until every epoch of the slice is released
Logic                                   54,800 LUT4 (65.5 %)           unit budgets, section 4
Block RAM                               134 EBR (64.4 %)               unit budgets, section 4
I/O                                     about 170 of 365               section 3 (173 placed)
======================================  =============================  ==========================================

The grade-7 image keeps every pin and rate above. The core path is never
narrower than 64 bits at 80 MHz unless it is widened, because 64 bits at
64 MHz carry 4.1 Gb/s against 4.0 Gb/s of payload and its headers. The
grade-7 core keeps 64 bits at 80 MHz, and a path that does not close on
grade 7 is restructured further. The core is not widened and slowed, for
the reasons given in section 12.6. The golden fallback image in the
configuration flash is a grade-7 build.


2 Clocks
========

Three PLLs are used and the fourth is spare. Every clock below is its own
domain.

==================  =========  ===================================================  =========================================
Clock               Frequency  Source                                               Used by
==================  =========  ===================================================  =========================================
ref_clk             25 MHz     oscillator on LLC_GPLL0T_IN (bank 6)                 PLL_IO reference, reference monitor
ref_clk_global      25 MHz     PLL_IO CLKOS3 (VCO / 20) on a global network         PLL_CORE and PLL_HTX references,
                                                                                    1 us tick, ref_clk domain
core_clk            80 MHz     PLL_CORE, 25 / 5 x 16 = VCO 640 MHz, / 8             every core unit
gtx_clk             125 MHz    PLL_IO, VCO 500 MHz / 4                              RGMII transmit of all ports
sram_clk            100 MHz    PLL_IO, VCO 500 MHz / 5                              SRAM controller, forwarded SRAM clock
sram_clk_shift      100 MHz    PLL_IO, VCO 500 MHz / 5, delayed 20 x 250 ps         SRAM data pins and read capture
rx_clk[0..3]        125 MHz    PHY RXC on PCLKT pins                                RGMII receive of one port each
htx_eclk, htx_sclk  250, 125   PLL_HTX (VCO 500 MHz / 2) into the bank 2            host link transmit gearing and link layer
                    MHz        ECLKSYNCB, then CLKDIVF / 2
hrx_eclk, hrx_sclk  250, 125   forwarded clock on PCLKT7_1 into the bank 7          host link receive gearing and link layer
                    MHz        ECLKSYNCB, then CLKDIVF / 2
osc_clk             about      OSCG, 310 MHz / 8                                    reference monitor only
                    39 MHz
==================  =========  ===================================================  =========================================

The 80 MHz and 125 MHz clocks cannot share a VCO between 400 and 800 MHz, so
the core has its own PLL. Every PLL uses internal feedback. The pin of
ref_clk has a dedicated path into PLL_IO but none to a global buffer, so the
other PLLs take the 25 MHz copy made by PLL_IO over the PLL-to-DCC path. A
consequence is that a loss of lock of PLL_IO resets every domain. PLL_HTX is
placed at the upper right corner so that its output reaches the bank 2 edge
clock on dedicated routing. A clock that drives I/O cells, a gearbox, an
edge clock buffer or a PLL reference must reach it without general routing
in the routed design, because a fabric-routed I/O clock has no predictable
phase.

The SRAM clock is forwarded inverted through an ODDRX1F, so address and
control launched on a rising sram_clk edge reach the SRAM half a period
before its sampling edge. The input delays of the RGMII capture registers
are set with an explicit DEL_VALUE, because nextpnr ignores the DELAYG delay
modes, and the clock insertion delay is an assumed figure in the interface
budgets. The SRAM read capture has no delay element, and its timing is set
by the phase of sram_clk_shift alone (section 3.8).

Timers that carry a time requirement count a 1 us tick made from
ref_clk_global (ref_clk / 25), so they keep their time if the core clock is
changed for grade 7.

2.1 Clock Crossings
-------------------

Multi-bit values cross between unrelated clocks only as Gray-coded FIFO
pointers or through a handshake. The routed delay of every path into the
first synchronizer stage is bounded by one period of the faster clock of the
pair and is read from the routed timing report. The crossings are listed
below.

=====================  =====================  =================================================================
From                   To                     Mechanism
=====================  =====================  =================================================================
rx_clk[n]              core_clk               receive frame FIFO (Gray pointers), in-band status bits, receive
                                              clock count (Gray), counter snapshot handshake
core_clk               gtx_clk                transmit frame FIFO per port
core_clk               sram_clk               request FIFO, side reset
sram_clk               core_clk               response FIFO, write acknowledge count (Gray), heartbeat, alive
core_clk               htx_sclk               link transmit FIFO, mode and retrain bits, credit limits and
                                              training sequence number (bus handshake)
core_clk               hrx_sclk               receive enable and link reset bits
hrx_sclk               core_clk               link receive FIFO, status bus (handshake), heartbeat
hrx_sclk               htx_sclk               ack, nak and credit state (bus handshake)
htx_sclk               core_clk               session byte and acknowledge counts (bus handshake)
ref_clk_global         core_clk               1 us tick (toggle), reference loss
ref_clk, osc_clk       every domain           reset requests, reference monitor
=====================  =====================  =================================================================

The transfer between sram_clk and sram_clk_shift is not a crossing. Both
clocks are outputs of PLL_IO with the same divider and a fixed phase offset
(5 ns by default), so data passes between them in one edge without a
synchronizer. Three register paths are involved:

* read data, captured at the pins on the rising sram_clk_shift edge, into
  sram_clk on the following rising sram_clk edge,
* write data from sram_clk into the rising sram_clk_shift edge,
* the drive enable, on the same path as the write data.

Each path is a synchronous transfer between two related clocks and is timed
as such. Its setup relation is the phase gap to the next capturing edge, and
its hold relation is the gap to the capturing edge at or before the launch.
The crossing check of the release flow bounds the delay of the worst routed
path in each direction between sram_clk and sram_clk_shift, summed over the
steps that nextpnr reports for it, by the phase gap less 0.5 ns of skew
between the two global networks. The skew is an assumed figure, not one read from the routed
design. With the default offset of 5 ns the limit is 4.5 ns in both
directions, and a path above it fails the release. The generic bound of the
other pairs, the period of the faster clock (10 ns here), is not applied to
these paths. The hold relation is not computed by the check. It rests on the
launch coming 5 ns after the previous capturing edge. When the SRAM read
budget moves the offset, the interface budget is redone and the gap in the
check is changed with it.


3 Pins and Banks
================

The board fixes the bank voltages. The left and right banks are 2.5 V for
the LVDS link, the top banks are 3.3 V for the SRAM, and the PHYs are 2.5 V.
The configuration flash sits on bank 8.

3.1 RGMII Placement
-------------------

The bottom edge has 24 user pins, all in bank 4, and no clock-capable input.
One RGMII port needs 12 pins (RXC, RXD[3:0], RX_CTL, TXC, TXD[3:0], TX_CTL),
and its RXC must sit on a clock-capable pin. Four ports therefore need 48
pins, four of them clock-capable, against 24 pins with none. The
architecture counts 48 signal pins and four receive clocks, but the 48
include the clocks, as the 12 pins per port in the constraint file show. The
ports are placed on the lower halves of the side banks, which are 2.5 V
already because of the LVDS link: ports 0 and 1 on bank 6 with RXC on
PCLKT6_0 and PCLKT6_1, ports 2 and 3 on bank 3 with RXC on PCLKT3_0 and
PCLKT3_1. Bank 4 keeps the 15 management and status pins. The package and
bank figures of the architecture are unchanged.

True LVDS drivers exist only on the A/B pair of each group on the left and
right sides, so every transmit pair, the forwarded clock included, is placed
on an A/B pair.

3.2 Pins per Bank
-----------------

The pins used in each bank are counted below from the constraint file, with
both pins of each LVDS pair counted.

====  ======  ======  =======================================================  =================  ====  ====  =========
Bank  Side    VCCIO   Contents                                                 Arithmetic         Used  Plan  Available
====  ======  ======  =======================================================  =================  ====  ====  =========
0     top     3.3 V   SRAM data                                                36                 36    65    56
1     top     3.3 V   SRAM clock, address, byte writes, control                1 + 20 + 4 + 4     29          48
2     right   2.5 V   host link transmit, 10 data pairs and a clock pair       (10 + 1) x 2       22    22    48
7     left    2.5 V   host link receive, 10 data pairs and a clock pair        (10 + 1) x 2       22    22    48
6     left    2.5 V   RGMII ports 0 and 1, ref_clk                             2 x 12 + 1         25    25    64
3     right   2.5 V   RGMII ports 2 and 3                                      2 x 12             24    24    64
4     bottom  2.5 V   MDC, MDIO, PHY resets and interrupts, board reset, LEDs  2 + 4 + 4 + 1 + 4  15    15    24
8     bottom  config  SPI configuration flash, primary and golden images       fixed
All                                                                                               173   173   365
====  ======  ======  =======================================================  =================  ====  ====  =========

The SRAM part (section 3.4) has 70 signal pins. The device drives 65 of
them: the forwarded clock, 20 address, 36 data, four byte writes and four
controls (write enable, first chip enable, output enable, address advance).
Clock enable, the second and third chip enables, sleep and burst order are
tied on the board, because the controller never stops the clock, uses one
part, never puts it to sleep and makes single-word accesses. The
architecture's bank plan counts 68 SRAM pins without listing them. The part
needs no further device pin, so the plan is 65 and the I/O total 173, which
meets the requirements' figure of about 170.

3.3 I/O Standards
-----------------

The SRAM pins are LVCMOS33 with fast slew. The RGMII, management and board
pins are LVCMOS25, with fast slew on outputs. The host link pairs are LVDS,
with the 100 ohm differential termination enabled on the receive pairs.
Every port and its standard is listed in the interface specification.

3.4 SRAM Part
-------------

The translation table is held in one 1M x 36 pipelined synchronous SRAM of
the zero bus turnaround type (ZBT, also sold as NoBL or NBT) at 100 MHz and
3.3 V. Address, controls and byte writes are registered on the rising clock
edge. With ADV low the part loads a new address, and with ADV high it
advances its two-bit burst counter in the order set by MODE. A read
registered at edge k is loaded into the output register at edge k+1 and
driven tCO after it, so its data is taken at edge k+2 (read latency 2). A
write takes its byte writes with the address at edge k and its data at edge
k+2 (late write), which lets reads and writes follow each other without idle
bus cycles in the part. OE is asynchronous and only gates the outputs, and
the outputs stay off in cycles that carry no read data.

This behaviour is the one described for pipelined NoBL parts in Cypress
AN1090, NoBL: The Fast SRAM Architecture, section NoBL SRAM Operation, for
pipelined ZBT parts in IDT AN-204, A Comparison of Zero Bus Turn-around
(ZBT) SRAMs and Late Write SRAMs, section Comparison, and in the GSI
GS8322Z36 data sheet, section Functional Details (Pipeline Mode Read and
Write Operations, Burst Counter Sequences, Sleep Mode). The ADV/LD function
follows Cypress KBA80730, Burst Operation for Single Data Rate Synchronous
SRAMs.

The pins of the part and their connection are listed below.

==========  ==============  ===============================================================
SRAM pin    Device port     Use
==========  ==============  ===============================================================
CK          sram_clk_out    sram_clk inverted through an ODDRX1F
A[19:0]     sram_addr       word address, I/O registers on sram_clk
DQ[35:0]    sram_dq         data with the four parity bits, I/O registers on sram_clk_shift
BWa to BWd  sram_bw_n[3:0]  low with every write
WE          sram_we_n       low for a write
CE1         sram_ce_n       low for every access
OE          sram_oe_n       low for the two cycles of read data
ADV/LD      sram_adv_n      held low, every access loads its address
CKE         none            tied low on the board
CE2, CE3    none            CE2 tied high, CE3 tied low
ZZ          none            tied low
MODE (LBO)  none            tied low, linear burst order
==========  ==============  ===============================================================

The controller keeps the cycle timing below. Cycles are sram_clk edges at
the device, counted from edge k at which the address leaves.

===================================  =====================================
Event                                Time
===================================  =====================================
SRAM registers address and controls  k + 5 ns (inverted clock)
Read data driven by the SRAM         k+1 + 5 ns + tCO
OE low                               edges k+1 to k+3
Read data captured (sram_clk_shift)  k+2 + 5 ns
Write data on the pins               edges k+2 to k+3, taken at k+2 + 5 ns
Data outputs enabled for a write     edges k+1 to k+4
Write command after the last read    at least 6 cycles
Read command after the last write    at least 4 cycles
===================================  =====================================

The SRAM figures of the budgets below are assumed. They are those of the
-16 (166 MHz) column of the Samsung K7N803645B data sheet, section AC Timing
Characteristics, a pipelined part of the same family, and the hold figure
is assumed without a source. A part must meet every figure of the table. A
part with a clock to output time above 3.5 ns fails the read budget of
section 3.8.

======  ============================================  ======
Symbol  Meaning                                       Value
======  ============================================  ======
tCO     clock to output valid, maximum                3.5 ns
tDOH    output hold from clock, minimum               1.5 ns
tCLZ    clock to output low impedance, minimum        1.5 ns
tCHZ    clock to output high impedance, maximum       3.0 ns
tOE     OE low to output valid, maximum               3.5 ns
tOELZ   OE low to output low impedance, minimum       0 ns
tOEHZ   OE high to output high impedance, maximum     3.0 ns
tS      setup of address, controls and data, minimum  1.5 ns
tH      hold of address, controls and data, minimum   0.5 ns
======  ============================================  ======


3.5 Interface Timing Budgets
----------------------------

nextpnr does not time the I/O cells, so each external interface is budgeted
by calculation in sections 3.6 to 3.12. Every PHY, SRAM, host bridge and
board figure is assumed. The ECP5 figures come from the ECP5 and ECP5-5G
High-Speed I/O Interface technical note where it gives one. The ECP5 data
sheet's external switching tables for single data rate I/O were not found
in the material searched, so the I/O buffer, register and delay tap figures
are assumed as well. Delays are given as minimum and maximum, and a margin
is what is left after every requirement. A negative margin is a failure.

The figures shared by several budgets are listed below.

================================================================  ============================  =====================================================
Quantity                                                          Value                         Source
================================================================  ============================  =====================================================
LVCMOS33 output, I/O register or ODDRX1F clock to pad, fast slew  1.8 to 3.0 ns                 assumed
LVCMOS33 input, pad to I/O register                               0.5 to 1.0 ns                 assumed
Data output enable through a fabric register and the pad          1.0 to 5.0 ns                 assumed
Skew between the sram_clk and sram_clk_shift networks             +/-0.5 ns                     assumed (section 2.1)
I/O register setup and hold, SDR and X1                           0.3 ns each                   technical note, Receive Centered Interface
                                                                                                example (X2 at 400 MHz), taken for X1 (assumed)
IDDRX2F data window required                                      0.69 ns                       technical note, section 5.13.2.2, Receive Aligned
                                                                                                Interface example (X2 at 400 MHz, assumed at 250 MHz)
ODDRX1F and ODDRX2F data to clock skew at the pins                +/-0.16 ns                    technical note, Transmit Aligned Interface example
                                                                                                (X2 at 400 MHz), taken for X1 (assumed)
DELAYG and DELAYF tap                                             22.5 to 27.5 ps (25 nominal)  assumed
Board flight, SRAM clock and SRAM data, each way                  0.4 to 0.6 ns                 assumed
Board skew within an RGMII port or a host link direction          +/-0.1 ns                     assumed
================================================================  ============================  =====================================================


3.6 RGMII Receive Budget
------------------------

The PHY sends RXD and RX_CTL edge aligned with RXC. RXC reaches the IDDRX1F
cells over a primary clock network from its PCLKT pin, and each data input
passes a DELAYG of 68 taps (RX_DELAY_TAPS). The sampling point, counted
from a data transition at the pins, is the clock insertion less the data
input path and the delay. The budget of one half period is given below.

=========================================================  =======  =======  =====================================================
Quantity                                                   Minimum  Maximum  Source
=========================================================  =======  =======  =====================================================
Half period of RXC at 45 % duty cycle                      3.6 ns            RGMII 2.0, KSZ9031RNX data sheet, Table 7-1 (assumed)
PHY data to clock skew (TskewT)                            -0.5 ns  0.5 ns   same (assumed)
Board skew                                                 -0.1 ns  0.1 ns   assumed
RXC insertion less the data input path at zero taps        3.2 ns   3.8 ns   assumed
Delay of 68 taps                                           1.53 ns  1.87 ns  tap figure
Sampling point after a data transition                     1.33 ns  2.27 ns
Earliest allowed point (skew, board, setup)                0.9 ns
Latest allowed point (half period less skew, board, hold)           2.7 ns
Margin                                                     0.43 ns  0.43 ns  setup and hold
=========================================================  =======  =======  =====================================================

DEL_VALUE is chosen so that the two margins are equal. At the earlier 60
taps they were 0.65 ns and 0.25 ns. A change of the insertion moves the
sampling point one for one, taking from one margin what it adds to the
other, so the insertion must be measured on the first board and DEL_VALUE
set again from it.

The simulation models of the I/O cells carry no clock insertion. A
testbench therefore launches receive data ahead of each RXC edge by the
insertion, not edge aligned, and the top-level testbench launches it a
quarter period after the previous edge.


3.7 RGMII Transmit Budget
-------------------------

TXC and TXD leave identical ODDRX1F cells on gtx_clk with TXC in phase with
the data, and the PHY adds its internal transmit clock delay (RGMII-ID). The
device therefore only has to keep the data within TskewT of TXC at the PHY
pins, as the table below shows.

===================================================  =================  =====================================================
Quantity                                             Value              Source
===================================================  =================  =====================================================
Data to clock skew allowed at the PHY pins (TskewT)  +/-0.5 ns          RGMII 2.0, KSZ9031RNX data sheet, Table 7-1 (assumed)
ODDRX1F data to clock skew                           +/-0.16 ns         section 3.5
Board skew                                           +/-0.1 ns          assumed
Skew at the PHY pins                                 +/-0.26 ns
Margin                                               0.24 ns each side
===================================================  =================  =====================================================

The PHY's own setup and hold behind its internal delay (1.0 ns each in the
same table, assumed) are met by the PHY's delay and are not part of the
device budget.


3.8 SRAM Read Budget
--------------------

The SRAM samples a read address that leaves at sram_clk edge k 5 ns later,
drives the word tCO after its next edge, and the device captures the word
in the data pins' I/O registers on the rising edge of sram_clk_shift that
follows sram_clk edge k+2. sram_clk_shift lags sram_clk by 20 eighths of the
500 MHz VCO period (SRAM_SHIFT_EIGHTHS), which is 5 ns. The data inputs have
no delay element, which stands for zero taps, because any delay would be
taken from the setup margin, the smaller one. The times below are in ns after
edge k at the output of PLL_IO.

=====================================================  =======  =======
Step                                                   Minimum  Maximum
=====================================================  =======  =======
SRAM edge k+1 at the SRAM: 15 ns, clock output, board  17.2     18.6
Word valid at the SRAM pins: plus tCO                           22.1
Word valid at the capture register: plus board, input           23.7
SRAM edge k+2 at the SRAM                              27.2     28.6
Word held at the SRAM pins: plus tDOH                  28.7
Word held at the capture register: plus board, input   29.6
Capture edge: 25 ns and the network skew               24.5     25.5
Setup margin less the register setup                   0.5
Hold margin less the register hold                     3.8
OE low at the SRAM: edge k+1, output, board            11.8     13.6
Outputs valid through OE: plus tOE                              17.1
OE high at the SRAM: edge k+3, output, board           32.2
=====================================================  =======  =======

OE is low 5.0 ns before the word is due and goes high 3.5 ns after its hold
ends, so OE never limits the read. The captured word passes to sram_clk at
edge k+3, 5 ns after the capture edge, which is the phase gap of section
2.1. The read alone would favour a later phase of about 6.6 ns, but the
write data leave on the falling edge of the same clock (section 3.9), whose
setup margin falls by the same amount, so the phase stays at 5 ns. The
testbench's SRAM model checks every read against this window, with the
round trip of 2.6 to 5.7 ns that the table contains.


3.9 SRAM Write and Bus Turnaround
---------------------------------

Address, controls and byte writes leave I/O registers on the rising edge of
sram_clk, and the forwarded clock rises at the SRAM 5 ns later through an
output path of the same kind. The write data leave the data pins' I/O
registers on the falling edge of sram_clk_shift, which lines up with
sram_clk edge k+2, and are taken at the SRAM edge 5 ns later. The setup and
hold at the SRAM pins are listed below.

===========================  =========  ======  ========  ======
Path                         Available  Skew    Required  Margin
===========================  =========  ======  ========  ======
Address and controls, setup  5.0 ns     1.4 ns  1.5 ns    2.1 ns
Address and controls, hold   5.0 ns     1.4 ns  0.5 ns    3.1 ns
Write data, setup            5.0 ns     1.9 ns  1.5 ns    1.6 ns
Write data, hold             5.0 ns     1.9 ns  0.5 ns    2.6 ns
===========================  =========  ======  ========  ======

The skew is the spread of the output paths (1.2 ns) and of the board (0.2
ns), and for the write data also the skew between the two clock networks
(0.5 ns).

Only one side may drive the data bus at a time. After a read the SRAM lets
go tCHZ after its edge k+2, at 32.2 ns at the latest at the device pins,
and the next write command is at least 6 cycles later, so the device
enables its outputs at edge k+7 or later, at 71.0 ns at the earliest. The
margin is 38.8 ns, and 3 cycles would still leave 8.8 ns. After a write
whose address leaves at edge j the device disables its outputs at edge j+4,
by 45.6 ns after edge j at the SRAM pins at the latest. The next read
command is at least 4 cycles later, so the SRAM leaves high impedance tCLZ
after its edge j+5, at 58.7 ns at the earliest. The margin is 13.1 ns, and
3 cycles would leave 3.1 ns. The SRAM model flags a driver that turns on
less than 3.5 ns after the other one turned off at its pins, which is the
largest difference between the enable paths and the SRAM clock path above.
The part's own figures let one edge hand the bus over (the note on tLZC and
tHZC in the Samsung data sheet), but the controller does not rely on it.


3.10 Host Link Receive Budget
-----------------------------

Each lane and the forwarded clock arrive edge aligned from the host bridge.
The clock reaches the IDDRX2F cells through ECLKSYNCB on the bank 7 edge
clock, and CLKDIVF divides it by 2 for hrx_sclk, so each lane gives four
bits per hrx_sclk cycle. Training steps each lane's DELAYF over its 128 taps
and sets it to the middle of the widest eye found, so the static skew of
each lane against the clock is removed. The eye budget of one lane is given
below.

====================================================  ==========================  ============================
Quantity                                              Value                       Source
====================================================  ==========================  ============================
Unit interval at 500 Mb/s                             2.0 ns
Host bridge data to clock skew                        +/-0.16 ns                  assumed, as the device's own
Host bridge clock jitter, peak to peak                0.1 ns                      assumed
Board skew and intersymbol interference               +/-0.1 ns and 0.1 ns        assumed
Eye at the device pins                                1.28 ns
Window required by the IDDRX2F                        0.69 ns                     section 3.5
Tap quantization                                      0.03 ns                     one tap
Drift of the delay and the clock path after training  +/-0.15 ns                  assumed
Margin                                                0.26 ns, 0.13 ns each side
====================================================  ==========================  ============================

The skews are counted in full, although training removes their static part.
The DELAYF range is 128 taps, 2.88 to 3.52 ns, which is more than one unit
interval, so every scan passes a whole eye. The choices of the lanes can lie
in different bits, up to 3.52 ns or two bits apart, and the board adds less
than a tenth of a bit. Deskew delays each lane by up to 7 hrx_sclk cycles
(28 bits) after word alignment, which covers it. A drift beyond the margin
shows as CRC errors and replays, and a retrain measures the eyes again.


3.11 Host Link Transmit Budget
------------------------------

The device sends each lane from an ODDRX2F on the bank 2 edge clock, 250
MHz from PLL_HTX through ECLKSYNCB, with CLKDIVF giving htx_sclk at 125 MHz.
The forwarded clock is the pattern 1010 from an ODDRX2F of its own, so it is
edge aligned with the data. The eye at the host bridge is given below.

=============================================  ====================  ===========
Quantity                                       Value                 Source
=============================================  ====================  ===========
Unit interval at 500 Mb/s                      2.0 ns
ODDRX2F data to clock skew                     +/-0.16 ns            section 3.5
PLL_HTX output jitter, peak to peak            0.1 ns                assumed
Board skew and intersymbol interference        +/-0.1 ns and 0.1 ns  assumed
Eye at the host bridge pins                    1.28 ns
Host bridge receiver, trained like the device  1.02 ns               assumed
Margin                                         0.26 ns
=============================================  ====================  ===========


3.12 MDIO Budget
----------------

MDC is core_clk divided by 32, 2.5 MHz with 200 ns high and 200 ns low.
The device changes MDIO at the falling edge of MDC, and the PHY samples it
at the rising edge. Read data is taken at the core_clk edge that raises MDC,
through a two-stage synchronizer, so it is the pin value 25 ns before that
edge. The PHY drives its read bit 0 to 300 ns after the previous rising
edge. The limits are those of IEEE 802.3 clause 22, as listed in the
BBT3821 data sheet, Table 115, and the PHY is assumed to meet them.

==================================================  =====================  ==============  =======================
Quantity                                            Value                  Limit           Margin
==================================================  =====================  ==============  =======================
MDC period                                          400 ns                 400 ns minimum  0, -0.04 ns at +100 ppm
MDC high and low                                    200 ns                 160 ns minimum  40 ns
MDIO setup at the PHY, less 5 ns of skew (assumed)  195 ns                 10 ns           185 ns
MDIO hold at the PHY, less 5 ns of skew (assumed)   195 ns                 10 ns           185 ns
Read data setup at the device sample                400 - 300 - 25 - 5 ns  0.3 ns          69.7 ns
Read data hold at the device sample                 25 ns                  0.3 ns          24.7 ns
==================================================  =====================  ==============  =======================

The MDC period meets the clause 22 minimum only with the reference at or
below its nominal frequency, because the divider gives exactly 400 ns at 25
MHz.


4 Units
=======

A slice is one port and direction. Slice 2n is the receive direction of port
n (host writes) and slice 2n+1 its transmit direction (host reads). Each
slice pairs one DMA mover with one translation slice. The units and their
budgets are listed below. The budgets are estimates and are reported against
the synthesized design, neither padded nor cut to match.

======================================================  =========  =======  ====  ======================
Unit                                                    Instances  LUT4     EBR   Clocks
======================================================  =========  =======  ====  ======================
rgmii_mac (I/O cells, framing, FCS, FIFOs, counters)    4          8,000    16    rx_clk[n], gtx_clk,
                                                                                  core_clk
transport_engine (connections, sequence, ack,           4          10,400   24    core_clk
retransmit descriptors)
dma_mover (one per slice)                               8          9,600    16    core_clk
xlate_slice (cache, tags, stamp FIFO)                   8          13,600   32    core_clk
key_table (2,048 x 144 bits with ECC, hub, bus)         1          1,200    16    core_clk
registration_engine                                     1          3,500    8     core_clk
fence_engine                                            1          2,500    6     core_clk
host_link (gearing, training, framing, replay,          1          4,500    12    hrx, htx, core_clk
credits, register bridge)
sram_ctrl (ECC, arbitration, I/O cells)                 1          1,500    4     sram_clk, core_clk
Total                                                              54,800   134
======================================================  =========  =======  ====  ======================

The 2 MB page option is added to the translation slices within a tenth of
their logic, 1,360 LUT4 over all eight.

Each unit synthesized alone with the options of the whole design (``make
units``) is compared with its budget below. Logic counts every LUT4 and two
LUT4 for each CCU2C carry cell. A DPR16X4 distributed RAM of 16 x 4 bits is
counted apart, because once packed it takes six logic cell sites, four for
its bits and two of the slice that writes it. The figures are per instance,
from ``make units`` on the tree of commit 0f5925c. The last five units have no budget of
their own.

=========================  ===========  =====  =====  =====  =====  =======  ===  ========
Unit                       Budget       LUT4   CCU2C  Logic  FF     DPR16X4  EBR  Logic of
                           LUT4, EBR                                              budget
=========================  ===========  =====  =====  =====  =====  =======  ===  ========
rgmii_mac                  2,000, 4     1,001  219    1,439  1,576  0        6    72 %
transport_engine           2,600, 6     3,053  551    4,155  3,016  98       10   160 %
dma_mover, receive         1,200, 2     1,048  144    1,336  988    27       2    111 %
dma_mover, transmit        1,200, 2     1,567  145    1,857  1,163  37       2    155 %
xlate_slice                1,700, 4     1,135  133    1,401  1,444  52       10   82 %
key_table                  1,200, 16    1,569  58     1,685  1,296  3        18   140 %
registration_engine        3,500, 8     549    161    871    436    5        1    25 %
fence_engine               2,500, 6     311    214    739    614    0        1    30 %
host_link                  4,500, 12    6,250  893    8,036  6,040  38       21   179 %
sram_ctrl                  1,500, 4     778    34     846    1,390  44       0    56 %
host_arbiter                            3,198  683    4,564  1,136  0        0
host_rx_router                          125    0      125    162    0        0
reg_bridge                              1,424  0      1,424  1,525  0        0
phy_mgmt                                240    38     316    292    0        0
clock_reset                             58     27     112    78     0        0
=========================  ===========  =====  =====  =====  =====  =======  ===  ========

Four units are more than a fifth over their logic estimate. Synthesized
alone, their parts account for it as follows.

- transport_engine: the transmit side (transport_tx) takes 1,817 of the
  4,040. Its 290 carry cells are mostly 24-bit sequence arithmetic (the
  cursor, the renumbering sweep and the failed-frame shift). The completion
  store and work-request intake (transport_host) take 1,063 and the receive
  side (transport_rx) 1,181.
- host_link: the transmit link layer (hlink_tx_link) takes 3,293 for
  framing, the replay slots, per-class credits and cut-through, the receive
  training of the ten lanes (hlink_rx_train) 1,780, and the receive link
  layer (hlink_rx_link) 1,365, each link layer with two 40-bit CRC-32
  updates per cycle. The arbiter (3,823) and the register bridge (1,877) come
  on top of the host link's row, which names the register bridge.
- dma_mover, transmit: the read side (mover_read) takes 1,392 for the
  completion check and realignment and the three output registers of its
  payload buffer.
- key_table: the SECDED decode and re-encode of both 72-bit words of a
  context, and the hub's arbitration over the eight slices, registration,
  invalidates and scrub.

The block RAM count is 201 against the 134 of the estimate. The logic cells
and not the EBRs limit this device, so memories that took LUT RAM were moved
to EBRs where that frees logic cells (the MAC token FIFOs, the transport
frame queue, the link class buffers and skid FIFOs, the replay slot table,
the slice results and hit and fill words). The slice fill queue stays in LUT
RAM, because its EBR frees less logic than one of the hit and fill words.
For that reason the MAC (6 against 4), the transport engine (10 against 6),
the translation slice (10 against 4) and the host link (21 against 12) are
over their EBR estimates. The key table takes two EBRs besides the 16 of
its contexts for its pending bits and their invalidate epochs (2,048 x 17
bits).

The main memories are listed below.

=================================================  ================================  ===================
Memory                                             Geometry                          EBR
=================================================  ================================  ===================
Key contexts, pending bits and invalidate epochs   2,048 x 144 and 2,048 x 17        18
Slice cache data, tags, stamp FIFO, results,       512 entries, 4 slots, per slice   10 per slice
hit and fill words
MAC receive and transmit frame and token FIFOs     1,024 x 32 and 64 x 12 each way   6 per port
Connection state, work-request cache,              64 connections per port           10 per port
descriptors, payload store, frame queue
Link replay buffer and slots, class buffers,       see section 12.4                  21
skid and crossing FIFOs
SRAM translation table                             512K x 72 in a 1M x 36 SRAM       0
=================================================  ================================  ===================

The link receive crossing FIFO and the SRAM request and response FIFOs stay
in LUT RAM. hrx_sclk and sram_clk drive no EBR, and nextpnr-ecp5 0.11.1
reaches EBR clock pins from global networks 0 to 7 only, all eight of which
are taken.


5 Data Paths
============

In the receive direction a node's frame enters rgmii_mac in rx_clk[n], is
checked (FCS, length) and stored whole in the receive FIFO, and crosses to
core_clk. The transport engine checks the connection and sequence number and
passes a write request (rkey, virtual address, length) to the receive mover.
The mover obtains one translation per page from its slice, cuts the payload
at page boundaries and at 4 KB host address boundaries, cuts each part into
writes of at most 160 bytes from its first byte, and offers the host write
packets to the core transmit arbiter. A frame is acknowledged to the node
only after the host link has acknowledged its last host write. A frame that
repeats one already taken is acknowledged again without a write, and a gap
is answered with one NAK until the expected frame arrives. A frame is
judged against the connection entry in force at its classification, so a
CONN_CTRL write that lands between a frame's table read and its
classification is applied to that frame (Interface Specification, section
5). The receive FIFO and the parser are reset with the core, so no frame
held across a core reset is judged. The ack field of
a NAK covers only frames whose writes the link has acknowledged, not every
frame taken before the gap. In the transmit direction the device resends a
port's frames from the head of its window on a NAK from the node or after
200 us without an acknowledgement (section 12.7), frames of other
connections included, and the node takes those as duplicates. A resend
that has passed to the MAC before its request ends can reach the node after
the send completion, behind the frames in the MAC transmit FIFO. A resend
DMA issued before the send completion can also read the send's buffer after
it, and its frame is a duplicate that the node drops. The device
takes the node's acknowledgements from ACK frames and WRITE headers, never
from the ack field of a NAK, and ignores one that is behind the psn already
acknowledged on the connection.

Acknowledgements to a node are cumulative and coalesced per connection. A
retired frame leaves an ack owed on its connection, held in one of four ack
slots, and every later retire on the connection moves the owed psn on. The
next data frame that the port starts on that connection carries the owed
ack in its header and clears it. A standalone ACK frame is sent only in the
cases below, and it carries the psn after the last frame retired on the
connection when it starts, so it covers every frame accepted so far.

* No data frame on the connection has started within ACK_DELAY_US (16 us,
  2 us with SIM_SHORT) of the oldest retire that it covers.
* A frame that it covers had the ack request flag set.
* All four ack slots hold other connections and a frame is due to retire.

A NAK is sent as soon as the gap is seen. ACK and NAK frames start ahead of
data frames. The MAC transmit FIFO holds at most four whole frames and 4 KB
(section 12.4), so an ack leaves the pins at most ACK_DELAY_US after its
retire plus the time of those frames and of the frame on the wire, 3.4 us at
minimum frames. The ack wait that a node sees adds the retire latency of
section 12.6.

In the transmit direction the driver writes send work requests into a ring
in host memory and writes the producer index to SQ_DOORBELL. The transport
engine fetches up to eight requests (256 bytes) with one host read. The
transmit mover translates the lkey, issues one host read per page part of
the payload, from its first byte and within 4 KB host address boundaries,
through the same arbiter, collects the completions and hands the
payload to the MAC transmit FIFO behind the transport header. Every transmission, a
retransmission included, is a new DMA with its own lookup and stamp.
Acknowledgements to nodes are carried in data frame headers where traffic
allows. Work completions are posted only after every host write that they
report has passed the arbiter.

A send whose DMA fails is ended or sent again according to the cause of
the failure, which the transmit mover gives in the status of its done. A
key or range fault is permanent, because the lkey cannot become valid again
under the same generation. An abort is transient, and the same request can
succeed on a new DMA. The outcomes seen by the driver and the node are
listed below.

==========================================  ====================================================================
Failure                                     Outcome
==========================================  ====================================================================
Send DMA fails its lookup or translation    The request ends with an error completion (kind 2) carrying the
(done status 1 to 6)                        done status and the bytes acknowledged before the failed frame,
                                            whether or not it asked for a completion. The psns from the
                                            failed frame on are given to the next request. A frame emitted
                                            under the old numbering before that can still reach the node as
                                            a gap, which the node NAKs and go-back-N repairs.
Resend DMA of a frame that has already      The frame keeps its psn and the failure is not recorded. The frame
left the device fails (done status 1 to 6)  is dropped at the MAC, and a probe follows on the connection when
                                            the frame is the head of the window (below). The request completes
                                            normally once the node acknowledges every frame. If the node's reply
                                            to the probe shows that it still expects the frame, the request ends
                                            in error from that frame and its psns go to the next request.
Send of 0 bytes                             Its one DMA has length 0 and fails its lookup on the range check
                                            (section 7.2, done status 3). The request ends with an error
                                            completion as above, with a byte count of 0. No frame reaches
                                            the node, and the psn of the frame goes to the next request.
Send DMA aborted (done status 7): host      The failure is dropped and go-back-N sends the frame again as a
link drop, PHY drop, sram_abort_all, or a   new DMA. The request completes normally, and the node takes each
host read completion in error               of its frames once.
Receive DMA fails its lookup or             The node's WRITE is acknowledged to the node, and an error
translation (done status 1 to 6)            completion (kind 2) is posted with psn bits 15:0, connection,
                                            done status, length and va, whether or not notify was set.
Work-request fetch completed in error       No request is taken from the read and no completion is posted,
(completion status 1 or 2)                  because no wr_id was read. The port reads the ring again at the
                                            same index only after the next SQ_DOORBELL write.
==========================================  ====================================================================

The head of the send window ends a request, and posts its send completion,
once the node has acknowledged the request's last frame. A request with a
failed frame is ended only after the done of that frame has arrived, because
the error beat in the payload is the same for both kinds of failure. A frame
has left the device when its last beat has passed to the MAC without an
error, and every frame of its connection before it has done so too. The node
takes frames in order, so no psn after that unbroken run can have reached
it. The device keeps the end of the run per connection as its sent psn, and
a failure of a frame at or after it is recorded as one of a frame that
never left. Once psns have been given back, a frame built before that point
is closed with an error beat when it is emitted, so the MAC drops it, and
the rewind that follows builds it again under its new psn.

Neither a retransmission time-out nor a NAK gives back the psn of a frame
that has left, because the node may have taken the frame and lost only its
ACK, and the node NAKs a gap only once. The device asks the node instead.
When the resend of the head frame of the window fails its lookup or
translation (done status 1 to 6) after a copy of it has left, the port sends
a probe on the frame's connection. The probe carries the frame's psn and a
tag that changes with every probe of the port. The node answers every probe
with a reply that repeats the tag and gives the psn that it expects next
(section 6.1). Every copy of the frame left ahead of the probe, and the wire
and the node keep their order, so a reply that gives the frame's own psn
shows that the node has not taken the frame, and no later copy can reach it
because every resend fails. The device then lowers the connection's sent
psn to the frame's psn and records the failure, so the request ends in error
from that frame and its psns go to the next request. The device acts on a
reply only if its tag is that of the port's last probe, the frame is still
the head of the window and no copy of the frame has left since that probe.
A reply that shows the frame taken also carries the node's acknowledgement,
which the head takes as that of any ACK, and the request goes on normally.
A lost probe or reply costs one retransmission time-out, because the next
time-out fails the resend again and sends another probe.

The probe takes no psn and is never sent again. It is not entered in the
send window or the sent-psn table, and it does not restart the
retransmission timer. It starts after ACK and NAK frames and ahead of data
frames. One probe can wait per port, and a probe requested while one waits
is dropped. A reply is judged in the cycles after it arrives, and no data
frame starts meanwhile, so no frame reads the sent psn between the judgement
and its write.

The core transmit arbiter is the single ordering point for everything sent
to the host: mover writes and read requests, work-request and page-list
reads, retire messages, work completions and register read responses. A
packet passes the arbiter when its last beat is accepted. The arbiter grants
from registered copies of the packet heads. A packet offered to an idle
arbiter is granted in the fourth cycle after its header first appears at the
earliest, and a retire without payload in the cycle after. A packet waiting
for queue room is admitted in the cycle after the sent count makes room for
it, and a granted packet that has not started gives way to a retire offered
in an earlier cycle. Beyond it, packets
stay in order through the crossing FIFO, the link layer and the pins, and
the host bridge executes memory requests in link order. A DMA touches host
memory when its request passes this point. Retire messages have strict
priority at the arbiter and a traffic class of their own. A packet is
admitted only while the host has a credit open for its class (section 6.4)
and while the wire bytes queued between the arbiter and the pins, that
packet included, stay within TX_QUEUE_LIMIT_BYTES (section 12.2). Nothing
past the arbiter waits for a credit, so a write without a posted credit
keeps its DMA live and its stamp held, and never holds up a retire.

Every stream between two units has valid and ready. A beat that is offered
and not taken must be offered again in the next cycle with the same payload,
because the arbiter grants from copies of the heads taken in earlier cycles
and other sinks register their ready. The exceptions are listed below.

==========================================  ===============================================
Stream                                      Beat may be withdrawn
==========================================  ===============================================
Any arbiter source                          while link_up is low, if its first beat has
                                            not been taken
Transport commands and payload to a mover   in the cycle of a link or port drop
A transmit mover's read data                in the cycle after a link or port drop
Registration table writes and context       in the cycle of a link drop or an SRAM abort
==========================================  ===============================================


6 Packet Formats
================

6.1 Ethernet Transport
----------------------

Frames are Ethernet II with EtherType 0x88B5. The 24-byte transport header
follows the 14-byte Ethernet header. Multi-byte fields are big endian. The
header fields are listed below.

======  =====  ==============================================================
Offset  Bytes  Field
======  =====  ==============================================================
0       1      opcode: 0x01 WRITE, 0x02 ACK, 0x03 NAK
1       1      flags: bit 0 notify (post a completion, last frame of a send
               only), bit 1 ack request, bit 2 probe (WRITE) or reply (ACK)
2       2      connection id at the destination, bits 5:0 used
4       1      pad: filler bytes at the end of a WRITE payload, 0 to 21
5       3      psn
8       4      piggybacked cumulative ack psn, bit 31 valid
12      4      rkey
16      8      virtual address
======  =====  ==============================================================

The payload of a WRITE is the frame length less 14, 24, the 4-byte FCS and
the pad, so a 1,518-byte frame carries 1,476 bytes. A frame is at least 64
bytes, which holds 22 payload bytes, and the MAC fills a shorter frame with
zero bytes. A WRITE of fewer than 22 bytes therefore sets the pad to 22 less
its payload (14 for 8 bytes), and every other WRITE, ACK and NAK sets it to
0, the probe below excepted. The device never sends a WRITE of 0
bytes (section 5).

A receiver drops a WRITE whose pad is above 21, or is not 0 in a frame longer
than 64 bytes. The device treats a pad above 21 as it treats a wrong
destination address or EtherType: the frame is not classified, so nothing is
written, its ack field is ignored and it causes neither an ACK nor a NAK. A
nonzero pad in a longer frame is found only at the frame's last beat, and the
frame is then cut as one closed early by a receive-domain reset is: nothing
is written and the expected psn is kept, so no ACK is owed for it. Its ack
field, and a NAK if its psn leaves a gap, are taken from the header as for
any WRITE. Both kinds are counted among the good frames of COUNTERS, which
the MAC counts by FCS and length alone. The receive mover is given the
payload less the pad as its length, and the words that hold only filler are
not passed to it, so a 1-byte WRITE writes exactly one byte of host memory.

The ack field holds the next psn expected on the connection, so it covers
every psn before it. A WRITE from the device sets bit 31 when it carries
the owed ack of its connection and clears it when none is owed. An ACK frame
always sets it, and a NAK sets it with a psn 32 below the one it asks for
(section 5). The ack request flag asks for a standalone ACK as soon as the
frame retires, and a node sets it only where it would otherwise wait
(interface specification, section 6).

The probe and the reply of section 5 are listed below. The probe has the
form of a WRITE that every receiver cuts, and the reply that of an ACK.

=====================  ===========================================  ===========================================
Field                  Probe                                        Reply
=====================  ===========================================  ===========================================
opcode, flags          0x01 (WRITE), 0x04                           0x02 (ACK), 0x04
connection id          that of the head frame                       that of the probe
pad                    1                                            0
psn                    that of the head frame                       next psn the node expects, counting every
                                                                    frame that reached it ahead of the probe
ack                    0, bit 31 clear                              cumulative ack, bit 31 set, as in any ACK
rkey                   tag, the port's probe count in bits 7:0      the probe's rkey
virtual address        0                                            0
after the header       30 zero bytes (29 payload bytes and the      none, 22 zero bytes of MAC fill
                       pad byte)
frame length           72 bytes with the FCS                        64 bytes with the FCS
=====================  ===========================================  ===========================================

A node does not take the probe as a WRITE. It writes nothing, keeps its
expected psn and the state of its gap NAK, owes no ACK and sends no NAK for
the probe, and answers it with one reply. A receiver that does not act on
flag bit 2 cuts the probe at its last beat by the pad rule above, with the
same result, but sends no reply. The device takes the ack
field of a reply as that of any ACK. It sends probes and never answers one,
and a probe that reaches it is cut by the pad rule. The tag wraps after 256
probes, each a retransmission time-out after the last, so a reply that
arrives with the tag of a later probe would have to be 51 ms old at the full
timers.

6.2 Host Packets
----------------

A host packet is a stream of 64-bit little-endian beats: two header beats
then ceil(length / 8) payload beats. The stream has valid, ready, data, sop,
eop and poison (with eop). A poisoned packet is sent with an inverted CRC
and discarded by the host. The fields of header beat 0 are listed below.

=====  ===================================================================
Bits   Field
=====  ===================================================================
3:0    type
7:4    reserved, zero
15:8   tag: bit 7 link session, bits 6:3 requester id, bits 2:0 local tag
28:16  length in bytes, 0 to 4,096
31:29  completion status: 0 OK, 1 error, 2 unsupported
63:32  type-specific: bits 47:32 hold the register address of REGWR, REGRD
       and REGCPL, and for CPLD bits 44:32 hold the bytes of the read still
       to come, this completion included, and bits 59:48 the low 12 address
       bits of its first byte
=====  ===================================================================

Header beat 1 carries the host physical address for MWR and MRD (bits
47:0, bits 63:48 zero), the register data for REGWR and REGCPL, the key
index (bits 10:0) and generation (bits 18:11) for INVAL and the 32-bit
retired-through epoch for RETIRE. It is zero for CPLD and REGRD. Bits 2:0 of
the first-byte address of a CPLD give the byte offset within its first
payload beat. The packet types and their traffic classes are listed below.

==========  ====  =========  ============  ==============================================
Type        Code  Direction  Class         Payload
==========  ====  =========  ============  ==============================================
PKT_MWR     0     to host    posted        length bytes
PKT_MRD     1     to host    non-posted    none
PKT_CPLD    2     from host  completion    length bytes, at most 128, the data of one read
                                           in address order, reads in request order
                                           per requester
PKT_REGWR   3     from host  register      none
PKT_REGRD   4     from host  register      none
PKT_REGCPL  5     to host    completion    none
PKT_INVAL   6     from host  invalidate    none
PKT_RETIRE  7     to host    retire        none
==========  ====  =========  ============  ==============================================

The device sends writes of at most 160 bytes and reads of at most 4,096
bytes, and neither crosses a 4 KB host address boundary, whatever the page
size of the translation. A read starts at the first byte that its requester
needs. Each request kind keeps to the boundary as listed below.

========================  =================================================
Request                   Size and boundary
========================  =================================================
Receive write (MWR)       at most 160 bytes, inside one page part, which
                          the page walk cuts at every 4 KB boundary
Payload read (MRD)        one page part, at most 4,096 bytes
Work-request fetch (MRD)  at most eight 32-byte entries, stopping at the
                          ring end and at a 4 KB boundary, SQ_BASE bits 4:0
                          ignored
Completion write (MWR)    one 16-byte entry, CQ_BASE bits 3:0 ignored
Page-list read (MRD)      at most 256 bytes from an 8-byte aligned list,
                          not crossing a 256-byte boundary
========================  =================================================

The host bridge answers a read with completions of 128 bytes counted
from the first byte of the read, the last one shorter, so a read of n bytes
returns ceil(n / 128) completions. A requester takes a read as complete when
a completion reports as many bytes still to come as it carries. A completion
in error carries length 0 and 0 bytes still to come, and ends its read.

Requester ids 0 to 3 are the transmit movers of ports 0 to 3, 4 to 7 the
transport engines (work-request fetch) and 8 the registration engine.
Completions are routed by requester id. The arbiter writes the parity of the
link session into bit 7 of every read tag. That bit comes back after two
drops, so the completions of earlier sessions are dropped by count (section
10), and a completion whose bit 7 differs from the current session is
dropped as well.

6.3 Link Frames
---------------

Each htx_sclk cycle sends a 40-bit symbol, lane k carrying bits 4k+3 to 4k
with bit 4k first. A symbol is five bytes, byte j being bits 8j+7 to 8j, and
wire bytes are sent in order. A frame starts on a symbol boundary with a
start byte that names its type, and is padded with IDLE bytes (0xBC) after
EOF (0xFD) to the next symbol boundary. The CRC-32 is the Ethernet FCS
(reflected, initial value all ones, final inversion), sent little endian,
over the start byte and everything up to the CRC. The frame types are listed
below with their length on the wire.

=======  =====  ========================================================  ===============
Frame    Start  Body after the start byte                                 Wire bytes
=======  =====  ========================================================  ===============
TLP      0xFB   sequence number (16 bits, little endian), link header of  12 + header
                the host packet, payload, CRC, EOF                        part + payload,
                                                                          rounded up to 5
STATE    0xF4   acknowledged-through sequence number (16 bits), four      15
                12-bit cumulative credit counts, CRC, EOF
NAK      0xF3   next expected sequence number, CRC, EOF                   10
RETRAIN  0xF5   two zero bytes, CRC, EOF                                  10
=======  =====  ========================================================  ===============

The link header of a TLP carries bits 31:0 of header beat 0 (type, tag,
length and status) in four bytes and then the part of the header that its
type uses, low byte first. The receiver restores the two header beats with
every other bit zero, so the core sees the packet of section 6.2
unchanged. The header parts are listed below.

==========  ============================================  ==========  ===================
Type        Header part                                   Bytes       TLP wire bytes
==========  ============================================  ==========  ===================
PKT_MWR     beat 1 bits 47:0, host address                6           18 + payload -> 5
PKT_MRD     beat 1 bits 47:0, host address                6           20
PKT_CPLD    beat 0 bits 63:32, bytes to come and address  4           16 + payload -> 5
PKT_REGWR   beat 0 bits 47:32 and beat 1, address, data   10          25
PKT_REGRD   beat 0 bits 47:32, address                    2           15
PKT_REGCPL  beat 0 bits 47:32 and beat 1, address, data   10          25
PKT_INVAL   beat 1 bits 31:0, index and generation        4           20
PKT_RETIRE  beat 1 bits 31:0, retired-through epoch       4           20
==========  ============================================  ==========  ===================

An arrow marks the rounding up to whole 5-byte symbols. A 160-byte write is
180 wire bytes, a 128-byte completion 145, a 22-byte write 40 and a 16-byte
completion entry 35. A header bit that the link header does not carry must
be zero, and the sender poisons a packet in which it is not. A poisoned TLP
is sent with its CRC inverted once more.

The STATE frame replaces separate acknowledge and credit frames. Its
acknowledged-through number is 0xFFFF until the first TLP of a session is
accepted. The device sends its completion, register and invalidate counts
in that order and a zero count, and the host bridge sends its posted,
non-posted, completion and retire counts. Count k is held in bits 12k+11 to
12k of the 48-bit field.

6.4 Traffic Classes and Credits
-------------------------------

There are six classes, in this order: posted, non-posted, completion,
register, invalidate and retire. Credits count packets per class. A STATE
frame carries cumulative counts modulo 4,096, so a corrupted update loses
nothing. The receiver of a count adds (new - old) mod 4,096 to its own
count. This is exact, because a count cannot move by more than twice the
credits of its class between two STATE frames that arrive, and no class has
more than 80 credits. Sequence numbers and credits restart at zero after every
training. No class waits behind another on either side of the link. The
device receives completion, register and invalidate packets into the class
buffers listed below, and a packet that finds its buffer full is dropped
and sets the overflow bit of STATUS.

==========  ===========  =======  ===================================================
Class       Buffer       Credits  Reason
==========  ===========  =======  ===================================================
completion  512 beats    15       a 128-byte completion is at most 19 beats
register    32 beats     16       two beats each
invalidate  32 beats     16       two beats each
==========  ===========  =======  ===================================================

A 128-byte completion whose first byte lies at offset 7 of a beat spans 17
payload beats and two header beats, so the 15 completion credits need at most
285 of the 512 beats.

The host bridge grants the device the credits listed below after a reset of
the host bridge, and the free entries of its buffers after a retrain
(section 10). A credit is in use from the admission of its packet at the
arbiter until the host's count of the freed entry reaches the device. That
loop is at most 672 ns to the host pins (the registered grant, the crossing
and a full queue of 345 bytes), 1.3 us of hold at the host and 1.6 us for
the return, 3.57 us in all. The grants cover that loop at the highest packet
rate of each class.

==========  =======  ================================================================
Class       Credits  Reason
==========  =======  ================================================================
posted      24       6.7 writes per microsecond at minimum frames over 3.57 us, 23.9
non-posted  24       6.7 reads per microsecond at minimum frames over 3.57 us, 23.9
completion  4        one register read open at a time
retire      80       one retire per 62.5 ns over 4.75 us with one replay, 76
==========  =======  ================================================================

R advances at most once per five hub slots (62.5 ns). The retire loop is
the retire path of section 12.2 after the fence engine (1,848 ns), the hold
and the return, 4,748 ns, so at most 76 retires can hold a credit at once
and a retire credit is always open.

The retire class has its own credit from the host bridge, so a retire never
waits for posted credits taken by port traffic. The arbiter counts the
packets it admits in each class sent to the host (posted, non-posted,
completion and retire) from zero at every link up, and admits a packet only
while that count is below the host's cumulative count, which reaches the
core clock through a latest-value crossing and so can only be older than the
true one. A source whose class has no credit open is passed over, so no
class waits behind another at the arbiter either. The link layer keeps its
own check at the head of the transmit buffer, which the arbiter's check
leaves idle.

Within a class the sources take turns. Of the sources waiting in a class,
only the first after the last one granted in that class is eligible, and a
withdrawn grant keeps its turn. The turn moves at the grant, so the next
pick already sees it. The classes are served round robin after the class of
the last packet started. However the host returns credits, a source then
waits behind at most one packet of each other source of its class, 13 with
the 15 sources of the arbiter. Counted from the cycle its header is first
offered, two more can pass, because the arbiter sees a header only after
two cycles and by then may have granted the next packet already, so the
bound is 15 packets of its own class. The arbiter's credit wait, which
feeds the credit watchdog, is asserted while a header waits with no credit
of its class open, from the second cycle of a link session, because the
open bits follow link_up by one cycle.

6.5 Training
------------

While the link is down the device sends training symbols: TRAIN_MARK
(0xEEEEEEEEEE) every eighth symbol and TRAIN_FILL (0x3333333333) in between.
They let the receiver scan each lane's DELAYF for the eye centre (128 taps),
find the 4-bit word boundary per lane and deskew the lanes. Once aligned, a
side sends a DONE symbol in place of the first fill after each mark. A DONE
symbol holds the identifier 0x7ED0 in bytes 0 and 1, the last sequence
number that side accepted in the old session in bytes 2 and 3, and the
exclusive OR of bytes 2 and 3 in byte 4. Both fields are little endian, so
byte 0 holds 0xD0. Two equal DONE symbols with a good
check byte are needed. DONE symbols continue for 160 core cycles (2 us,
about 31 DONE symbols) after the peer's have been seen, then the link is up.
Training that does not finish within 2 ms starts again. The ECLKSYNCB stop
and CLKDIVF reset sequence of both gearboxes is run by a sequencer in
core_clk on every training, because the forwarded clock stops when the link
drops.

6.6 Rings
---------

A send work request is 32 bytes, little endian: local va (bits 63:0), lkey
(95:64), length (127:96), remote va (191:128), remote rkey (223:192),
connection (229:224), flags (239:232, bit 0 notify remote, bit 1 signal
completion) and wr_id (255:240). A completion entry is 16 bytes: wr_id for a
send or psn for a receive (15:0), connection (21:16), kind (23:22, 0 send
done, 1 receive write with notify, 2 error), status (31:24), byte count
(63:32) and the receive va or zero (127:64).


7 Keys and Tables
=================

7.1 Keys
--------

An rkey or lkey is 32 bits: the key index in bits 10:0, the generation in
bits 18:11, and bits 31:19 zero. The generation of an index is incremented
on every registration of it, so it counts registrations modulo 256.

7.2 Key Context
---------------

A key context is 144 bits in the key table: two 64-bit words, each stored
with its Hsiao (72,64) check byte. The fields of word 0 are listed below.
Word 1 holds va_start in bits 47:0, the rest zero.

=====  ===============================================================
Bits   Field
=====  ===============================================================
0      valid
1      page_size, 0 for 4 KB, and 1 reserved for 2 MB pages, which fails
       every lookup until they are added
2      right_read (transmit slices)
3      right_write (receive slices)
4      quarantine, set only in an invalid context
7:5    reserved, zero
15:8   generation
34:16  table_base, the entry index of the first page
53:35  page_count, 1 to 512K
63:54  reserved, zero
=====  ===============================================================

The registration covers the bytes from va_start up to floor(va_start / 4096)
x 4096 + page_count x 4096. A lookup of (va, len) passes only if the context
is valid, neither word has an uncorrectable error, key bits 31:19 are zero,
the generation matches, the right for the slice direction is set, page_size
is 0, len is at least 1, va >= va_start and va + len is within the
registration. The entry index is table_base + (va >> 12) - (va_start >> 12).

Each lookup covers one page part of the DMA. A DMA that runs past the end
of its registration has its parts before the end written, except that a
send frame crossing the end is not sent, and ends with the range error.

7.3 Translation Entry
---------------------

A translation entry is 72 bits in the SRAM: 64 data bits and an 8-bit check.
SRAM word 2i holds data bits 35:0 and word 2i+1 holds the check and data
bits 63:36. The data bits are listed below. The registration engine writes
the entry index into its own entry.

=====  ===============================================================
Bits   Field
=====  ===============================================================
0      valid
1      page_size, 0 for 4 KB, and 1 reserved for 2 MB pages
11:2   entry index bits 9:0
47:12  host page frame number
56:48  entry index bits 18:10
63:57  reserved, zero
=====  ===============================================================

The check is the Hsiao check over the 64 data bits and the 19 bits of the
entry index, inverted, so an all-zero word is not a codeword. A read is
corrected from its syndrome and fails on a double error or when the index
held in the corrected data differs from the index read. A fill or hit that
fails, has valid clear or has a reserved bit set fails the lookup and
aborts the DMA. An entry read from any other address therefore fails: after
at most one corrected bit the stored index still differs from the index
read, because one corrected bit can close only a one-bit difference, and a
one-bit index difference gives the syndrome of an index column, which is
never corrected. A single-bit error in a data or check bit is corrected.
The physical address is the page frame number followed by va bits 11:0.

With 2 MB pages the same page_size bit selects 21 offset bits, the page
frame number drops its low nine bits and data bits 20:12 become reserved.
The index fields stay in place. The cache tag keeps one bit for the page
size.


8 Register Map
==============

Registers are 64 bits wide at byte addresses, read with REGRD and written
with REGWR. The address space holds three blocks: adapter status and fence
state at 0x0000 to 0x0020, the registration registers at 0x0100 to 0x0120,
and one block of port registers per port at 0x1000 + 0x100 x n. Every
register with its fields and side effects is listed in the interface
specification, section 3. An address outside the map reads as zero with a
good status and ignores writes.


9 Translation and Fencing
=========================

9.1 Hub Slots
-------------

The key table hub serializes every access to the key contexts. Each core
cycle is one hub slot and grants at most one of: a slice lookup, a
registration context write, an invalidate, or a scrub. The eight slices, the
invalidate input and the registration input are served round-robin, and a
scrub takes a slot only when nothing else asks, at most once every 256
cycles. The hub pipeline is given below for a request granted in slot t.

=====  ================================================================
Cycle  Step
=====  ================================================================
t      grant, context RAM address
t+1    RAM data, syndrome registered
t+2    correction
t+3    corrected context registered, read-modify-write decision
t+4    beat at every slice input (BUS_LATENCY = 4), and the write slot
       of a read-modify-write granted in t
=====  ================================================================

An invalidate, a registration and a scrub are read-modify-write sequences:
read in slot t, decided at t+3 and written in slot t+4. Only one sequence is
open at a time, and a new one can be granted from slot t+5. The write slot
grants no read at all, so a read and a write of the context RAM never meet
and no read returns a value that a write in the same cycle replaces. Lookups
are granted in slots t+1 to t+3 and read the old context.

9.2 Bus Beats and Epochs
------------------------

The hub holds the global epoch E (16 bits). Every slot sends one beat to all
eight slices, four cycles later, whether it carried a lookup or not. Each
beat carries the E of its own slot down the same pipeline as its data. E
changes only in the write slot of an accepted invalidate, where it is
incremented, and that slot's beat carries the new value and the flush flag.
Epochs on the bus therefore never decrease (modulo 2^16) and step by at most
one per beat. Each slice registers the bus at its input, so inside the slice
a beat takes effect at t+5. This delays every epoch the slice sees by one
cycle and changes no rule. A slice that sees a beat at cycle c has seen
every epoch up to E of slot c - 4.

The bus leaves the hub from registers and reaches each slice's own input
registers, which are placed beside the slice. There is one register level
between the hub and the slices, so BUS_LATENCY stays 4. The input
registers of the eight slices hold equal values, and synthesis would merge
them into one set that spans the die. They are therefore kept, and the
lookup fields are loaded only on beats addressed to the slice. The SRAM
fill response is taken into a kept register per slice in the same way.

9.3 Invalidate
--------------

An invalidate takes the index from the invalidate class. It reads the
context in slot t, clears its valid bit and writes it back, with both check
bytes recomputed, in slot t+4. In that write slot E is incremented, the
flush beat is sent, the index's pending bit is set with e beside it, and the
fence engine is told the index and the invalidate's epoch e, which is the
value of E before the increment. The generation in the invalidate packet is
not compared, so every accepted invalidate clears the index and increments E
exactly once.

A lookup of the same index granted in slot t+1, t+2 or t+3 reads the context
still valid and carries epoch e, so its DMA is stamped with e and fences the
invalidate (section 9.6). A lookup granted from slot t+5 on reads the
cleared context and fails. An uncorrectable error on the invalidate's read
still writes an invalid context, with all fields zero and the quarantine bit
set, and a quarantined index refuses registration until the next core reset.
An invalidate of an index whose pending bit is set is taken like any other.
Its write slot sets the bit again with its own epoch, so the bit and its
epoch always belong to the newest invalidate of the index, and a
registration of the index is refused until that invalidate has retired
(section 9.8).

Each pending clear carries the index and the epoch of its invalidate. The
key table reads the index's pending word on the second port of the pending
memory, registers it once more and compares it, and writes zero only when
the bit is set with the clear's own epoch. The late clear of an older
invalidate therefore leaves a newer one pending. A set takes the port ahead
of a clear, and a set of the same index between a clear's read and its
write cancels the clear, because the word then holds a newer epoch. A hub
read that meets the write of a clear to its index counts as a clear bit,
which gives a registration the same decision as the old word, because a
clear writes only a bit whose invalidate has retired. A clear takes
four cycles when it writes and three when it does not, plus one for each
set in between, and the fence holds its pops while fewer than three of the
16 places in the key table's clear queue are free. With a set at most every
five cycles, the clears of a batch of 512 are written within 2,560 cycles
(32 us) of its retire. No invalidate and no registration waits for a clear.

The slice clears every cache valid bit in the cycle the flush beat arrives.
A scrub reads a context and writes it back only when it found a single-bit
error. No other write can fall between its read and its write, because only
one read-modify-write sequence is open at a time.

9.4 Lookup and Fill
-------------------

A slice sends a hub request only after it has reserved a stamp FIFO entry,
so a beat is never refused. On the lookup beat the slice checks the context
(section 7.2) and probes its cache, which has 512 lines, is direct mapped,
and is indexed and tagged by key index, generation and page index within the
registration. A hit takes its entry in the probe cycle. A probe of the line
that a fill installs in the same cycle is a miss, because the block RAM
leaves a read of the address being written undefined. A miss requests the
entry from the SRAM controller with a fill tag, and translation fills have
priority over registration writes there. Each slice keeps at least four
lookups outstanding and answers them in request order.

A fill carries the slice's flush count from its lookup beat and is installed
only if no flush has arrived since, and a flush in the same cycle as the
fill wins. The fill still answers its own lookup. The test must see every
flush since the beat: a flag per outstanding lookup, set by any flush, or a
count that cannot wrap while the lookup is outstanding. A 1-bit count wraps
after two flushes and lets a stale entry in. A cached entry keeps its check
byte and is checked again on every hit.

9.5 Stamps and Low-Water Mark
-----------------------------

A DMA is stamped with the epoch of its first lookup. The stamp is pushed
into the slice's stamp FIFO in the cycle the lookup beat is accepted,
whether the lookup passes or not, and it is released when the DMA ends
(section 9.9). DMAs of one slice end in order, so a release always removes
the oldest stamp. Stamp FIFO entries carry parity, and a parity error holds
the fence and sets STATUS bit 6.

Each slice reports a low-water mark: the stamp at the head of its FIFO, or
the epoch of the last beat it has seen when the FIFO is empty. The mark is
formed from registers with a bypass around the FIFO read latency, so a stamp
pushed into an empty FIFO in cycle c is in the mark at cycle c + 1. The mark
never exceeds the epoch of any DMA of the slice that is live or whose lookup
beat has not yet arrived, because beats arrive in slot order. A slice whose
port is down keeps following the bus.

9.6 Fence and Retire Rule
-------------------------

The fence engine registers E as E_s and the eight low-water marks lw_i in
the same cycle. It computes d_i = (E_s - lw_i) mod 2^16 for each slice and
takes the largest, D, in a pipelined tree that carries E_s along. A pending
invalidate of epoch e retires when both hold:

* 0 < (E_s - e) mod 2^16 < 2^15, so the invalidate is older than the sample,
* (E_s - e) mod 2^16 > D, so every slice has passed e.

Every distance in these comparisons stays below 2^15. The pending queue
holds at most 512 invalidates (PENDING_DEPTH) and back-pressures only the
invalidate class when full. A live stamp s holds every invalidate of epoch s
or later, and E has been incremented once per accepted invalidate since s
was taken, so (E - s) mod 2^16 is at most 512. An empty slice follows the
bus, whose epoch lags E by at most four increments. D is therefore at most
516.

The queue asserts queue_full while 512 invalidates are stored, counting one
that issues in the same cycle, because the hub accepts its next invalidate
in the cycle its previous one issues. It therefore holds at most 512, the
figure used for D above.

Retirement goes in epoch order, because an older pending invalidate has the
larger distance, and epochs are consecutive, one per invalidate. The newest
epoch that meets the rule is E_s - D - 1, and one tree result moves the
retired-through epoch to it in one step, which is how one fence retires a
batch. The retired-through epoch covers an invalidate at most six cycles
after E and every low-water mark have passed its epoch, for a lone
invalidate and for the newest of a batch of 512 alike. A stamp parity error
stops the retired-through epoch from moving.

The pending queue is a FIFO in epoch order, and its head always holds the
epoch after the last one cleared. While the retired-through epoch is ahead
of that epoch the queue pops one entry per cycle and sends the pending clear
of its index, and it holds its pops while fewer than three of the 16
places of the key table's clear queue are free. A clear takes three or four
cycles in the key table (section 9.3), so the clears of a batch of 512 are
written within 2,560 cycles (32 us) of its retire. The clears may trail the
retire, because the key table judges a set bit against the retired-through
epoch (section 9.8).

9.7 Retired-Through Epoch
-------------------------

Retirement is a state. At the host interface E and the retired-through epoch
R are 32 bits. The fence engine counts accepted invalidates in 32 bits, and
the low 16 bits of that count are E. R is the 32-bit epoch of the newest
retired invalidate, so every invalidate of epoch R or older has retired. R
reads 0xFFFF_FFFF after a core reset, when nothing has retired. Each retire
message carries R, a new one is sent whenever R advances, and R is sent
again as the first packet of every new link session, ahead of every other
source. A retire that has not been granted takes the newest R when R
advances, so at most one retire waits at the arbiter. EPOCH and RETIRED are readable registers.

The driver keeps the newest R it has received, compared modulo 2^32, and
ignores an older one, because a RETIRED read response and a RETIRE message
can reach it in either order. After a retrain no other packet passes the
arbiter, and no register read is answered, until the first retire of the
session has passed.

A retire, or a REGCPL that carries RETIRED, passes the arbiter after every
packet of every DMA whose stamp it covers, because those stamps are released
only when their last packet passes the arbiter. The host bridge must deliver
a retire, or a RETIRED read response, to the driver only after every memory
request ahead of it in link order has executed at host memory, including
requests it accepted before a retrain. Only then has every DMA stamped
before the retired invalidates finished touching memory. The testbench
judges every access where it executes at host memory, not where it crosses
the link.

9.8 Registration and Key Reuse
------------------------------

The driver writes REG_VA, REG_LIST, REG_PARAM and then REG_GO. The
registration engine refuses at once (done, not ok) a page count of zero, a
table range past 512K entries, a region whose exclusive end (the page of
va_start plus page_count x 4,096) is not below 2^48, or a page list address
that is not 8-byte aligned. It then reads the page list
from host memory in reads of at most 256 bytes that do not cross a 256-byte
boundary, with at most eight reads open, and writes one translation entry
per page to the SRAM. It waits until the SRAM controller has acknowledged
every write, and only then asks the hub to write the key context. The hub
refuses the context (done, not ok) when the index is valid, pending or
quarantined, or when its old context has an uncorrectable error. Otherwise
the context is written with the old generation plus one, which REG_RESULT
returns with the rkey. REG_GO while the engine is busy is ignored.

An index can be registered again as soon as its invalidate has retired,
whether its pending clear has been written or not. The key table keeps, per
index, the pending bit and the 16-bit epoch e of the invalidate that set it
(2,048 x 17 bits, two EBRs). For a registration the index is pending while
the bit is set and (R - e) mod 2^16 >= 2^15, where R is the low 16 bits of
the retired-through epoch. An invalidate that has not retired has e - R
between 1 and 512 (section 9.6), so the difference lies between 2^16 - 512
and 2^16 - 1. A retired invalidate whose clear is still on its way has R - e
of at most 1,023, the 511 others of its batch and at most 512 invalidates
issued, one every five cycles, during the 2,560 cycles of the clear delay of
section 9.6. Bit 15 of the difference therefore separates the two with more
than 31,000 to spare on either side.
A bit left set would be taken as pending again only after R had moved 2^15
past its epoch, which takes at least 5 x 2^15 cycles (2 ms).

The key table registers R once and makes the compare in slot t+2 of the
registration's sequence, so every registration granted from slot c - 1 on
is judged against a value that the fence engine holds from cycle c. A RETIRE
carries that value on its second beat at the arbiter from cycle c + 1 at the
earliest, and so does a RETIRED read response, whose value is captured in
cycle c at the earliest. Both then pass the host link's crossing, framing
and gearing before the pins, so the key table uses a new R before any driver
can see it.

The device does not check table regions against each other. The driver must
reuse a table region only after the retire of the key that held it, and the
testbench model flags an overlap with a region whose invalidate has not
retired.

A registration fails without writing its key context when the host link
drops, when an SRAM domain reset or a loss of sram_clk aborts it
(sram_abort_all), or when a page list completion carries an error status. On
an SRAM abort the engine clears its count of unacknowledged writes in the
same cycle as the controller restarts its own count. The controller holds
its side in reset until the far side reports reset, so both sides of the
acknowledge count restart from zero together, and no acknowledge of the
aborted registration can be counted by the next one. The engine then waits
for its open reads and writes to drain, with REG_RESULT reading busy
meanwhile, reports done and not ok, and returns to idle. Entries already
written to the SRAM stay there, unused, because no context points at them. A
registration whose context write the hub has already taken completes
normally, because every one of its entries was acknowledged before that
write was asked for.

9.9 End of a DMA
----------------

A stamp is released exactly once for every DMA, on whichever end comes
first. The ways a DMA can end are listed below with the point of release.
The mover sends the release from a register, so it reaches the slice one
core cycle after that point, which only holds the fence a cycle longer. A
release whose point falls in the cycle of a slice abort, or in the cycle
before it, pops nothing, because the abort empties the stamp FIFO.

==========================================  ===========================================================
End                                         Stamp release
==========================================  ===========================================================
Normal end, receive (host writes)           last beat of the DMA's last write passes the arbiter
Normal end, transmit (host reads)           last beat of the DMA's last read request passes the arbiter
First lookup fails (key, rights, range,     when the mover has no packet of the DMA left at the arbiter
context error, page size)                   (failed state), without sending a packet
Later lookup or fill fails (entry invalid   when the packets already started have passed the arbiter,
or uncorrectable)                           the rest of the DMA is dropped
Slice abort (PHY down, host link down,      in the abort cycle of the slice, one cycle after the source
sram_abort_all)                             (section 9.10): the slice empties its stamp FIFO and the
                                            mover sends no release for DMAs open at the abort
Connection torn down with a DMA open        when the DMA ends, and never before its open fill has
                                            returned
Core reset                                  every stamp, FIFO and queue is cleared
==========================================  ===========================================================

A packet already started at the arbiter when its slice aborts is finished
with a poisoned end marker, which the host discards, so nothing of an
aborted DMA reaches host memory after its stamp is gone. At a host link drop
the arbiter withdraws every grant whose first beat it has not taken, and the
sources withdraw such packets as well. A packet whose first beat has not
passed the arbiter when link_down pulses is dropped by its source (mover,
transport engine, registration engine or register bridge) and is not
offered again, so none of it spends a credit of the next link session. The
transport engine keeps a withdrawn completion entry in its store and writes
it after the retrain, and reads the send ring again from the same index. A
retire on offer is kept, because it carries the newest R and is the first
packet of the next session (section 10). At a PHY drop or an SRAM abort the
link stays up, and the arbiter may already hold a grant for the packet on
offer, so every packet that has shown its first beat is finished and ends
poisoned.

9.10 Abort Generations
----------------------

Each slice keeps an abort generation, incremented on every abort, and every
hub request, fill request and mover read carries it. A hub result, SRAM fill
or host completion that returns with an older generation is dropped and
answers nothing. A generation value is not used again while a request that
carries it can still return, because a wrapped generation would let that
request be taken as new. Either the generation is wide enough for the
longest return time, or the slice drains its returns before it reuses a
value. The slice answers no request that was discarded by the abort, and its
stamp FIFO is empty after it. Movers drain the completions still owed to
reads issued before an abort, so that a later read never takes an older
read's data.

An abort is raised at the center of the die and reaches the ports through
registers. Each slice has its own register of slice_abort (port_down of its
port, link_down or sram_abort_all) and of link_down, shared by its mover and
translation slice. Each transport engine takes registered copies of
port_up, port_down with sram_abort_all, link_up, link_down and
host_accepted_count. Every copy is loaded from the source in the same cycle,
so the transport engine, both movers and both slices of a port see an abort
in the same cycle, one core cycle after the host link, the arbiter, the
router and the SRAM controller. The registration engine takes link_down and
sram_abort_all from the source, because its count must restart in the same
cycle as the controller's (section 9.8). The copies are listed below.

======================  =====  ==========================  ==============================================
Register                Per    Source                      Loads
======================  =====  ==========================  ==============================================
slice_abort             slice  port_down, link_down,       mover and translation slice
                               sram_abort_all
direction_link_down     slice  link_down                   mover
port_abort              port   port_down, sram_abort_all   transport engine
port_link_up            port   link_up                     transport engine
port_link_down          port   link_down                   transport engine
port_up_late            port   port_up                     transport engine
port_accepted_count     port   host_accepted_count         transport engine, sampled in its first cycle
                                                           of link_up
======================  =====  ==========================  ==============================================

The one-cycle delay lets nothing stale through. Let the source assert the
abort in cycle c, so that the port units act on it in c + 1. What can happen
in cycle c is listed below with its outcome.

===============================================  ===============================================================
Event in cycle c                                 Outcome
===============================================  ===============================================================
Hub or fill request from a slice                 It carries the old generation, which moves in c + 2, so its
                                                 result is dropped. hub_hold keeps new hub requests back until
                                                 it has returned.
Fill response at a slice                         The generation is compared as the response is registered in c,
                                                 and the abort in c + 1 drops it before it changes a slot.
Slice answer to its mover                        Answers leave in c at the latest, so the mover takes them
                                                 before its own abort and drops the DMA with them in c + 1.
Host completion at a transmit mover              It was received in the old session, before the drop, and
                                                 belongs to a read the mover counts as open. The mover takes it
                                                 as it would one cycle earlier and drops it with the DMA.
Packet beat at the arbiter, link drop            The arbiter starts no packet while link_up is low, which it is
                                                 from c. A mover in c + 1 withdraws exactly the packets whose
                                                 first beat has not passed, as it would in c.
Packet beat at the arbiter, PHY or SRAM abort    The link is up and the beat passes. The stamp of its DMA is
                                                 still held, so the fence still covers it.
Read passing the arbiter, PHY or SRAM abort      A read that passed in c is counted in c + 1 and turned stale by
                                                 the abort, and one that passes in c + 1 is counted stale, so
                                                 its completion is drained, not taken.
Stamp release                                    A release sent in c reaches the slice in c + 1, its abort
                                                 cycle, and pops nothing (section 9.9).
Transport engine                                 It sees the link or port one cycle longer in its old state. At
                                                 a link drop, a host read or write that it starts in c is not
                                                 started by the arbiter and is dropped by its own flush in
                                                 c + 1. At a PHY drop or an SRAM abort such a packet is treated
                                                 as one started a cycle before the abort.
===============================================  ===============================================================

The stamps of an aborted slice are released one cycle later than at the
source, which holds the fence one cycle longer and adds one cycle to the
bound of section 12.3.


10 Host Link Operation
======================

The link layer adds a sequence number and CRC to every host packet and keeps
each frame in a replay buffer of 1,024 symbols (5,120 bytes) until it is
acknowledged, with at most 62 frames open. Frames are sent cut-through. The
frame length and the CRC position are taken from the header when the first
beat is written, and a frame may start on the wire once five symbols of it
(START_SYMBOLS) or the whole frame are in the buffer. Frames of MRD, INVAL
and RETIRE packets are four symbols and REGRD frames three. The sent count
tx_bytes_sent grows by 5 for every symbol of a new TLP frame as it enters
the gearbox, so the arbiter's queued count is the true backlog. Replays and
STATE, NAK and RETRAIN frames are not counted. A NAK, or no acknowledge
progress for 1,024 htx_sclk cycles (8.2 us), starts a go-back-N replay from
the oldest unacknowledged frame once the frame on the wire has ended. The
host bridge must execute memory requests in link order and must never
accept a packet out of sequence, so every packet after a lost one is resent
and executed once.

Acknowledge and credit state travels in STATE frames, which each side sends
between frames under the rules below, checked in this order:

* at the next frame boundary once 32 TLPs have been accepted since the last
  STATE frame,
* when the acknowledged-through number or a credit count has changed and
  128 htx_sclk cycles (1.024 us) have passed since the last STATE frame,
* after 512 cycles (4.1 us) without one, whether or not anything changed.

A NAK is sent at once, ahead of any waiting TLP, and does not restart the
STATE interval. The first STATE frame of a session is sent as soon as the
link is up. The shortest TLP is 15 bytes, so 32 TLPs take at least 768 ns,
and while the STATE frame waits for the frame on the wire (at most 288 ns)
and reaches the peer (about 100 ns) at most 17 more arrive, 49 in all,
which keeps the peer below its 62 open frames. The unconditional STATE frame
comes at half the replay time-out, so that a lost STATE frame that
acknowledges the last TLP before a pause is followed by another within 128
+ 512 = 640 cycles of the TLP, before the peer's replay timer of 1,024
cycles expires. Acknowledge and credit state is not carried in TLP headers,
because two more bytes would lengthen every packet without payload by a
whole symbol (a read request from 20 to 25 bytes).

Every packet is framed to the length in its header, because the receiver and
the arbiter both take the length from there. A packet that ends early (a
poisoned end after a slice abort) is padded with zero bytes, and one that runs
past its length is cut. Both are sent poisoned. If the sender reaches a
buffer address that the writer has not yet filled, which happens only when a
source pauses in the middle of a packet, the rest of the frame is sent with
its EOF and idle bytes made up and one bit of every CRC byte inverted, so the
frame matches neither the good nor the poisoned residue. The host NAKs it and
the frame is replayed from the buffer, which costs one replay and never
delivers stale data. The start threshold is derived in section 12.2.

The link is taken down by any of:

* a RETRAIN frame, or training marks after the first good frame of the
  session, from the host,
* no edge of the forwarded receive clock for two ticks of the 1 us
  reference tick (hrx heartbeat), which is 1 to 2 us after the last edge,
* a loss of lock of PLL_HTX, which also restarts training that is under way,
* no acknowledge progress for 32 us while a frame is unacknowledged (replay
  watchdog),
* no credit progress for 32 us while a packet waits for credit at the
  arbiter or at the link (credit watchdog),
* a core reset.

When the link drops, link_up falls and link_down pulses for one core cycle.
All eight slices and the registration engine abort on the pulse. The replay
buffer is discarded, and packets that reach the link while it is down are
taken and dropped, so a packet cut off by the drop finishes at the arbiter.
A packet that has not started at the arbiter is withdrawn instead (section
9.9).
The transmitter ends the frame on the wire and starts no further TLP, STATE
or NAK frame. The device then sends RETRAIN frames for 32 core cycles when
the drop was its own decision, a loss of the forwarded receive clock
included, except after a loss of lock of PLL_HTX, when the transmit clock
cannot be trusted. It stops receiving and trains again without
reconfiguration. After a loss of lock, training starts once the PLL has
locked again. Retraining restarts sequence numbers and credits at both ends,
and the device starts a new session of read tags.

The gearbox restart of the training (section 6.5) cuts one word and can
move the word boundary that the peer has found, so between the last RETRAIN
frame and the first training marks the peer can see unframed symbols, IDLE
or training symbols shifted by two bits. The peer must take the link down at
the RETRAIN frame and search for the marks again.

During training each side reports, in its DONE symbols, the sequence number
of the last packet it accepted in the old session. The device counts a packet
as accepted when its last beat is read out of the receive FIFO in core_clk.
It stops reading the FIFO 44 core cycles after the drop, when even a full
FIFO of 32 words has drained, and forms its report 4 cycles later. A packet
still in the FIFO then is discarded with it, and no acknowledge leaves after
the drop, so the report is never below an acknowledge that the device has
sent. The count needs no edge of the forwarded clock after the last packet
and holds when that clock has stopped. Every device packet up to
the one the host reports counts as acknowledged, because the host executed
it, and every later one as lost. The consequences are:

* each transport connection's expected psn is rewound to its first frame
  that has a host write the host did not accept, so the node resends from
  there and no write is skipped,
* send and receive completions that the host did not accept are posted again
  to the same ring slots, and those it accepted are not,
* R is sent as the first packet of the new session,
* the host bridge resends every packet after the last one the device
  reports, exactly once.

The device converts the host's report to its own arbiter count as the count
at the start of the old session plus the reported sequence number plus one,
since packets taken while the link was down never received a sequence
number, and keeps per connection the psn of each frame whose write is still
unacknowledged, so that the count can be turned into a psn. After a retrain
the host bridge's credits restart at the number of free entries in its
buffers, because packets it took before the drop may still wait there.

The same count settles the host reads of the old session. The router keeps
each read that passed the arbiter unpoisoned, with its arbiter count, until
the header of its last completion (the one whose bytes still to come equal
its length, or one in error). At the link rise the reads still open are
compared with the host's count, one a cycle for each requester, while
completions wait. A read at or below the count was accepted and will be
answered, so it is added to the owed count of its requester. A later read
was not accepted and is forgotten, because it is never answered. The host
answers the reads of one requester id in request order, across retrains too,
so while the owed count of a requester is above zero its completions belong
to earlier sessions. They are dropped, and each last completion lowers the
count. Completions that the device accepted before a drop stay in the
completion buffer and reach the router after it. No completion whose header
arrives while the link is down or in the cycle it rises is routed, so each
such read is closed once, before or after the rise, whatever the number of
drops in between. A completion whose header was routed before a drop is
routed to its end marker, because its requester may see the header after its
own abort and then drops the packet only at that marker. A PHY
drop or an SRAM abort leaves the link up, and the requester drops the
completions of its aborted reads itself (section 9.10).

A requester has at most eight reads open and only a few more can pass the
arbiter during the settlement, so the router keeps 16 places per requester
in LUT RAM. The owed count is 8 bits, which holds eight unanswered reads of
a requester over 31 retrains. Counts are compared modulo 2^16, so a read
must be answered before 32,768 more packets have passed the arbiter.

A second drop can come before the recovery from the first has finished,
while the receive rewind or the completion resume is still judging entries
by the first report. Every such entry passed the arbiter before the first
drop, and a later report counts from the base of a later session, which
would take every one of them as accepted. The first report is therefore
kept until the rewind and the resume that use it have ended. The entries
are judged by it, as if the second drop had come afterwards, and nothing
that the host did not accept is released, acknowledged to the node or left
unposted.


11 Resets and Clock Loss
========================

11.1 Resets
-----------

Power-on reset follows PLL lock. Each domain has its own reset, asserted
asynchronously and released through two flops and a stretch of 256 cycles (8
in simulation). The board reset, a loss of ref_clk and a loss of lock of
PLL_IO reset every domain, because PLL_IO also makes the reference for the
other two PLLs. Every crossing FIFO is reset as one unit: a reset of either
side is passed to the other, neither side leaves reset until both have
cleared their pointers, and the writer sees the FIFO as not ready meanwhile.
No port accepts a transfer while the logic behind it is in reset.

The core reset leaves the clock unit as core_rst and is registered again
beside its loads: one copy for the shared units, one per port for the MAC,
the transport engine and the port counters, and one per slice for its mover
and translation slice. Every copy is loaded from core_rst in the same
cycle, so every core unit leaves reset in the same cycle. The copies are
kept, because synthesis otherwise merges flops of equal input into one
that drives every corner of the die.

What a reset of one domain alone does is listed below.

==============  ===========================  ===================================================================
Domain          Reset alone from             Effect
==============  ===========================  ===================================================================
core_clk        PLL_CORE loss of lock        The host link drops and retrains. Every slice, mover, transport
                                             engine, the registration engine, the fence engine and the
                                             arbiter are cleared. The key table is swept invalid (2,048
                                             cycles, 25.6 us) before any lookup is granted, generations
                                             restart at zero, E restarts at 0 and R at 0xFFFF_FFFF.
                                             Pending invalidates are dropped, because no DMA survives. The
                                             receive domains and every crossing FIFO are reset with it, the
                                             PHYs are reset (10 ms) and settle (5 ms). Connection tables in
                                             block RAM keep their contents, so the driver writes CONN_CTRL
                                             for every connection again. The driver sees the retrain and an
                                             EPOCH lower than its last read, and registers its keys again.
htx_sclk,       a link drop (section 10),    The replay buffer, credits and sequence numbers restart, the
hrx_sclk        PLL_HTX loss of lock         link crossing FIFOs are reset on both sides, all slices and the
                                             registration engine abort. Nothing else is reset.
sram_clk        sram_clk stops (no           sram_abort_all: all slices abort, the registration engine fails
                heartbeat for 31 core        its registration without writing the key context, the request
                cycles) or the SRAM side     and response FIFOs and both acknowledge counts restart together,
                reports reset                and the SRAM is deselected. STATUS bit 7 is low until the side
                                             runs again. Lookups that miss wait meanwhile.
rx_clk[n]       no reset of its own          Reset with the core. The receive FIFO is reset on both sides. A
                                             receive clock that stops or leaves its window takes the port
                                             down (section 11.2).
gtx_clk         no reset of its own          Reset only with every domain.
ref_clk         no reset of its own          Reset only with every domain.
==============  ===========================  ===================================================================

The ports behave as follows during a reset. The host link sends training
symbols and accepts no packet until it is up again. An RGMII receive port
takes no frame into its FIFO while either side of the FIFO is in reset, and
the node resends the frames lost. An RGMII transmit port sends nothing. The
SRAM is deselected from the third sram_clk edge of the side's reset. A read
already issued to the SRAM is dropped and its OE is cut short, while a write
whose address has left still gets its data. A register access arrives only
over the host link, so none is taken during a core reset. Each reset is
tested alone in mid-traffic, after the FIFO pointers have wrapped, with an
access in the first cycle after the reset ends.

11.2 Clock Loss
---------------

The detection of each clock loss and its outcome are listed below.

====================  ====================================================  ===========  =============================================
Clock lost            Detected by                                           Time         Outcome
====================  ====================================================  ===========  =============================================
ref_clk               OSCG monitor: no toggle of ref_clk / 16 for 64        about 2 us   every domain held in reset
                      oscillator cycles
PLL_IO lock           lock output                                           immediate    every domain held in reset
PLL_CORE lock         lock output                                           immediate    core reset (section 11.1)
hrx_clk (host)        heartbeat seen in core_clk                            1 to 2 us    link drop, all slices abort
rx_clk[n]             receive clock count outside 960 to 1,040 per 8 us     up to 17 us  port down, its two slices abort
                      window, two windows needed to come up
PHY link              PHY interrupt line, or RGMII in-band status           under 1 us,  port down, its two slices abort
                                                                            up to one
                                                                            frame
sram_clk              heartbeat seen in core_clk                            0.4 us       sram_abort_all
PLL_HTX lock          lock output, 2-flop synchronizer in core_clk          under 0.1    link drop, all slices abort
                                                                            us
====================  ====================================================  ===========  =============================================

The receive clock window is 120 to 130 MHz, which also catches a PHY that
falls back to 25 or 2.5 MHz or stretches its clock. MDIO polling is too slow
for the abort bound (25.6 us per read), so it only collects the cause after
an interrupt. A loss of lock of PLL_HTX takes the link down in the same way
as a loss of the forwarded receive clock, while the link is up and during
training. The transmit link domain is held in reset until the PLL locks
again, and training then starts without a RETRAIN frame. The lock state of
each PLL and the loss of ref_clk are readable in STATUS.

11.3 Configuration Flash
------------------------

The device configures from the SPI flash on bank 8 at power-up, which
requires the board to strap the configuration mode to master SPI. The flash
is assumed to be 128 Mbit, the largest size read with 3-byte addresses. It
holds two images, the grade-8 primary image and the grade-7 golden image,
and a jump command at the top. ``make flash`` writes the flash image with
ecpmulti from the bitstreams of ``make pack`` and ``make golden``. Grade 7
has not been closed, so no golden image has been built and ``make flash``
stops on its missing input.

The flash map is listed below.

=========  ===========  ===========  ===========================================
Slot       Start        End          Contents
=========  ===========  ===========  ===========================================
primary    0x000000     0x2FFFFF     grade-8 image, LFE5U-85F-8CABGA756
golden     0x300000     0x5FFFFF     grade-7 image, LFE5U-85F-7CABGA756
spare      0x600000     0x8FFFFF     second copy of the golden image
free       0x900000     0xFFFEFF     erased (0xFF)
jump       0xFFFF00     0xFFFFFF     jump command, SPI read from 0x300000
=========  ===========  ===========  ===========================================

Each slot starts with 256 bytes of 0xFF, followed by the image. ecpmulti
writes every image uncompressed, and an uncompressed LFE5U-85F image is
1,927,725 bytes plus 2,318 bytes for each block RAM in use, as measured with
ecppack on stand-in designs with none and with eight block RAMs. At the 134
EBR of section 1 the image is 2,238,337 bytes, which a 2 MB slot cannot
hold. With all 208 EBR it is 2,409,869 bytes, so a 3 MB slot has about
0.7 MB to spare and every slot starts on a 64 KB erase block.

The primary image is loaded first. If its load fails, the device reads the
jump command at 0xFFFF00 and loads the golden image from 0x300000. A failed
load is a bitstream CRC error, a slot without a valid preamble (erased, or
left incomplete by an interrupted update) or an image for another device
ID. The golden image must keep every pin and rate of the primary image
(section 1), so that the host link trains against either image. Only the
primary slot is meant to be rewritten in the field, so that the golden image
and the jump command stay in the flash.

The spare slot exists only because ecpmulti 1.4-12 stops with an exception
when the golden image is given without a further image, so ``make flash``
gives the golden image a second time as the last input. According to its
source, ecpmulti also writes a next boot address into each image (primary
0x300000, golden 0x600000, spare 0x000000). That address is used only by a
reconfiguration that the design requests, and the adapter requests none.

The fallback has not been tried on a board. The trigger list above is the
dual-boot behaviour of the device as the layout written by ecpmulti relies
on it, and it was not checked against the vendor's configuration guide.
``make flash-cases`` builds the flash image from grade-8 and grade-7
stand-in images of a small test design, and the map check reads back the
part of each slot and the address in the jump command.


12 Sizes and Margins
====================

12.1 Host Link Bytes per Frame
------------------------------

The link carries 10 x 500 Mb/s = 625 MB/s each way. With all four ports at
line rate in both directions, a frame of f bytes (f + 20 byte times) arrives
on some port every 2 x (f + 20) ns, which leaves 1.25 x (f + 20) link bytes
per frame each way: 105 at minimum frames and 1,922.5 at maximum frames. The
load of each direction must stay within 80.0 % of the link at 64-byte frames
(about 20 % left over) and within 95.0 % at every size from 64 to 1,518
bytes. The 95.0 % is the link rate measured with a backlog of 165 bytes
when the next longest write is admitted (section 12.2), which the queue
limit keeps.

The per-frame traffic below assumes one received and one transmitted frame
per port, one send work request per transmitted frame fetched eight to a
read, one completion entry per eight frames, one CQ_HEAD write per eight
completions and one SQ_DOORBELL write per eight requests. Acknowledgements
to nodes travel in transport headers and cost no link bytes. No register is
read in steady traffic. STATE frames are counted at their shortest interval,
one per 128 htx_sclk cycles (1.024 us) in each direction, because in this
traffic 32 TLPs take longer than that. The device-to-host bytes per frame
are listed below for payload that starts on a page. An arrow marks the
rounding of a frame up to whole 5-byte symbols.

=================================================  ===========================  ======  ========
Item                                               Arithmetic                   64 B    1,518 B
=================================================  ===========================  ======  ========
Writes of the received payload                     18 + 22 -> 40;               40.0    1,675.0
                                                   9 x 180 + (18 + 36 -> 55)
Read requests for the transmitted payload          one per page, 20             20.0    20.0
Work-request fetch, eight per read                 20 / 8                       2.5     2.5
Completion entries, one per eight frames           35 / 8                       4.4     4.4
STATE frames, 15 bytes per 1.024 us                15 x frame time / 1.024      2.5     45.1
Total                                                                           69.3    1,746.9
Available                                                                       105.0   1,922.5
Load                                                                            66.0 %  90.9 %
=================================================  ===========================  ======  ========

The host-to-device bytes per frame are listed below.

=================================================  ===========================  ======  ========
Item                                               Arithmetic                   64 B    1,518 B
=================================================  ===========================  ======  ========
Read completions for the transmitted payload       16 + 22 -> 40;               40.0    1,680.0
                                                   11 x 145 + (16 + 68 -> 85)
Work-request fetch completion, eight per read      2 x 145 / 8                  36.3    36.3
SQ_DOORBELL write, one per eight requests          25 / 8                       3.1     3.1
CQ_HEAD write, one per 64 frames                   25 / 64                      0.4     0.4
STATE frames, as the device                        15 x frame time / 1.024      2.5     45.1
Total                                                                           82.2    1,764.8
Available                                                                       105.0   1,922.5
Load                                                                            78.3 %  91.8 %
=================================================  ===========================  ======  ========

The link budget script (make link-budget) computes both directions for every
frame size from 64 to 1,518 bytes from the formats of section 6 and the
parameters above, for four placements of the payloads in host memory:
starting on a page, the worst start within the first 256 bytes of a page,
the worst start anywhere in a page, and the mean over 500 random starts per
size drawn with seed 1. A read starts at the first byte of its payload. The
script fails when a size exceeds its limit in any placement but the worst
page start, when the core path of section 1 or the retire path of section
12.2 is exceeded, when a credit grant of section 6.4 falls short of its
loop, when the completion buffer cannot hold the completion credits, and
when the host's longest frame and an 80 ns detection exceed its 400 ns NAK
turnaround. Its results are listed below.

==============  ============  ==================  ===========  ================  =========
Direction       Placement     Worst size          Load         Load at 64 B      Checked
==============  ============  ==================  ===========  ================  =========
to host         page start    1,485 B             91.2 %       66.0 %            yes
to host         256 worst     1,485 B             91.2 %       66.0 %            yes
to host         random        1,485 B             91.6 %       66.2 %            yes
to host         page worst    64 B                108.9 %      108.9 %           no
from host       page start    1,455 B             92.4 %       78.3 %            yes
from host       256 worst     1,455 B             92.4 %       78.3 %            yes
from host       random        1,455 B             92.4 %       78.3 %            yes
from host       page worst    67 B                98.7 %       97.4 %            no
==============  ============  ==================  ===========  ================  =========

No write, read or completion is cut at a 256-byte boundary, and a read
starts at its first byte, so the worst start within 256 bytes costs nothing.
A read from the beat below would add up to 7 bytes to the completion of a
minimum frame, 87.2 bytes (83.1 %) from the host at the worst start, and the
script keeps that case among the test cases (link_budget_read_lead), which
must fail. The worst size to the host is a 1,443-byte payload, whose tenth
write carries 3 bytes in a 25-byte frame, and from the host a 1,413-byte
payload, whose twelfth completion carries 5 bytes in a 25-byte frame. A
payload that crosses a page costs one more write, one more read request and
one more completion. A frame placed across a page in every frame on all
ports needs 114.3 bytes at 64 bytes to the host, and is within 95.0 % from
539-byte frames up (196 bytes from the host). This placement is reported and
not checked, because every framing with a fixed cost per packet loses it at
small frames.

The framing of the link before this design, with 25 bytes per TLP, 256-byte
writes and reads split at 256-byte boundaries, and acknowledge and credit
frames every 64 cycles, needs 93.6 and 99.0 bytes at 64-byte frames and
105.5 % of the link to the host at a 1,281-byte payload, and fails the
script. Its parameters are kept among the test cases (link_budget_present),
and make link-budget requires them to fail. At minimum frames the link header,
which carries only the header bits of its type, saves 16.9 bytes to the
host (a symbol on each write, read request and completion entry) and STATE
frames save 7.4 bytes. At maximum frames reads that cover a page save 130
bytes and STATE frames 135 bytes, while the shorter writes cost 25 bytes
more. Writes of a whole frame would save a further 180 bytes (9.4 %), but
they break the retire path (section 12.2). From the host, completions of 128
bytes cost 90 bytes (4.7 %) more than completions of 256 bytes at maximum
frames, and they keep the host's NAK turnaround within 400 ns (section
12.2).

The core path carries 640 MB/s each way. Counting two header beats and one
idle cycle per packet, the beats to the host take 75 % of the core cycles at
64-byte frames and 89 % at 1,518 bytes, and those from the host 80 % and
92 %, with at most 95.7 % at a 1,413-byte payload and random starts.

The rate runs at the pins of the whole device (run record Full-Length Rate
Runs, sections 2 and 7) measured the loads listed below, with every wire
byte of every frame counted, padding included. The 64-byte line is from the
run with ack coalescing, and the others are from the earlier runs.

=======  ==============  ========================  ==============
Frames   Device to host  ACK and credit frames in  Host to device
                         it
=======  ==============  ========================  ==============
64 B     94.3 %          8.6 %                     98.2 %
1,323 B  95.8 %          8.3 %                     91.1 %
1,518 B  99.9 %          8.1 %                     90.2 %
=======  ==============  ========================  ==============

At 1,518 bytes the device-to-host direction was full and the receive FIFOs
were filling. At 1,323 bytes they overflowed within the 2 ms of the run.

12.2 Retire Path and Queue Limit
--------------------------------

The fence must retire within 2 us after the last DMA stamped before the
invalidate completes, that is after its last packet (X) passes the arbiter.
The path must hold with one replay. The arbiter admits a packet only while
the wire bytes between it and the pins, that packet included, stay within L
= TX_QUEUE_LIMIT_BYTES (345). The link sends cut-through and counts each
symbol of a TLP frame as sent when it enters the gearbox (section 10), so a
retire waits behind at most L - 20 bytes, 520 ns of link time.

The start threshold of five symbols follows from the clock ratio. PLL_CORE
and PLL_HTX take the same 25 MHz reference, so beats arrive at exactly 16
per 25 htx_sclk cycles (128 bytes in while 125 bytes leave). Once a packet
has started at the arbiter its beats follow back to back. The writer can
then fall behind its average by one beat for the phase of the 80 and 125 MHz
clocks and one beat for the pointer synchronization of the crossing, 16
bytes or 3.2 symbols, and the sender must stay one symbol behind the writer.
The candidate pipeline of the sender adds three cycles, so the lead when a
frame starts is about eight symbols. The link header is shorter than the two
header beats, so the writer gains on the sender during the header and the
threshold holds with the shorter headers. It holds only while the core
delivers a packet at least as fast as the link sends it (625 MB/s, 78 MHz at
64 bits). A source that pauses inside a packet for longer than the lead, or a
slower core that uses up the lead within one frame, causes an underrun and
one replay of the frame (section 10). The link loopback testbench with a
62.5 MHz core showed a replay on most long frames.

With one replay, the link sends every byte ahead of the retire once and the
corrupted frame twice, and it adds the NAK turnaround and the frame on the
wire when the NAK arrives, whichever frame ahead of the retire is
corrupted. The latest case has the NAK arrive just after the next longest
frame has started. A retire waits for room behind at most L - 20 bytes, and
each frame is at most W = 180 wire bytes (a 160-byte write), so the path is

  T = grant + room + crossing + (L - 20 + 2W) x 1.6 ns + NAK + STATE + retire.

The terms are listed below. The crossing and the device NAK path are assumed
figures of this budget, taken from the pipeline stages of the link, and the
host turnaround is the host bridge's assumed figure. That turnaround
includes the host's own frame on the wire when it finds the error, because
a NAK cannot break into a frame. The host's longest frame is a 128-byte
completion (145 bytes, 232 ns), which leaves 168 ns for its detection, twice
the device's own NAK path.

===================================  ===================================  ===========
Term                                 Arithmetic                           Time
===================================  ===================================  ===========
Fence engine and registered grant    (7 + 3) core cycles                  125 ns
Queue room for the retire            20 bytes                             32 ns
Crossing and sender start            8 htx_sclk cycles (assumed)          64 ns
Queue ahead of the retire            L - 20 = 325 bytes                   520 ns
Host NAK turnaround                  assumed, host frame included         400 ns
NAK frame and device NAK path        10 bytes and 80 ns (assumed)         96 ns
Frame on the wire at the NAK         180 bytes                            288 ns
Corrupted frame sent again           180 bytes                            288 ns
STATE frames in the path             3 x 15 bytes                         72 ns
Retire frame and output gearing      20 bytes and 18 ns                   50 ns
Total                                                                     1,935 ns
===================================  ===================================  ===========

The path is 1,935 ns, 65 ns within the bound. Without an error it is at most
125 + 32 + 64 + 520 + 50 = 791 ns, and 863 ns with three STATE frames. Each
byte of L costs 1.6 ns and each byte of W costs 3.2 ns, because the longest
frame is waited for once and sent twice.

The STATE frames that the device sends in the path are bounded by its
rules of section 10. The path after the grant is at most 1,810 ns. After the
first STATE frame in it, the next one needs 32 host TLPs or 1.024 us, and
32 host TLPs take at least 768 ns, because the shortest (REGRD) is 15
bytes. At most three STATE frames therefore fall in the path.

A retire credit is always open when the retire is offered, by the grant of
section 6.4, so the retire never waits for a credit. A retire that has not
been granted takes the newest R, so one waits at most.

Before this change the link sent writes of up to 256 bytes with L = 450.
The retire latencies of the link bench at that setting are listed below.

=========================================  ================  =========  ============
Case                                       F from 0 to 40    F = 7      Basis
=========================================  ================  =========  ============
No error                                   288 to 776 ns     744 ns     simulation
X corrupted, NAK turnaround 190 ns         1,304 to 1,720    1,720 ns   simulation
                                           ns
=========================================  ================  =========  ============

With a 190 ns turnaround the link bench met 2 us with 280 ns to spare. A
400 ns turnaround was to be made by delaying every signal from the far end
by a further 208 ns, but with that delay the link did not train, so that
bench has no figure for it.

The path was then measured at the pins of the whole device, with the
arbiter's registered grant and a host bridge model that sends its NAK 400
ns after the damaged frame (run record Retire and Abort Bounds at the Pins,
section 2). Maximum frames were sent on all four ports, and the invalidate
was placed at 100 positions 241 ns apart across their lookups. Each latency
runs from the later of the last older DMA passing the arbiter and the
invalidate's write slot, to the last symbol of the RETIRE at the bridge.
The runs were made on the shortened timers and again with the device's own
timers, whose start-up moves every clock phase. The results are listed
below.

=========================================  ================  ================  ============
Case                                       Shortened timers  Full timers       Basis
=========================================  ================  ================  ============
No error                                   364 to 816 ns     not run           simulation
                                           (30 positions)
Last older write damaged, NAK 400 ns       987 to 2,215 ns   968 to 2,290 ns   simulation
                                           (77 positions)    (74 positions)
RETIRE damaged, no older write left        1,088 to          1,098 to          simulation
                                           1,390 ns (23)     1,450 ns (26)
=========================================  ================  ================  ============

The retire path with one replay at the assumed 400 ns turnaround therefore
misses 2 us, by up to 290 ns, in 7 of 77 and 6 of 74 positions. The retire is offered
8 core cycles after the last older DMA, but can wait up to 450 ns more at
the arbiter behind a 256-byte write that has already started, and the link
with its replay takes about 1,690 ns. A replay starts only when the frame on
the wire has ended, so a later NAK that arrives after the sender has started
the next 285-byte frame waits up to 456 ns more, and ACK and credit frames
picked at a frame boundary during the replay add up to 48 ns. The host
bridge's credit return is assumed fast enough that a retire credit is
always open.

The queue limit sets the throughput of the longest writes. The next
180-byte write is admitted once the backlog has fallen to L - 180 bytes, and
the link stays busy only if that backlog lasts until the new write's first
symbols reach the gearbox. The simulation described below measured 95.0 %
of the link with a backlog of 165 bytes (264 ns), 97.6 % with 170 bytes and
98.6 % with 195 bytes or more, so L = 180 + 165 = 345 bytes. The bound then
ties the write length to the limit. The terms other than bytes sum to 839
ns, so L - 20 + 2W must stay within (2,000 - 839) / 1.6 = 725 bytes with L =
W + 165. W is therefore at most 193 wire bytes. The candidates are listed
below.

==============  ==========  =====  ========  ==============  ================
Write length    Wire bytes  L      Path      To host at      To host, worst
                                             1,518 B         size
==============  ==========  =====  ========  ==============  ================
128 bytes       150         315    1,791 ns  94.2 %          94.8 % (1,453 B)
160 bytes       180         345    1,935 ns  90.9 %          91.2 % (1,485 B)
176 bytes       195         360    2,007 ns  89.6 %          89.9 % (1,453 B)
256 bytes       275         440    2,391 ns  86.4 %          87.2 % (1,325 B)
1,476 bytes     1,495       1,660  8,247 ns  81.5 %          81.7 % (1,515 B)
==============  ==========  =====  ========  ==============  ================

The loads are for payload that starts on a page. 160 bytes (20 beats) is
chosen. It leaves 65 ns on the retire path and 3.8 % of the link under the
95.0 % limit at its worst size. A 176-byte write would exceed the bound by
7 ns, and a 128-byte write fails the limit with random starts (95.1 % at
1,453 bytes).

The throughput figures were measured in Verilator with host_arbiter and two
host_link instances of the link before this design joined pin to pin through
the models of the ECP5 primitives (SIM_SHORT). One source sent 256-byte read
completions without pause, which the arbiter and the link treat like writes
of the same length. The link rate of back-to-back 285-byte frames against
the limit is listed below. The bench is not kept in the project, and it has
not been run with the framing of this design.

=========  ===========  ===========
L (bytes)  Backlog      Link rate
=========  ===========  ===========
360        75           75.9 %
400        115          82.8 %
420        135          91.3 %
440        155          91.2 %
445        160          91.3 %
450        165          95.0 %
455        170          97.6 %
460        175          98.1 %
480 - 600  195 - 315    98.6 %
=========  ===========  ===========

In the same bench the retire was offered F core cycles after X passed the
arbiter, with F swept from 0 to 40, and timed to the last bit of the retire
frame at the pins. At L = 450 the path was 288 to 776 ns without an error
and 1,304 to 1,720 ns with X corrupted, against the device's own NAK
turnaround of about 190 ns. Those figures lie within the bound above for
that limit and frame length. A 400 ns turnaround was not simulated in that
bench, because with the return path delayed the link did not train within
the run.


12.3 Link or PHY Drop to Released Epochs
----------------------------------------

A dropped PHY or host link must abort its slices and release their epochs
within 100 us. The abort reaches the slices one cycle after its source
(section 9.10), the slices empty their stamp FIFOs in that cycle, their
low-water marks follow the bus from the next cycle, and the fence tree sees
them within F. The detection times are taken
from the RTL and listed below.

===============================================  ============================  ==========  =======
Cause                                            Detection                     Worst (us)  Margin
===============================================  ============================  ==========  =======
PHY interrupt                                    2-flop synchronizer           0.1         99.9
PHY in-band status                               next inter-frame status       12.4        87.6
PHY receive clock out of window                  up to two 8 us windows        17          83
Host RETRAIN or training marks                   receive path                  0.2         99.8
Host forwarded clock stopped                     2 ticks of 1 us, plus one     3           97
PLL_HTX loss of lock                             2-flop synchronizer           0.1         99.9
Host stops acknowledging                         replay watchdog, 32 us        33          67
Host stops returning credits                     credit watchdog, 32 us        33          67
Both watchdogs in turn                           32 + 32 us, plus two ticks    66          34
sram_clk stopped                                 31 core cycles                0.4         99.6
===============================================  ============================  ==========  =======

The last line is the bound that the link layer states for a host that first
withholds credits and then acknowledges. Add F and the abort cycle (under
0.3 us) to each line. In simulation the watchdogs are 8 us (SIM_SHORT).

The drops were applied at the pins of the whole device, with WRITEs older
than a pending invalidate held by the posted credits (run record Retire and
Abort Bounds at the Pins, section 3), on the shortened timers and with the
device's own timers. The times from the drop to the release of the epoch
inside the device, and to the RETIRE at the pins, are listed below in
microseconds.

===============================================  ================  ================  ==================
Cause                                            Release,          Release,          RETIRE at the
                                                 shortened timers  full timers       pins, full timers
===============================================  ================  ================  ==================
PHY interrupt                                    0.14              0.14              0.40
PHY in-band status                               1.82              1.81              2.07
PHY receive clock stopped                        4.11              3.26              3.52
Host RETRAIN                                     0.25              0.25              96.58
Host forwarded clock stopped                     1.65              1.80              105.86
PLL_HTX loss of lock                             0.14              0.14              97.69
===============================================  ================  ================  ==================

Every release follows the abort of the slices by 7 core cycles. After a
host link drop the RETIRE can reach the host only as the first packet of
the next session, so at the pins it follows the retrain, which took 96.6 to
105.9 us with full timers and 10.7 to 20.0 us on the shortened ones. The
host therefore sees the release after a forwarded-clock loss later than
100 us after the drop.

12.4 FIFO Depths
----------------

The MAC receive FIFO holds a whole frame, because the frame is checked
before any of it is forwarded. With all four ports at maximum frames, a
port's frame can wait while the other three ports' writes and read requests
go ahead: 3 x (1,650 + 150) bytes at 1.6 ns is 8.6 us, during which 1,080
more bytes arrive. The need is 1,518 + 1,080 = 2,598 bytes. When the link
runs near its limit, packets of all four ports interleave and a frame drains
over up to one frame time, so the FIFO can hold two frames, 3,036 bytes.
Each direction is therefore 1,024 x 32 bits (4,096 bytes). The receive
FIFO has a frame token FIFO of 64 entries (4,096 / 64-byte frames). The
transmit FIFO has only four tokens, and no beat is written while all four
are held, so at most four whole frames wait ahead of a new one. With 64
tokens the transmit FIFO held 64 minimum frames (43 us), and every ack in a
header or ACK frame waited behind them. With four the rate run at minimum
frames keeps the transmit wire at 99.99 % or more on every port (run record
Full-Length Rate Runs, section 7). The margin of the receive FIFO is 1,060
bytes in the worst case. The FIFO overflows only if the link cannot keep up on
average. The link needs at most 91.6 % to the host (section 12.1), within
the 95.0 % that the queue limit of 345 bytes is taken to carry (section
12.2).

The other FIFO depths are listed below.

====================================  ===================  ================================================
FIFO                                  Depth                Reason
====================================  ===================  ================================================
Link transmit crossing                64 x 67 bits         512 bytes, above the 345-byte queue limit
Link receive crossing                 32 x 67 bits         a full FIFO fails the frame, which is replayed
Replay buffer                         1,024 symbols        5,120 bytes, 8.2 us of link time, the replay
                                                           time-out
Mover payload buffer                  512 x 64 bits        4 KB, a maximum frame in either direction
SRAM request and response crossings   16 entries           reads start only with room for their response
Pending invalidate queue              512                  keeps every epoch distance below 2^15
Lookups outstanding per slice         4                    section 12.5
====================================  ===================  ================================================

12.5 Lookups per Slice and SRAM Rate
------------------------------------

At minimum frames a slice sees one lookup per 672 ns, 54 core cycles. A
lookup that misses takes the hub pipeline (4 cycles), the fill request, its
output register and the controller's crossing (about 5), the SRAM (two
sram_clk cycles per entry and four of pin pipeline, about 5 core cycles),
the response crossing and the decode (about 5). That is about 20 core
cycles unloaded. With all eight slices
missing at once the SRAM serves them one after another, 16 sram_clk cycles
(13 core cycles) more, and a registration write in progress adds up to
five sram_clk cycles (its second word and the idle cycles before a read). The worst lookup is therefore about 40
core cycles, and with four lookups outstanding a slice keeps up with a
latency of up to 4 x 54 = 216 cycles, or 108 cycles when every frame spans
two pages.

The all-miss rate run (run record Full-Length Rate Runs, section 7) served
every one of its lookups through the SRAM, 11.90 M per second at 23.8 M SRAM
accesses per second, with every slice at 1.488 M per second.

The SRAM gives 100 MHz / 2 = 50 M entries/s at most, and 35 M at the 70 %
efficiency of the requirements. All eight directions missing on every
minimum frame need 11.9 M lookups/s, 34 % of 35 M. Registration writes take
what is left, because fills have priority.

12.6 Logic Depth and Speed Grade
--------------------------------

A core unit is meant to drive its outputs from registers, so that the logic
behind a unit's ports stays inside the unit and its out-of-context run at
107 MHz times it. A ready may stay combinational where the receiving unit
takes it into a register slice or a skid entry. The outputs below are still
decoded after the unit's registers. The out-of-context runs do not time
them, and only the depth report of the full design counts them.

==========================================  ============================================================
Output                                      Logic after the registers
==========================================  ============================================================
Arbiter source readies (src_ready)          Two LUT levels from the grant and output slice flops. A
                                            source must see its take in the same cycle, because the
                                            take is the ordering point of section 5.
Transport engine host_valid, host_eop       Decoded from its beat registers. The arbiter ORs them under
                                            the registered grant before any of its own terms.
Transport engine payload and command        Up to two LUT levels from its registers and its flush
valids (recv_pay_valid, recv_cmd_valid)     (link_down or port_down), into the movers' stream slices.
Mover host_valid, host_poison               One LUT level from the output slice and withdrawal flops.
Mover xl_req_valid                          One LUT level from the lookup flops.
Translation slice xl_req_ready,             Decoded from the slot state registers.
hub_req_valid
Hub request readies (hub_req_ready)         One LUT level from the hub's input flops.
Register bridge cpl_data                    A select between two registers.
==========================================  ============================================================

The depth report counts LUT levels between core_clk registers on the
synthesized netlist, with a block RAM output as four levels, a multiplier
without registers as four and a carry step as a tenth. The limit is 8
levels (DEPTH_LIMIT), and the report fails above it. Run 5 routed about
1.1 ns per level, so 8 levels take about 8.8 ns of the 12.5 ns period and
leave 3.7 ns for clock-to-out, setup and the longer routes between units.

Grade 7 is about 15 % slower, so 8 levels take about 10.1 ns and leave
2.4 ns, close to the 2.6 ns that 9 levels leave on grade 8. The grade-7 core
therefore keeps 64 bits at 80 MHz and holds the same limit, and any path
that misses on grade 7 is restructured further. Widening and slowing the
core is not taken, for two reasons. A 64-bit path slowed by 15 % (68 MHz)
delivers 544 MB/s, below the 625 MB/s that the cut-through link needs from
the core (section 12.2), so a slower core must be wider. A 128-bit path
doubles the data registers and selects of the movers, the arbiter, the
transport engines and the link crossing FIFOs in a device whose logic is
already about 90 % used, and it changes every beat format.

12.7 Acknowledgements on the Ethernet Wire
------------------------------------------

A node's WRITE is acknowledged after the terms listed below, at minimum
frames with the device sending on the same connection. R is the retire
latency from the end of the frame at the pins to its retire, through the
receive FIFO, the mover, the arbiter, the host link and the host bridge's
ACK. It is not measured alone, and the figure is the worst measured wait
less the other terms.

=================================================  ==========================  ========
Term                                               Arithmetic                  64 B
=================================================  ==========================  ========
WRITE on the wire                                  84 byte times               0.67 us
Retire latency R                                   7.2 - 0.67 - 0.67 - 3.36    2.5 us
Wait for the next send on the connection           one frame time              0.67 us
Frames ahead in the transmit FIFO, and its own     5 x 0.672                   3.36 us
Total, worst measured                                                          7.2 us
=================================================  ==========================  ========

Without a send on the connection the ack waits ACK_DELAY_US instead of one
frame time, so the worst wait at minimum frames is 0.67 + 2.5 + 16 + 3.36 =
22.5 us, or 34 frames. At maximum frames the same terms are 12.3 us for
the WRITE, 16 us of ACK_DELAY_US, and 45.1 us for 4 KB in the transmit FIFO
and the frame on the wire, 73.4 us in all before R. R has not been measured
at that size, and it grows without bound while the host link cannot keep
up (section 12.1). The window and retransmission time that a node must
support are given in the interface specification, section 6.

In the other direction the device resends from the head of the port's
window when its retransmission timer reaches RETRY_TIMEOUT_US (200 us, 40
us with SIM_SHORT). The timer restarts when the head moves, at a rewind and
at the last beat of every data frame that the port hands to its MAC, which
excludes the probe frame of section 5. It
counts only while no frame waits in the frame queue or the emitter, and
only after MAC_DRAIN_US (35 us) from that last beat, the time in which the
MAC transmit FIFO empties: 4,096 bytes and the preamble, FCS and gap of
five frames (5 x 24 bytes) at 8 ns a byte take 33.7 us. The count therefore
starts after the head frame has left the pins, whatever was queued ahead of
it. A microsecond in which the receive path held back a frame from the node
is not counted, because the node's ack can be waiting in the receive FIFO
behind its own WRITEs. What remains of the ack's wait in the device is the
time in which the parser takes the frames ahead of it at one beat a cycle.
The node must therefore return its ack within the time-out less the terms
listed below, counted from the last bit of the device's frame at the node
to the last bit of the frame that carries the ack at the device's pins.

=================================================  ====================  ===========  ==========
Term                                               Arithmetic            Full timers  SIM_SHORT
=================================================  ====================  ===========  ==========
Retransmission time-out                            RETRY_TIMEOUT_US      200 us       40 us
Parser taking the receive FIFO ahead of the ack    4,096 / 8 x 12.5 ns   -6.4 us      -6.4 us
Ack frame stored whole in the receive FIFO         84 byte times         -0.7 us      -0.7 us
Microsecond tick at each end of the count          2 x 1 us              -2 us        -2 us
Ack time the device tolerates, rounded down                              190 us       30 us
=================================================  ====================  ===========  ==========

While the port keeps handing frames to its MAC, or the host link holds back
its receive path, the timer does not run, so a lost last frame of a
connection is then sent again on the node's NAK or once the port falls
idle, at the latest when every request of its window (32) has been sent.

A lost frame whose lkey is invalidated before its resend needs one more
round trip. The resend at the time-out fails, its probe draws the node's
reply, and the request ends in error as soon as the reply is judged. The
request therefore ends one time-out after its last data frame (MAC_DRAIN_US
and RETRY_TIMEOUT_US), plus the node's reply time and one failed lookup,
and one time-out more for each probe or reply lost on the wire. A frame
that the node took and whose ACK was lost completes in the same time.

The share of the transmit wire taken by standalone ACK frames at 64-byte
frames in both directions is listed below. An ACK frame takes 84 byte times
(672 ns). The ack slots share one age counter, and when it reaches
ACK_DELAY_US every slot in use sends its ACK.

==================================================  ============================  ==============
Traffic on the port                                 Standalone ACK frames         Transmit wire
==================================================  ============================  ==============
Sends on the acknowledged connection                one per flagged WRITE         at most 1 %
Sends on other connections, one acknowledged        one per 16 us                 4.2 %
Sends on other connections, four acknowledged       four per 16 us                16.8 %
==================================================  ============================  ==============

A send starts every 672 ns at line rate, far within ACK_DELAY_US, so in the
first case no ACK frame is due while the sends flow, and the rate runs at
64 bytes must show ACK and NAK frames at most 1 % of the transmit wire. With
more than four connections of one port retiring frames in turn, a retire
finds the slots full and sends every owed ack at once, so up to four ACK
frames follow every five WRITEs and the coalescing is lost.


13 Protocol Models
==================

The fence protocol, the hub, bus, slice and fence pipeline, the go-back-N
replay of the transport and the host link, and the send window with its
probe after a failed resend are model-checked with rumur (make model). Each
model names the rules of the design as switches, and a copy with one switch
off must stop on an error. The rules that the models carry are listed
below.

=================================  ===========================================  ========
Rule                               Section                                      Model
=================================  ===========================================  ========
Bus carries the slot's epoch       9.2                                          pipeline
Stamp pushed at the beat           9.5                                          pipeline
E sampled once for the tree        9.6                                          pipeline
Write slot grants no lookup        9.1, 9.3                                     pipeline
Clear only of its own epoch        9.3                                          pipeline, fence
Refusal against the retire         9.8                                          pipeline
Fill test sees every flush         9.4                                          pipeline
Abort generation not reused        9.10                                         pipeline
Host executes in link order        9.7                                          fence
Order kept across a retrain        9.7                                          fence
Retired-through sent first         9.7, 10                                      fence
Context written after all acks     9.8                                          fence
Result only after the drain        9.8                                          fence
Fill drained on abort              9.10                                         fence
Torn-down DMA waits for its fill   9.9                                          fence
Invalidate executed exactly once   10                                           fence
Driver keeps the newest R          9.7                                          fence
Release at the last packet         9.9                                          fence
Node ack after the link ack        5                                            replay
Duplicate frame acknowledged       5                                            replay
NAK acknowledges nothing new       5                                            replay
Host reports its last accepted     10                                           replay
Host accepts in sequence only      10                                           replay
Cumulative credits                 6.4                                          replay
Credit and replay watchdogs        10                                           replay
Reply has the last probe's tag     5, 6.1                                       window
Reply judged for the head frame    5                                            window
Reply gives the head psn           5                                            window
No copy left since the probe       5                                            window
Probe only for the head frame      5                                            window
Stale frames closed at give-back   5                                            window
=================================  ===========================================  ========

13.1 Pipeline Model
-------------------

The pipeline model advances the hub, the bus, two slices and the fence one
core cycle per step, with the latencies of section 9.1 (write slot t+4, next
read-modify-write from t+5, beat at t+4). It holds the contexts, pending
bits with their epochs, translation entries, each slice's cache line, flush
flags, stamp FIFO and abort generation, and the fence's sample, distance,
pending queue and retired-through epoch. A pending clear is written any
number of cycles after its retire, one cycle at the least, and only while
the bit holds its own epoch. It checks ownership (no DMA of a registration that an invalidate cut off is
live at its retire, and no index is registered again while a DMA of its last
registration is live), data (a fill or hit returns the entry of its own
registration, and no translation of an invalidated registration is cached at
its retire), order (each beat's epoch equals the last or is one higher),
deadlock (a quiet state with an invalidate pending), that every distance
stays below half the epoch range, that the newest queued invalidate of a key
holds that key's pending bit, and that no registration is refused for a bit
whose invalidate has retired. The last restates the rule of section 9.8 and
can fail only in the copy without that rule. What the default run shows for
the rule is that ownership still holds with it in place.

Three rules of sections 9.3, 9.4 and 9.10 were decided while writing this
model and are not in the architecture. The pending bit of an index must
stay with its newest invalidate, because otherwise the retire of the first
invalidate clears the bit while the second is pending and a registration is
accepted with a DMA of the cut-off registration still filling. The flush
record of an outstanding lookup cannot wrap. A slice does not reuse an abort
generation value while a request carrying it is outstanding.

Two rules of sections 9.3 and 9.8 came with the pending epochs. A
registration is refused only while the bit's invalidate has not retired,
because otherwise a key whose retire the driver has seen is refused until
its clear lands. A clear is written only while the bit holds its own epoch,
because otherwise the clear of an older invalidate lands after a newer one
has set the bit and clears it while the newer invalidate is queued. A clear
on its way for an older invalidate of the same key is replaced by the
newer one's, which has the same effect as the older clear finding the newer
epoch in the bit.

The runs recorded for the model are listed below. Budgets are the lookups of
slice 0 and slice 1, host operations and aborts. Each counterexample removes
one rule. Those of model_pipeline_1 to model_pipeline_8 are kept as
step-by-step traces among the test cases and were found before the pending
epochs were added, and they were not run again on the present model. The
last two rows are copies made by make -C model mutants, whose
counterexamples are not kept as traces. With two threads the state count of
a run that stops on an error varies from run to run.

====================  ===============================  ==========  =========  =====  ================================================
Run                   Rule removed                     Budgets     States     Time   Result
====================  ===============================  ==========  =========  =====  ================================================
default               none                             2, 1, 3, 1  7,649,779  295 s  no error
model_pipeline_1      invalidate waits while pending   2, 0, 5, 0  1,481,723  76 s   key registered again with a DMA of its last
                                                                                     registration live
model_pipeline_2      fill rule                        1, 0, 2, 0  2,977      0 s    invalidated translation cached after retire
model_pipeline_3      flush record cannot wrap         1, 0, 3, 0  16,934     1 s    invalidated translation cached after retire
model_pipeline_4      write slot exclusive             1, 0, 2, 0  3,071      0 s    retired with a DMA of the invalidated key live
model_pipeline_5      abort generation not reused      2, 0, 2, 2  5,457      0 s    bus beat matched no outstanding lookup
model_pipeline_6      slot epoch on every beat         1, 0, 2, 0  784        0 s    bus epoch went back or jumped
model_pipeline_7      stamp pushed at the beat         1, 0, 2, 0  2,947      0 s    retired with a DMA of the invalidated key live
model_pipeline_8      E sampled once                   1, 0, 3, 0  4,468      1 s    retired with a DMA of the invalidated key live
pipeline_clear_epoch  clear only of its own epoch      2, 1, 3, 1  495,129    11 s   bit cleared while its newest invalidate is
                                                                                     queued
pipeline_epoch_rule   refusal against the retire       2, 1, 3, 1  630,353    16 s   key refused after its invalidate retired
====================  ===============================  ==========  =========  =====  ================================================

The model runs at the smallest sizes at which requests collide: two slices,
two keys of one page sharing a one-line cache, a 3-bit epoch that wraps, two
lookups outstanding per slice and a pending queue of two. A first run with
three lookups per slice and six host operations passed 164 million states in
15 minutes without finishing, so the model was cut. Epochs are stored
relative to E, which is exact. The cuts leave out the following:

* sequences longer than the budgets, in particular more than three
  invalidates and registrations, and two aborts with the abort rule in
  place,
* uncorrectable errors on the invalidate read (quarantine), which did not
  finish within 300 s at the same budgets,
* scrub, the core-reset sweep, stamp parity, later lookups of a DMA, the
  retire packet and the link,
* the five register stages of the fence tree, which the model runs in two
  (an older result is only more conservative, but the longer delay is not
  checked),
* table regions reused before their retire, because the model writes the
  translation entries in the slot of the context write, whereas the
  registration engine writes them before its hub request.

The project's model keeps a bus latency of four, while the slice registers
the bus once more. A copy of the model with a latency of five found no error
in 8,771,844 states (335 s), before the pending epochs were added, and was
not run again. The model judges a registration's refusal at the write slot,
against the pending bit and the retired-through epoch of that cycle, while
the RTL reads the bit in the read slot and compares it in slot t+2. During a
sequence the bit can only be cleared and the retired-through epoch can only
advance, so the RTL refuses in every case that the model refuses, and in
more. With three host operations the retired-through epoch never runs four
epochs (half the range) past a bit that is still set, so the wrap of the
compare is not reached in the model and rests on the unit testbench of the
key table.

13.2 Fence Protocol Model
-------------------------

The fence protocol model covers the messages of registration, invalidation
and fencing between the driver, the host bridge with its class queues in
arrival order, the host link and the device, with a link drop and retrain
possible in every state. A message that arrives in a state that does not
expect it is an error. Ownership and data are judged where a write executes
at host memory and where a fill returns. The model also checks that every
distance stays below half the epoch range, that E counts accepted
invalidates, that the retired-through epoch is the one before the oldest
pending, that the newest queued invalidate of a key holds the key's pending
bit with its own epoch, and, as
liveness, that every fence retires, its retire reaches the driver and every
registration ends. A pending clear trails its retire, keeps its place in the
pending queue until it is written, and is written only while the bit holds
its epoch.

Four rules of sections 9 and 10 were decided while writing this model and
are not in the architecture: REG_RESULT of an aborted registration reads
busy until its open SRAM writes are acknowledged, a DMA torn down with a
fill open keeps its stamp until the fill returns, every invalidate is
executed exactly once across a retrain (so the device also reports the last
host packet it accepted), and the driver keeps the newest retired-through
epoch. The model also found, as the pipeline model did, that a 1-bit abort
generation brought back by two link drops within one fill latency lets an
old fill reach an idle slice, and that the pending bit of a key must stay
with its newest invalidate.

The default run (make model) reached 8,171,712 states in 254 s and found no
error, and every cover property was reached,
among them an epoch wrap with a fence open, a retrain with fences open, a
refused and an aborted registration, a key registered again after its retire
and a batch retire. make -C model mutants turns each rule off in a copy, and
each copy must stop on its named error. The counterexample scenarios are
kept among the test cases as model_fence_protocol_n.

The sizes are two keys, two table regions and two host pages, a 3-bit epoch,
a pending queue of two, two invalidates open at the driver, a 1-bit
generation, a link of one packet, and one credit each for the posted,
completion and retire classes. A first version with more passed 60 million
states in 300 s without finishing and was cut. The cuts leave out the
following:

* host reads and the non-posted class (slice 1 only holds a stamp), whose
  ordering rule is the same as for writes,
* RETIRED reads, which are checked for safety only in a copy (9,609,664
  states in 136 s, no error),
* a second invalidate of a pending key, which only the copies
  fence_clear_epoch and fence_duplicate_clear of make -C model mutants
  reach (the first stops at 3,240 states on its named error, and the second
  was not run with the epoch-matched clear),
* the translation cache, the hub pipeline and the bus, which the pipeline
  model covers,
* a PHY drop apart from a link drop, the page-list fetch, and registrations
  of more than one page,
* progress cycles that never make progress, which the liveness check does
  not catch.

13.3 Replay Model
-----------------

The replay model follows one connection end to end: a node sending WRITE
frames under go-back-N with a window of two, the transport engine, the host
link with its replay buffer and posted credits, and a host bridge that takes
packets only in sequence. Frames, acks, NAKs, link packets and link replies
can all be lost, and one fault per run is allowed: a lost forwarded clock or
a training request, a host that stops returning credits, or a lane that
corrupts every packet until it is trained again. It checks that host memory
receives every psn once and in order, that the node is never acknowledged
for a frame whose write the host has not taken, that no packet is sent
without a credit, that host memory stays within the node window, that every
frame the node sent can still be written and acknowledged, and that no state
is stuck.

The rule that a NAK acknowledges nothing new was decided while writing this
model. A NAK carried the expected psn and the node took it as a cumulative
ack, so a frame whose write was still in the replay buffer was acknowledged
and would have been lost in a drop. Using the host's report after a drop
needs the device to keep, per connection, the psn of each frame whose write
is in the replay buffer, so that the report can be turned into a psn. After
a retrain the host's credits restart at the number of free entries in its
buffer, because writes taken before the drop may still wait there. The
counterexample scenarios are kept among the test cases as model_replay_n.
The default run reached 7,601,280 states with 53,080,000 rules fired in 130
s and found no error. With the acknowledge and the cumulative credit count
in one STATE message, and the count taken by its difference from the last
one (section 6.4), it reached 3,575,328 states with 23,671,032 rules fired
in 61 s and found no error. With one posted credit the host bridge never
sees a gap in those runs, so the host's sequence check and its link NAK are
exercised only in a copy with two credits, which stops on its error at once. A passing
run with two credits did not finish within 300 s. The model has one
connection with one host write per frame and one fault per run, does not
model time (so the 100 us bound is not checked by it), and leaves out the
other credit classes, register traffic and the receive direction of the
device.


13.4 Send Window Model
----------------------

The send window model follows one connection of a port toward its node, as
section 5 sets it out, and checks how a request is ended when the resend of
its frame fails on a dead lkey after the frame has left. Two send requests
wait in the window in order, one of one frame and one of two, and either
can be the longer (one start state each). Their frames take psns from the
connection's next psn. The device keeps the acked psn, which node
acknowledgements move on and never back, and the sent psn, which a frame
moves on only when it leaves at exactly that psn. It resends from the head
of the window on a NAK and on a retransmission time-out, which can fire in
any state with a frame unacknowledged. The lkey of either request can be
invalidated in any state. Every later DMA of that request then fails, and
its frame never reaches the wire. The transmit mover reads a frame and
passes it to the MAC in one step.

A failed frame at or after the sent psn is recorded, the earliest one of
the window. When the head reaches it the request ends in error, and the
psns from that frame on go to the next request. A failed resend of the head
frame below the sent psn is not recorded and asks for a probe, which starts
ahead of data frames with the frame's psn and a tag. The device acts on a
reply only if its tag is that of the last probe, the probe's frame is still
the head, the reply gives the head psn and no copy of the frame has left
since the probe. It then lowers the sent psn to the head psn and records the
failure. The reply's ack field is then taken as that of any ACK.

The node takes frames in order and records, for each psn it takes, the
request and frame whose data the frame carried. It owes an ACK for every
frame that it takes and every duplicate, and an ACK can wait and then
carries the psn expected when it leaves. A gap is NAKed once until the
expected frame arrives, and every probe is answered with one reply that
gives the expected psn and the probe's tag. Each direction is a FIFO of two
messages that can lose any message, and a NAK or reply that finds its wire
full is lost. The checks are listed below.

====================  ==============================================================
Kind                  Check
====================  ==============================================================
invariant             a psn that the node took stays bound, in the device's
                      numbering, to the request and frame whose data it took
invariant             the node expects no psn beyond the sent psn
invariant             the sent psn lies between the acked psn and the end of the
                      window
error at the head     a request ends normally only if the node took each of its
                      frames
error at the head     a request ends in error only if the node never took its
                      failed frame, and only with the sent psn at that frame
liveness              from every state, every request can still end
deadlock (stuck)      no state without an enabled rule, the idle port after the
                      last request excepted
====================  ==============================================================

The sizes are a 3-bit psn that starts at 6, so the numbering wraps in every
run, two requests of three frames in all, two messages on each wire, and a
tag counted modulo 3. The model has no time, so the bound of section 6.1 on
the age of a reply (256 probes, 51 ms) is replaced by a bound in probes. A
probe or reply that is still on a wire when the probe count modulo 3 comes
back to its own value is taken as lost, so no message is more than two
probes old. The runs in which such a message arrived earlier are explored as
well. A first version with three requests, a mover that held a frame between
its DMA and the MAC, and a node that retired frames some time after taking
them passed 8.4 million states in 300 s without finishing. The mover stage
alone, with two requests, passed 5.2 million states in 250 s, so the model
was cut to the sizes above.

The default run (make model) reached 1,264,359 states with 8,112,328 rules
fired in 60 s and found no error, and every cover property was reached: a
reply that the device acts on, a reply that shows the head frame taken, a
reply of an older probe on the wire, a given-back psn taken with the next
request's data, and the second frame of the two-frame request failing after
the node took the first. Within these sizes the rule of section 5 therefore
ends every request, ends it in error only when the node never took its
failed frame, and never binds a psn that the node took to other data. No
counterexample to the rule as specified was found.

The copies made by make -C model mutants are listed below, each with the
rule that it removes and the error that it must stop on. The last three pass
with the rule removed. With two threads the state count of a run that stops
on an error varies from run to run.

=====================  =====================================  =========  =====  ==========================================
Copy                   Rule removed                           States     Time   Result
=====================  =====================================  =========  =====  ==========================================
probe_reply_tag        reply has the last probe's tag         95,938     2 s    node expects a psn beyond the sent psn
probe_reply_head       reply judged for the head frame        19,900     1 s    node expects a psn beyond the sent psn
probe_reply_psn        reply gives the head psn               1,942      1 s    sent psn outside the window
probe_tag_space        tag counted modulo 2                   210,226    7 s    node expects a psn beyond the sent psn
probe_nak_only         reply, with the probe drawing the      1,376,223  113 s  liveness, every request ends
                       node's gap NAK and the clean-span
                       NAK judge
probe_nak_lost         as probe_nak_only, with a judge that   1,434,556  85 s   liveness, every request ends
                       refuses no NAK it could safely take
probe_tag_at_end       tag check and both sent-psn            175,910    3 s    request ended in error after the node took
                       invariants                                               its failed frame
probe_head_at_end      head check and both sent-psn           35,487     1 s    psns given back below the sent psn
                       invariants
probe_whole_give_back  psns given back from the failed        1,450      0 s    psn taken by the node bound to other data
                       frame (all of the request's instead)
probe_end_early        request ended at its last frame        83         0 s    request ended without the node taking all
                       (one frame early instead)                                its frames
probe_reply_clean      no copy left since the probe           1,264,359  57 s   no error
probe_head_only        probe only for the head frame          2,401,870  112 s  no error
probe_stale_closed     stale frames closed at a give-back     1,264,533  55 s   no error
=====================  =====================================  =========  =====  ==========================================

Each of the tag, head and psn checks is needed. In the first two traces the
first request's frame reaches the node just ahead of a probe, so the reply
gives the next psn, the psn of the second request's frame. Without the tag
check, that reply arrives after the first request has been acknowledged and
after a probe of the second request's frame, whose key has died and whose
copy is still on the wire ahead of that probe, and it is taken as the answer
to that probe. The device lowers the sent psn to a psn that the node then
takes, and probe_tag_at_end shows the request ending in error with its frame
taken. A tag counted modulo 2 lets through the reply to the probe two before
the last in the same way, so the tag must count more probes than a reply
can be old. Without the head check, the ACK of the first frame reaches the
device before the reply, and the reply is taken as a judgement of the second
request's frame, whose key is still valid and whose copy is on the wire.
Without the psn check, a reply that shows the head frame taken after its ACK
was lost lowers the sent psn below a frame that the node has.

The copies of the design before the reply are not live. In probe_nak_only,
the two-frame request's first frame is lost and its key is invalidated, and
the node NAKs it once when the second frame arrives. The one-frame request's
frame is then resent below the sent psn, which cuts the clean span to none,
so the judge refuses the NAK, and every later probe finds the node's NAK
already sent. probe_nak_lost gives the design a judge that accepts every NAK
whose psn the node has not taken and of which no copy is on the wire, and
its trace ends with the node's one NAK lost on a full wire, after which no
probe draws another. A frame that the node took, and whose ACK was lost
once its key had died, stops that design in the same way, which was found by
reasoning and not separately run.

Three rules are not needed in the model. A probe follows a failed DMA of its
frame, every later DMA of that request fails and frames reach the MAC in the
order of their DMAs, so no copy of the frame can leave after the probe and
the check that no copy has left since never refuses a reply. A probe for a
frame behind the head is refused by the head check until the frame is the
head, and it is then a valid probe of the head. A frame built before a
give-back and not closed leaves under the old numbering at a psn at or after
the failed frame, which the node has not reached, and it reaches the node
ahead of every frame of the new numbering, so the node takes none of them.
Closing such a frame still saves the node a gap and a NAK. The three copies
pass at the default sizes only, and the model's mover holds no frame between
its DMA and the MAC, so a deeper mover is not covered by the last one.

The cuts leave out the following:

* a second connection sharing the port's window, its one waiting probe and
  its tag, and more than two requests or two frames a request,
* a mover that holds frames between the DMA and the MAC, and the MAC
  transmit FIFO apart from the wire,
* aborts (done status 7), which go-back-N sends again,
* a node that retires frames some time after taking them, so a reply's ack
  field always equals its psn, and the device's own acknowledgements of the
  node's WRITEs,
* time, so the retransmission timer fires in any state and the age of a
  reply is bounded in probes, not by 200 us and 256 tags,
* CONN_CTRL writes, which reopen a connection.


14 Open Points
==============

The points below are known misses or gaps, each with its reason. They are
also rows of the design review table.

* The retire path of 1,935 ns rests on three assumed figures (the host's
  400 ns NAK turnaround, 64 ns of crossing and sender start, 80 ns of device
  NAK path) and on F = 7 cycles, measured only in the fence engine's own
  unit testbench. The retire_replay_path case, with the host NAKing the
  frame after the retire's offer exactly 400 ns after its end, measured at
  most 1,626 ns from the offer with F added, about 300 wire bytes being
  queued at the offer, so the worst placement of section 12.2 was not
  reached.
* The queue limit of 345 bytes is taken to carry 95.0 % of the link from
  the 165-byte backlog measured with 285-byte frames.
* Acks are coalesced in four slots per port. With more than four
  connections of a port retiring frames in turn, or with the sends on other
  connections, standalone ACK frames take up to 16.8 % of the transmit wire
  or more at minimum frames, and neither case has been run (section 12.7).
* A frame placed across a 4 KB page in every frame on all four ports is not
  carried within 95.0 % of the link below 539-byte frames to the host and
  196-byte frames from the host (section 12.1).
* The cut-through start threshold assumes that every source delivers the
  beats of a packet back to back and that the core delivers at least the link
  rate. Not every source has been checked for pauses inside a packet, and a
  pause longer than the lead costs one replay of the frame. A grade-7 core
  must therefore deliver at least the link rate, 64 bits at 78 MHz or a
  wider path (section 12.2).
* The link logic (hlink_link) closes out of context at 130.96 MHz on
  htx_sclk and 133.12 MHz on hrx_sclk at worst over two seeds, against the
  166.7 MHz of the out-of-context target.
* The crossing check bounds the sram_clk to sram_clk_shift transfers by the
  phase gap less an assumed skew of 0.5 ns and does not compute their hold
  relation (section 2.1). The run records hold no crossing table of the full
  design routed with this check.
* The interface budgets of sections 3.6 to 3.12 rest on assumed figures.
  The thinnest margins are the RGMII receive window (0.43 ns each side, set
  by an assumed clock insertion), the SRAM read setup (0.5 ns, which needs a
  part with tCO of 3.5 ns or less) and the host link eyes (0.26 ns). None has
  been measured on a board.
* The SRAM data inputs have no DELAYG, so their input delay is whatever the
  bitstream leaves in the I/O cell with no delay element, which has not been
  read back. The SRAM write acknowledge is counted when the second word's
  command is issued, about 35 ns before its data reaches the SRAM. Every
  later read of the word passes the same pins behind the write, so the
  device sees no difference, but the testbench must not read the model's
  contents sooner than that after an acknowledge.
* MDC is exactly 2.5 MHz at the nominal reference, so with the reference
  100 ppm fast its period is 0.04 ns below the clause 22 minimum
  (section 3.12).
* The transmit mover reports a host read completion in error with the same
  status as an abort (7), so a send whose payload the host never returns
  is sent again without limit. A work-request fetch completed in error is
  reported by no register or completion, and the driver finds it only as a
  send that does not complete until its next SQ_DOORBELL write.
* The second-drop rule of section 10 acts only within a few tens of cycles
  after link_up rises. The testbench reaches that window with a loss of
  lock of PLL_HTX timed from the edge, and finds the receive rewind still
  open in 4 of 12 passes, but no run has shown a write or completion
  misjudged without the rule. The aborted-send rule of section 5 has not
  been seen to act at the pins either, because no drop in the testbench
  has ended a send DMA with an error beat of status 7.
