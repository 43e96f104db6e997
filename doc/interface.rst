..
   ============================================================================
   interface.rst : ports, registers and ordering seen from outside
   ============================================================================

==========================================
Four-Port Gigabit RDMA Adapter
==========================================

-----------------------
Interface Specification
-----------------------

The adapter is seen through its pins, its registers and the host packets on
the LVDS link. This document gives each of them and the outcome wherever two
requests can meet on one address or resource. Formats, rules and derived
figures that are not repeated here are in the specification.


1 Top-Level Ports
=================

rnic_top has one parameter, SIM_SHORT (default 0), which shortens timers for
simulation only: link watchdogs from 32 us to 8 us, training time-out from 2
ms to 400 us, the DELAYF scan from 128 to 16 taps, PHY reset and settle from
10 ms and 5 ms to 10 us, port hold-off from 1 ms to 8 us, reset stretches
from 256 to 8 cycles, the transport ack delay from 16 us to 2 us, its
retransmit time-out from 200 us to 40 us, and the PHY poll from 1 ms to 20
us. Every released image has SIM_SHORT = 0. The line-rate figures of the
specification are given for the released timers. With SIM_SHORT the ack
delay of 2 us sends standalone ACK frames at minimum frames, and its rates
are not specified.

The ports are listed below by pin group. Sites are given per pin in the
constraint file, which is generated from the pin plan.

=================  ===  =====  ======  ========  =========================  ====================================
Port               Dir  Width  Bank    Standard  Attributes                 Function
=================  ===  =====  ======  ========  =========================  ====================================
ref_clk            in   1      6       LVCMOS25  no pull                    25 MHz board oscillator, on
                                                                            LLC_GPLL0T_IN
board_reset_n      in   1      4       LVCMOS25  no pull                    board reset, active low
sram_clk_out       out  1      1       LVCMOS33  fast slew                  forwarded SRAM clock, inverted
sram_addr          out  20     1       LVCMOS33  fast slew                  SRAM word address
sram_dq            io   36     0       LVCMOS33  fast slew                  SRAM data
sram_bw_n          out  4      1       LVCMOS33  fast slew                  byte write enables, active low
sram_we_n          out  1      1       LVCMOS33  fast slew                  write enable, active low
sram_ce_n          out  1      1       LVCMOS33  fast slew                  chip enable, active low
sram_oe_n          out  1      1       LVCMOS33  fast slew                  output enable, active low
sram_adv_n         out  1      1       LVCMOS33  fast slew                  address advance, held low (load)
htx_data           out  10     2       LVDS      A/B pairs                  host link transmit lanes
htx_clk            out  1      2       LVDS      A/B pair                   forwarded transmit clock, 250 MHz
hrx_data           in   10     7       LVDS      100 ohm termination        host link receive lanes
hrx_clk            in   1      7       LVDS      100 ohm termination,       forwarded receive clock, 250 MHz
                                                 PCLKT7_1
rgmii_txd          out  16     6, 3    LVCMOS25  fast slew                  transmit data, 4 bits per port
rgmii_tx_ctl       out  4      6, 3    LVCMOS25  fast slew                  transmit control per port
rgmii_txc          out  4      6, 3    LVCMOS25  fast slew                  transmit clock per port, 125 MHz
rgmii_rxd          in   16     6, 3    LVCMOS25                             receive data, 4 bits per port
rgmii_rx_ctl       in   4      6, 3    LVCMOS25                             receive control per port
rgmii_rxc          in   4      6, 3    LVCMOS25  PCLKT pins                 receive clock per port, 125 MHz
mdc                out  1      4       LVCMOS25  fast slew                  MDIO clock, 2.5 MHz
mdio               io   1      4       LVCMOS25  fast slew, pull-up         MDIO data
phy_reset_n        out  4      4       LVCMOS25  fast slew                  PHY resets, active low
phy_int_n          in   4      4       LVCMOS25  pull-up                    PHY interrupts, active low
led                out  4      4       LVCMOS25  fast slew                  status lights
=================  ===  =====  ======  ========  =========================  ====================================

Port n of the RGMII vectors uses bits 4n+3 to 4n of rgmii_txd and rgmii_rxd
and bit n of the other vectors. Ports 0 and 1 are on bank 6 and ports 2 and
3 on bank 3. The status lights are, from bit 0: link up, any port up, key
sweep done, and a fault: the SRAM side not running (STATUS bit 7 low) or a
stamp parity error (STATUS bit 6).


