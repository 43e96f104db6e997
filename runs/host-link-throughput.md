# Host Link Throughput: Cut-Through Transmit and Queue Limit

## 1 Cause

The core transmit arbiter admits a packet only while the wire bytes between it and the pins, that packet included, stay within TX_QUEUE_LIMIT_BYTES (360). The link counted a frame as sent only when its last symbol left, and it started a frame only once all of the frame was in the replay buffer. A 285-byte write therefore stayed in the queued measure for about 600 ns after it passed the arbiter, and the next write could not be admitted until the previous one had left completely. 256-byte writes reached about 43 % of the link rate at the specified limit, against the 94.1 % that maximum frames need (specification, section 12.1).

## 2 Change

The transmit link layer (hlink_tx_link) now sends a frame while it is still being written. The frame length and the FCS position are taken from the header when the first beat is written, and are published in the frame's slot together with its first symbol. The sender may pick the frame being written once START_SYMBOLS of it are in the buffer. The sent count (tx_bytes_sent) moves by 5 for each symbol of a new TLP frame as it enters the gearbox, so the arbiter's queued measure is the true backlog. Replays, ACK, NAK and credit frames are not counted, as before. The frame format, CRC, replay, credits and training are unchanged.

The start threshold is derived as follows. PLL_CORE and PLL_HTX both take the same 25 MHz reference, so beats arrive at exactly 16 per 25 htx_sclk cycles (128 bytes in while 125 bytes leave). Once a packet has started at the arbiter its beats follow back to back. Over any window the writer can then fall behind its average by at most one beat for the 80/125 MHz phase and one beat for the crossing's pointer synchronization, 16 bytes or 3.2 symbols. The reader must stay one symbol behind the writer, so a frame starts with 5 symbols written. The candidate pipeline adds three more cycles, so the lead at the start is 8 symbols in practice.

An underrun is still possible when a source pauses in the middle of a packet. The sender detects it when it reads the address that the writer has not yet filled. The rest of that frame goes out with its EOF and idle bytes made up and a bit of every FCS byte flipped, so the frame matches neither the good nor the poisoned residue. The host NAKs it and the frame is replayed from the buffer, which costs one replay and never delivers stale data.

The receiver and the arbiter both take a frame's length from its header, so the writer now frames every packet to its header length. A packet that ends early (a poisoned end after a slice abort) is padded with zero bytes, and a packet that runs past its length is cut. Both are sent poisoned. Before this change an early end also left the arbiter's queued measure too high by the missing bytes until the next link drop.

A loss of lock of PLL_HTX now takes the link down like a loss of the forwarded clock, both while the link is up and during training. No RETRAIN frame is sent for it, because the transmit clock is not trusted, and training restarts once the PLL locks again.

Three timing changes were made for the link clocks. The receive unpacker decides whether a beat is full by a lookup on its byte count instead of an add and compare, and the receive length check is registered with the length. On the transmit side the link mode is registered, the first symbol of a frame is counted one stage later, and the control frame buffer is loaded in every cycle between frames rather than on the pick.

## 3 Bench

The arbiter and two host_link instances were joined pin to pin through the ECP5 primitive models in Verilator (SIM_SHORT). One source sends 256-byte completions without pause, which the arbiter and the link treat like writes of the same length. A retire is offered F core cycles after a chosen packet X passes the arbiter. The far end is the device's own receive logic. Its NAK turnaround is about 190 ns. A turnaround of 400 ns was to be obtained by delaying every signal from the far end by a further 208 ns, but with that delay the link did not train within the 3 ms of the run, so no 400 ns figure was measured. The retire latency is measured from X passing the arbiter to the end of the last bit of the retire frame's last symbol at the pins, taken from the symbol register plus 18 ns of gearing from the ODDRX2F model. F was swept from 0 to 40 core cycles. The fence engine needs 7.

## 4 Results

The figures below compare the link before and after the change at the specified limit.

| Quantity | Before | After |
|---|---|---|
| 256-byte writes, link rate at 360 bytes | 42.3 % | 75.9 % |
| Retire latency, no error (F 0 to 40) | 698 to 770 ns (698 at F = 7) | 290 to 922 ns (362 at F = 7) |
| Retire latency, X corrupted, 190 ns turnaround (F 0 to 40) | 1,578 ns | 1,434 to 1,842 ns (1,434 at F = 7) |
| Retire latency, X corrupted, 400 ns turnaround | not run | not run |
| Underruns seen in the bench | none possible | 0 |