2 Pin Interfaces
================

2.1 RGMII
---------

Each port is RGMII at 125 MHz, both edges. The device sends TXC in phase
with TXD and TX_CTL, so the PHY must add the transmit clock delay itself.
The PHY must send RXD and RX_CTL edge aligned with RXC, without its receive
delay, and the device delays each receive input by a fixed DEL_VALUE of 68
taps before its DDR register. A received frame needs at least one preamble
byte (0x55) before the SFD, and any number is taken. The PHY must send its in-band link status
(link up, 1000 Mb/s, full duplex) between frames, because the port goes down
when it does not read good. The PHY and board figures that enter the budget
of these pins are assumed figures of the interface budget.

2.2 SRAM
--------

The SRAM is a 1M x 36 pipelined ZBT part at 100 MHz with four byte write
enables, read latency 2 and late write (specification, section 3.4). The
device forwards sram_clk inverted, so address, chip enable, write enable and
byte writes change half a period before the SRAM samples them. Every access
is one word with sram_adv_n low. A translation entry is two accesses, word
2i then word 2i+1, on consecutive cycles. Read data is sampled on
sram_clk_shift 5 ns after the second sram_clk edge that follows the
address, and sram_oe_n is low for the two cycles after the address. Write
data is on the pins from the second to the third edge after its address,
and the device drives the data pins from one cycle before that to one cycle
after it. A write command follows the last read command by at least six
cycles and a read command follows the last write by at least four, so only
one side drives the bus at a time. CKE, CE2, CE3, ZZ and MODE are tied on
the board (CKE low, CE2 high, CE3 low, ZZ low, MODE low for linear bursts).
Before the first sram_clk edges load the pin registers the SRAM is
deselected.

2.3 Host Link
-------------

Each direction is ten LVDS lanes and a forwarded clock at 250 MHz, both
edges, 500 Mb/s per lane. The device sends its clock edge aligned with the
data from the same ODDRX2F cells. It aligns its receiver itself during
training (DELAYF scan, word boundary and lane deskew), so the host bridge
must send the training symbols of the specification, section 6.5, while the
link is down.

2.4 Management
--------------

MDC runs at 2.5 MHz. MDIO changes after the falling edge of MDC and is
sampled at the rising edge. The PHY of port n is at MDIO address n. The
device reads register 1 while it polls and register 19 once after each
interrupt, and writes no PHY register. A PHY interrupt takes its port down
at once, and the port stays down while the interrupt is asserted, so the
read of register 19 must release the PHY's interrupt. Each PHY is held in reset
for 10 ms after a core reset and allowed 5 ms to settle.


3 Registers
===========

Registers are 64 bits at byte addresses and are reached with REGWR and REGRD
packets of the register class. One read is open at a time: the register
class is not taken while a read response waits at the arbiter. Requests
execute in the order received, and a REGCPL carries the tag and address of
the read that it answers. EPOCH counts an invalidate from at most three
cycles after its write slot, and FENCE_STATUS follows RETIRED by one cycle.
A read of an address that is not in the table returns zero with status 0,
and a write to it or to a read-only register is ignored. Write-only
registers read as zero.

The adapter registers are listed below.

======  ============  ======  ===========  ===============================================================
Offset  Name          Access  Reset        Content
======  ============  ======  ===========  ===============================================================
0x0000  ID            RO      constant     0x524E_4943_0001_0000
0x0008  STATUS        RO      0            bit 0 link up, bits 4:1 port up (port 0 in bit 1), bit 5 key
                                           sweep done, bit 6 stamp parity error, bit 7 SRAM running, bit
                                           8 PLL_CORE locked, bit 9 PLL_IO locked, bit 10 PLL_HTX locked,
                                           bit 11 ref_clk lost, bit 12 host link receive overflow
0x0010  EPOCH         RO      0            current E extended to 32 bits, bits 63:32 zero
0x0018  RETIRED       RO      0xFFFF_FFFF  retired-through epoch, 32 bits, bits 63:32 zero
0x0020  FENCE_STATUS  RO      0            bits 9:0 pending invalidates, 0 to 512
0x0100  REG_VA        RW      0            bits 47:0 va_start of the next registration
0x0108  REG_LIST      RW      0            host address of the page list, 8-byte aligned, bits 63:48
                                           zero. Each list entry is 8 bytes, little endian, and holds the
                                           page frame number shifted left by 12
0x0110  REG_PARAM     RW      0            bits 10:0 key index, bit 11 right_read, bit 12 right_write,
                                           bit 13 page_size, bits 32:14 table_base, bits 51:33 page_count
0x0118  REG_GO        WO      -            any write starts a registration from REG_VA, REG_LIST and
                                           REG_PARAM, and is ignored while busy
0x0120  REG_RESULT    RO      0            bit 0 busy, bit 1 done, bit 2 ok, bits 10:3 generation, bits
                                           42:11 rkey
======  ============  ======  ===========  ===============================================================

STATUS bits 8 to 10 follow the lock outputs of the PLLs and bit 11 the
reference monitor. Bit 12 is set when a packet from the host finds its class
buffer full, and stays set until a core reset.

Each port n, 0 to 3, has the block below at 0x1000 + 0x100 x n.

======  ============  ======  =====  ======================================================================
Offset  Name          Access  Reset  Content
======  ============  ======  =====  ======================================================================
0x00    PORT_MAC      RW      0      bits 47:0 local MAC address
0x08    PORT_PEER     RW      0      bits 47:0 node MAC address
0x10    SQ_BASE       RW      0      bits 47:0 send ring base in host memory, bits 4:0 ignored, bits
                                     63:60 log2 of the number of 32-byte entries
0x18    SQ_DOORBELL   WO      -      bits 15:0 producer index, the newest value replaces the older
0x20    CQ_BASE       RW      0      bits 47:0 completion ring base, bits 3:0 ignored, bits 63:60 log2
                                     of the number of 16-byte entries
0x28    CQ_HEAD       RW      0      bits 15:0 host consumer index
0x30    CONN_CTRL     WO      -      bits 5:0 connection, bit 6 enable, bits 31:8 initial psn, which
                                     starts both directions of the connection. A frame of the
                                     connection that is not yet judged is judged against the written
                                     entry (section 5)
0x40    COUNTERS      RO      0      bits 31:0 frames received good, bits 63:32 FCS errors, as a snapshot
                                     refreshed every 16 us
======  ============  ======  =====  ======================================================================

The producer index of SQ_DOORBELL, the consumer index of CQ_HEAD and the
device's own ring indices are free-running 16-bit counts, taken modulo the
ring size for the slot. Frames received good counts every frame with a good
FCS and length, whatever its destination MAC, EtherType or opcode. Runts and
giants are counted in neither field of COUNTERS.

REG_RESULT reads busy from REG_GO until the result is known, then done with
ok set or clear. A registration that the engine refuses at once (zero page
count, table range past 512K entries, a region whose exclusive end, the
page of va_start plus page_count x 4,096, is not below 2^48, a misaligned
or too wide list address) reads done and not ok without becoming busy. The
rkey field is the key index with the new generation. A reset of the core
domain (board reset, loss of ref_clk, or loss of lock of PLL_IO or
PLL_CORE) clears every field of REG_RESULT. A host link drop or an SRAM
abort does not clear it.

A REGWR or REGRD of the old link session that the device did not accept
before a drop is resent by the host bridge after the retrain and executed
once. No response crosses into a new session. A response that has not
started at the arbiter when the link drops is discarded, and a read that the
device takes while the link is down is not answered. A read whose response
has not arrived by the drop must therefore be issued again by the driver,
and it is answered once.


4 Host Bridge
=============

The host bridge is outside the device. The adapter's fencing and its budgets
hold only if the host bridge meets the requirements below.

* It executes memory requests (MWR, MRD) in link order.
* It never accepts a packet out of sequence. A packet after a lost or
  corrupted one is discarded and NAKed, and accepted only when resent.
* It treats a frame whose CRC matches neither the good nor the poisoned
  residue as corrupted and NAKs it. The device ends a frame that way when
  its data did not arrive in time for cut-through sending.
* It delivers a RETIRE, or a REGCPL of RETIRED, to the driver only after
  every memory request ahead of it in link order has executed, including
  requests it accepted before a retrain.
* It discards a poisoned packet (a TLP with its CRC inverted once more) and
  executes none of it.
* During training it reports in its DONE symbols the sequence number of the
  last device packet it accepted, and after the retrain it resends every
  packet of its own that the device did not accept, exactly once.