The limit of 360 bytes does not carry line rate. The throughput against the limit is listed below.

| Limit (bytes) | Link rate |
|---|---|
| 360 | 75.9 % |
| 400 | 82.8 % |
| 420 | 91.3 % |
| 440 | 91.2 % |
| 445 | 91.3 % |
| 450 | 95.0 % |
| 455 | 97.6 % |
| 460 | 98.1 % |
| 480, 500, 600 | 98.6 % |

The smallest limit that carries the 94.1 % needed at maximum frames is 450 bytes. At 450 bytes the retire latency is 288 to 776 ns without an error (744 at F = 7) and 1,304 to 1,720 ns with X corrupted and a 190 ns turnaround (1,720 at F = 7). The runs at 420 and 440 bytes were made on the netlist before the last timing change, which does not alter the sequence of symbols. rnic_pkg.sv was not changed.

## 5 Out-of-Context Timing

hlink_link was run through the flow of the out-of-context record for host_link (synth_ecp5, nextpnr-ecp5 with --85k --package CABGA756 --speed 8 --out-of-context, 166.7 MHz targets for the link clocks). The receive cdc_fifo with its registered Gray decode was in both netlists. The before figures are from one seed only.

| Netlist | Seed | clk (MHz) | htx_sclk (MHz) | hrx_sclk (MHz) |
|---|---|---|---|---|
| before | 1 | 127.65 | 141.12 | 128.88 |
| after | 1 | 131.25 | 137.29 | 131.29 |
| after | 2 | 121.39 | 132.01 | 130.94 |

Neither link clock meets 166.7 MHz. The cut-through logic first lowered htx_sclk to 125 MHz through the padding count, which was then registered. The remaining htx_sclk paths run from the acknowledge registers through the window compare into una, and from the sender's pick into the issue stage. The hrx_sclk paths run through the unpacker and the NAK decision. An intermediate netlist without the control buffer change gave 145.07 and 146.74 MHz on hrx_sclk, so the seed-to-seed spread is about 15 MHz.

```
ERROR: Max frequency for clock 'hrx_sclk': 131.29 MHz (FAIL at 166.72 MHz)
ERROR: Max frequency for clock 'htx_sclk': 137.29 MHz (FAIL at 166.72 MHz)
```

## 6 Testbenches

The loopback testbench of two hlink_link instances passes all of its 15 earlier cases with the change. Four cases were added: poisoned packets that end early or run long (with and without wire errors), and a PLL_HTX lock loss of 2 us in mid-traffic (with and without wire errors). All 19 pass. With the padding removed from a copy of the writer, the header-length assertion stopped the run on the first short packet.

The top-level CI test was run three times. On the tree without this change it failed with 9 posted sends that never completed, and with the first version of this change with 11. The final run, on the tree with later changes of other units, closed with `1140 passed, 0 failed` (396 us, one CRC error and one replay on the host link, no reference model error).

## 7 Not Checked

- The retire path with one replay and a 400 ns host turnaround was not measured, because the bench with the delayed return path did not train. Adding the 210 ns difference to the 190 ns figures gives about 1,640 ns at F = 7 and 2,050 ns at worst over F at 360 bytes, and about 1,930 ns at F = 7 at 450 bytes. This estimate is not a measurement.
- With a retire offered late enough for another 256-byte write to be admitted ahead of it (F above about 20), the path with one replay reaches 1,842 ns at a 190 ns turnaround.
- 360 bytes does not carry line rate. The limit in rnic_pkg.sv is not changed here.
- The start threshold assumes that a source delivers the beats of a packet back to back. Every source was not checked for pauses inside a packet. A pause longer than the lead costs one replay per frame, and the slow-core loopback case (62.5 MHz core) showed a replay on most long frames.
- The PLL_HTX lock case was not run against the old netlist to show that it fails there.
- The specification still describes store-and-forward sending (sections 10 and 12.2) and PLL_HTX lock loss as no drop cause (section 11.2).
- The benches were run from the build directory and are not committed.