* It accepts device writes of up to 160 bytes and reads of up to 4,096
  bytes, neither crossing a 4 KB host address boundary, with host addresses
  of 48 bits. A read may start at any byte.
* It answers each read with completions of 128 bytes counted from the first
  byte of the read, the last one shorter, in address order, with the tag of
  the request, the bytes of the read still to come (this completion
  included) and the low 12 address bits of the first byte. It answers every
  read that it accepted exactly once, across retrains too, and answers the
  reads of one requester id in request order, so that the reads of an
  earlier session come first. It never poisons a completion, because the
  device discards a poisoned completion after counting it as accepted,
  which leaves its read owed.
* It sends and receives TLPs with the link header of the specification,
  section 6.3, which carries only the header bits that the packet type
  uses, and it restores every other header bit as zero.
* It sends a NAK within 400 ns of the end of a corrupted frame at its pins,
  the frame of its own that is on the wire then included (assumed figure of
  the retire budget). Its longest frame, a 128-byte completion, takes 232
  ns, which leaves 168 ns to find the error.
* It frees the buffer entry of every device packet within 1.3 us of the
  packet's arrival at its pins, and counts a freed entry in its next STATE
  frame, which reaches the device within 1.6 us of the freeing (both
  assumed figures of the credit grants).
* After a reset of the host bridge it grants at least 24 posted, 24
  non-posted, 4 completion and 80 retire credits in its first STATE frame.
  After a retrain it grants the free entries of its buffers instead,
  because packets it took before the drop may still wait there. The first
  packet of a session is a retire and every other source waits behind it,
  so without a retire credit the link carries nothing and the credit
  watchdog takes it down.
* It sends acknowledge and credit state only in STATE frames, with
  cumulative 12-bit counts, under the spacing rules of the specification,
  section 10 (32 accepted TLPs, a change after 1.024 us, or 4.1 us), and
  stays within the device's credits (completion 15, register 16,
  invalidate 16).
* It takes the link down and starts training when the device's forwarded
  clock stops for 2 us, or when the device stops acknowledging or
  returning credits for 32 us (assumed figures). The device itself drops
  the link 1 to 2 us after the last edge of its forwarded receive clock,
  and after the same 32 us.
* It keeps every memory structure that the device reaches untranslated (send
  rings, completion rings, page lists) contiguous in host memory.

The driver must also meet the rules below.

* A table region is reused only after the retire of the key that held it.
* The driver keeps the newest retired-through epoch it has received,
  compared modulo 2^32, because a RETIRED read response and a RETIRE message
  can arrive in either order.
* Registration of an index is not started while an invalidate of it is
  outstanding, because the device refuses it until the retire.
* SQ_DOORBELL is written once per batch of work requests. One write per
  request at minimum frames exceeds the host link budget.
* A send ring read that the host completes in error is not read again until
  the next SQ_DOORBELL write, so a driver that sees a send wait past its
  time-out writes SQ_DOORBELL again with the same producer index.
* After a core reset, seen as a retrain with EPOCH lower than its last
  value, every key is registered and every connection enabled again.


5 Ordering and Collisions
=========================

The table below gives, for every place where two requests can meet on one
address or resource, the outcome, or states that the order is free. Slot t
is the hub slot in which the first request named is granted.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Meeting
     - Outcome
   * - Invalidate of a key and a lookup of the same key in adjacent hub
       slots
     - The invalidate reads in slot t and writes the cleared context in
       slot t+4, which grants no lookup. A lookup granted in slot t-1 or in
       t+1 to t+3 reads the valid context and carries the old epoch e, so
       its DMA is stamped e and the invalidate cannot retire before that
       DMA ends. A lookup granted in slot t+5 or later reads the cleared
       context and fails. No lookup can read the valid context and carry
       e + 1.
   * - Registration and a pending index
     - The registration is refused (done, not ok) when the pending bit is
       set at its read in slot t and its invalidate has not retired. The
       key table compares the bit's epoch with the retired-through epoch in
       slot t+2, and takes a new retired-through epoch before a RETIRE or
       RETIRED value that carries it can leave the device, so an index
       whose retire the driver has seen is never refused for its pending
       bit, even while its pending clear is still on its way.
   * - Registration and an invalidate of the same index
     - The hub serializes them. If the registration is granted first, its
       context is written in slot t+4 and the invalidate, granted from
       slot t+5, clears it again. If the invalidate is first, the
       registration reads a pending index and is refused. Both outcomes
       are legal, and the driver avoids the case.
   * - Two invalidates of the same index
     - The second is taken at once, whether the first has retired or not.
       It clears the index again, increments E once more and sets the
       pending bit with its own epoch. The pending clear of the first is
       written only while the bit still holds the first's epoch, so it
       leaves the second pending, and a registration of the index is
       refused until the second has retired.
   * - Two slices' lookups, of the same key or of different keys
     - One lookup per slot, round-robin among the eight slices and the
       invalidate and registration inputs. Each lookup carries the epoch
       of its own slot. The order among them is free.
   * - Scrub and a write of the same context
     - Only one read-modify-write sequence is open at a time, so no
       registration or invalidate write falls between a scrub's read and
       its write. The scrub writes back only a corrected single-bit error.
       The order of a scrub and other requests is free.
   * - Flush and a fill in one slice
     - A fill carries the slice's flush count from its lookup beat and is
       installed only if no flush has arrived since. A flush in the same
       cycle as the fill wins. The fill still answers its own lookup.
   * - Hit behind an older miss in one slice
     - The hit takes its entry in its probe cycle, so a fill of the older
       miss that lands on the same line later cannot change it. Answers
       leave in request order.
   * - Fill and a registration write at the SRAM controller
     - Fills go first. Registration writes take the cycles that fills
       leave, and a write follows the last read by at least five cycles.
   * - Retire and the writes it covers
     - A stamp is released only when the last packet of its DMA passes the
       arbiter, so the retire passes the arbiter after every packet it
       covers and stays behind them on the link. The host bridge executes
       them first and delivers the retire afterwards.
   * - Retire and a link drop
     - A retire lost with the replay buffer is not lost as state. R is
       sent again as the first packet after the retrain. A retire that the
       host received twice carries the same or a newer R.
   * - Abort and late returns
     - Hub results, SRAM fills and host completions that return after an
       abort carry an older abort generation and are dropped. The slice
       answers none of the discarded lookups and its stamp FIFO is empty. A
       packet already started at the arbiter ends with a poisoned end
       marker and the host discards it.
   * - Host link drop and a packet offered at the arbiter
     - A packet whose first beat the arbiter has taken is finished with a
       poisoned end marker, which the host discards. A packet whose first
       beat has not been taken when link_down pulses is withdrawn, both by
       the arbiter, which drops its grant, and by its source, which drops
       the packet, so it spends no credit of the next link session. This
       holds for the movers, the work-request reads and completion writes
       of the transport engines, the page-list reads and the register read
       responses. The movers and transport engines see link_down one cycle
       late, but the arbiter starts no packet while link_up is low, so the
       same packets are withdrawn. A completion entry withdrawn this way is
       written after the retrain, and the send ring is read again from the
       same index. A retire on offer is the one packet kept. It carries the
       newest retired-through epoch and is the first packet of the next
       session. After a PHY drop or an SRAM abort the link stays up and
       every packet already offered is finished and ends poisoned.
   * - Completion from the host after a retrain
     - A completion of an earlier link session is dropped, whatever the
       number of drops since its read, because its requester was aborted at
       the drop. The router counts per requester the reads that the host
       accepted before each drop and has not yet answered, and drops every
       completion of that requester until they have been answered
       (specification, section 10). A completion that carries a session
       bit other than the current one is dropped too, and so is every
       completion that arrives while the link is down.
   * - Send DMA and a host link drop, a PHY drop or an SRAM abort
     - The aborted DMA ends with done status 7. The request is not ended,
       go-back-N sends the frame again as a new DMA and the send completes
       without error. A send DMA that fails its lookup or translation
       (status 1 to 6) ends its request with an error completion.
   * - Work-request fetch and a completion in error
     - No request is taken and none is completed. The ring is read again
       from the same index after the next SQ_DOORBELL write.
   * - Second host link drop during the recovery from the first
     - Writes and completions still being judged by the first report keep
       that report. A write the host did not accept is rewound and a
       completion it did not accept is posted again, whatever the second
       report says.
   * - Work completion and the writes it reports
     - A completion is posted only after every write it reports has passed
       the arbiter. It therefore follows those writes on the link and the
       host executes them first.
   * - Send and receive completions of one port waiting together
     - They alternate. Each keeps its own order.
   * - Completion entry and the consumer index
     - A completion is written only while the completion ring has room
       against the last CQ_HEAD, and the ring may hold all N entries. An entry not acknowledged by the link
       before a drop is posted again to the same ring slot.
   * - Register write and a frame on the same connection
     - A CONN_CTRL write lands in the connection table two cycles after
       the transport engine takes it, and the parser takes no beat in
       those three cycles. A frame whose entry was read before the write
       and that is not yet judged is judged against the written entry, so
       its NAK decision and its table write use the new psn. A frame
       judged before the write is finished as judged, but a cut of it, or
       its rewind at a drop while it is still being received, no longer
       writes the table. A frame read after the write sees the new state.
       A frame on a connection whose enable bit is clear is dropped with
       no write, ACK or NAK.
   * - Two register requests
     - They execute in the order received. REG_GO while a registration
       runs is ignored. REG_VA, REG_LIST and REG_PARAM are latched at
       REG_GO and can be rewritten while the engine is busy.
   * - Doorbell writes
     - The newest producer index replaces the older. Work requests are
       fetched up to the newest index, at most eight per read, and a fetch
       stops at the ring end and at a 4 KB host address boundary.
   * - Counter snapshot and counting
     - The snapshot is taken by a handshake with the receive clock and is
       stable while it is read.
   * - Two packets of one class on the link
     - They stay in order. Packets of different classes may pass each
       other only in the class buffers, and no class waits behind another.
   * - Replay and packets already accepted by the host
     - A replayed packet that the host already accepted is a duplicate and
       is discarded by sequence number.


6 Acquisition Nodes
===================

A node is the far end of every connection of its port and runs the same
go-back-N transport as the device (specification, sections 5 and 6.1). The
device acknowledges a node's WRITEs cumulatively, in the headers of its own
sends on the connection or in a standalone ACK after ACK_DELAY_US (16 us),
and resends its own frames from the head of its window after 200 us without
an acknowledgement, counted from the time its frames have left the pins.
The node must meet the figures listed below.

======================================  ===================  ===========================================
Item                                    Value                Reason
======================================  ===================  ===========================================
Window per connection                   64 frames or more    the worst ack wait at minimum frames is
                                                             22.5 us, 34 frames (specification,
                                                             section 12.7)
Retransmission time-out                 200 us or more       above the 73.4 us of wire terms of the
                                                             worst ack wait at maximum frames, with
                                                             the retire latency on top
Ack request flag                        only on the last     every flagged WRITE costs one standalone
                                        WRITE queued and on  ACK frame on the device's transmit wire
                                        the one that fills
                                        the window
Acknowledgement of the device's sends   within 190 us        the device's retransmission time-out
                                                             less its own receive queue
                                                             (specification, section 12.7)
Connections with frames in flight       four per port at     the device has four ack slots per port
                                        most
======================================  ===================  ===========================================

A node may carry its acknowledgements of the device's sends in the ack
field of its own WRITEs, and must then send a standalone ACK when no WRITE
follows. A node that sets the ack request flag on every WRITE receives one
ACK frame per WRITE, which at minimum frames in both directions leaves the
device's sends 14.8 to 31.1 % of line rate. With more than four
connections of one port in flight at once the acks are no longer coalesced
(specification, section 12.7).

When a resend of the head frame of a port's window fails on its key after
the frame has left the device, the device sends a probe on the frame's
connection (specification, sections 5 and 6.1). The node must answer every
probe with one reply, which starts ahead of its data frames as an ACK does,
repeats the probe's rkey and gives in its psn field the next psn that the
node expects, counting every frame that reached it ahead of the probe. The
probe is not a WRITE to the node: nothing is written, the expected psn and
the gap NAK state are kept, and no ACK or NAK is owed for it. A reply that
gives the probe's own psn lets the device end the failed request in error,
and the ack field of one that gives a later psn acknowledges the frames
that the node has retired. A node
that does not answer probes leaves such a request, and its port's window,
waiting.

While the host link is full at large frames the ack wait grows with the
receive FIFOs. It was measured at up to 159 us at 1,323-byte frames, where
the receive FIFOs overflow and the node resends after a NAK. That case is
an open point of the host link budget (specification, section 12.1).
