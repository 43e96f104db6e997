# Out-of-Context Timing: host_link

## 1 Setup

The fabric logic of the host link, hlink_link, was synthesized alone and placed and routed on the LFE5U-85F, CABGA756, speed grade 8. It holds the training control, framing, replay, credits, crossings and class buffers. The gearing primitives (ECLKSYNCB, CLKDIVF, ODDRX2F, IDDRX2F, DELAYF) are in hlink_tx_phy and hlink_rx_phy and need pins, so they were left out. Each clock has a target a third above its frequency, as listed below.

| Clock | Frequency (MHz) | Target (MHz) |
|---|---|---|
| clk (core) | 80 | 106.7 |
| htx_sclk | 125 | 166.7 |
| hrx_sclk | 125 | 166.7 |
| ref_clk | 25 | 33.3 |

The clocks were set by a pre-pack script of four lines, `ctx.addClock("clk", 106.7)`, `ctx.addClock("htx_sclk", 166.7)`, `ctx.addClock("hrx_sclk", 166.7)` and `ctx.addClock("ref_clk", 33.3)`, kept under build/hl and not committed. The flow is given below.

```
yosys -p "read_slang rtl/rnic_pkg.sv rtl/ecc_pkg.sv rtl/sync_bit.sv rtl/pulse_sync.sv \
          rtl/cdc_fifo.sv rtl/sync_fifo.sv rtl/ram_sdp.sv rtl/ram_sdp_2clk.sv \
          rtl/hlink_crc32.sv rtl/hlink_bus_sync.sv rtl/hlink_tx_link.sv rtl/hlink_rx_link.sv \
          rtl/hlink_rx_train.sv rtl/hlink_rx_class.sv rtl/hlink_link.sv --top hlink_link; \
          synth_ecp5 -nowidelut -noiopad -top hlink_link -json build/hl/hlink_link.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/hl/hlink_link.json --out-of-context \
             --freq 166.7 --placer static --seed <1..4> --threads 1 --pre-pack build/hl/ooc_clocks.py
```

The whole unit with its primitives also synthesizes. read_slang then needs the Yosys ECP5 black-box cell file ahead of the sources, because it does not know the primitives otherwise.

## 2 Results

The core clock meets its target on all four seeds. Neither link clock meets 166.7 MHz. htx_sclk meets the 125 MHz operating frequency on all four seeds, and hrx_sclk meets it on seed 1 only. The figures below are post-route maximum frequencies of the final netlist.

| Seed | clk (MHz) | htx_sclk (MHz) | hrx_sclk (MHz) | Result |
|---|---|---|---|---|
| 1 | 129.77 | 137.34 | 126.25 | link clocks fail |
| 2 | 132.50 | 139.92 | 111.99 | link clocks fail |
| 3 | 135.26 | 129.89 | 124.24 | link clocks fail |
| 4 | 136.18 | 133.85 | 121.17 | link clocks fail |

On every seed the hrx_sclk critical path lies inside the receive cdc_fifo, from the synchronized read pointer through the Gray decode and the fill count to wr_ready and the RAM write enable. Seed 2 reads as follows.

```
Info:   clk-to-q  0.40  0.40 Source rx_fifo.rd_gray_wsync_TRELLIS_FF_Q_4.Q
ERROR: Max frequency for clock 'hrx_sclk': 111.99 MHz (FAIL at 166.72 MHz)
```

This path cannot be changed from the link side, because the FIFO's write enable is formed from its own ready. The link already registers the fill level before it uses it. The htx_sclk paths that remain run from the acknowledge and sequence registers through the seven-bit window compares into the replay timer and the sender's pick.

## 3 Failing Runs and Fixes

The first netlist ran at 63.6 MHz on htx_sclk, 77.8 MHz on hrx_sclk and 70.1 MHz on the core clock (seed 1). Most long paths joined arithmetic on sequence numbers or byte counts to a decision in the same cycle, or started at an EBR output, whose clock-to-out is 4.26 ns. The table below gives the runs that changed the picture, with both seeds.

| Run | htx_sclk (MHz) | hrx_sclk (MHz) | clk (MHz) | Critical path before the fix | Fix |
|---|---|---|---|---|---|
| 1 | 63.6 | 77.8 | 70.1 | sequence window compare, descriptor read, issue | candidates registered, symbol CRC on the send path |
| 2 | 76.9, 81.0 | 107.2, 107.9 | 96.0, 95.5 | FCS residue compare into accept and NAK | verdict in two stages, wire bytes from a residue table |
| 3 | 73.6, 76.9 | 98.7, 95.9 | 110.4, 119.3 | replay RAM output into the CRC loop | RAM output registered, CRC over five zero-filled bytes |
| 6 | 97.9, 104.1 | 118.4, 116.8 | 122.3, 113.9 | packer count into the beat load | two-entry skid before the beat preparation |
| 9 | 112.3, 113.2 | 105.7, 121.5 | 124.1, 124.7 | start type decode into the unpacker | unpacker one stage later, frame ends by marks |
| 12 | 118.9, 110.9 | 124.3, 124.9 | 127.5, 127.2 | deskew maximum as a chain of ten compares | maximum from the set of offsets present |
| 15 | 128.7, 118.1 | 125.9, 122.4 | 132.9, 122.0 | packer count into pack_out and the tail push | pack_out and chunk_room registered |
| 18 | 137.3, 139.9 | 126.3, 112.0 | 129.8, 132.5 | receive FIFO write side, see section 2 | none on the link side |

Two of the fixes changed the design. The FCS is no longer stored in the replay buffer but computed as a frame leaves, which also serves control frames and poisoned frames. The CRC loop always takes five bytes, with bytes outside the frame set to zero. The receive side then compares against one of five residues, and the transmit side undoes the trailing zero bytes outside the loop. The second change is that the sender picks its next frame from candidates registered three cycles ahead, so a candidate can lag an acknowledge by three cycles. At worst this resends a frame that the host drops as a duplicate. Every fix was followed by the loopback testbench runs of section 6, and all of them passed.

## 4 Resources

The final netlist counts are given below. The requirements estimate the whole host link, register bridge included, at 4,500 LUTs and 12 EBRs.

| Block | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| hlink_tx_link | 2,666 | 268 | 48 | 1,779 | 3 |
| hlink_rx_link | 1,255 | 42 | 0 | 881 | 0 |
| hlink_rx_train | 1,204 | 288 | 0 | 1,587 | 0 |
| hlink_rx_class | 514 | 113 | 119 | 792 | 2 |
| hlink_link, whole | 5,946 | 804 | 201 | 6,117 | 7 |

After packing the block takes 9,505 COMB sites, about twice the estimate before the register bridge is added. The EBR count is within the estimate. The largest parts are the two CRC engines, the byte packer and unpacker, and the per-lane scan, alignment and deskew registers of the ten receive lanes.

## 5 Clock Crossings

flow/check_crossings.py bounds every routed crossing of the block by the period of the faster clock. Both seeds pass, and seed 1 gives the figures below.

| From | To | Delay (ns) | Limit (ns) |
|---|---|---|---|
| clk | hrx_sclk | 1.23 | 6.00 |
| clk | htx_sclk | 1.90 | 6.00 |
| hrx_sclk | clk | 1.37 | 6.00 |
| hrx_sclk | htx_sclk | 1.68 | 6.00 |
| htx_sclk | clk | 1.39 | 6.00 |
| htx_sclk | hrx_sclk | 0.78 | 6.00 |
| ref_clk | clk | 0.94 | 9.37 |

## 6 Simulation Behind the Runs

A loopback testbench of two hlink_link instances joined symbol to symbol, with random bit skew of up to 12 bits per lane, was run after every fix. Its 15 cases cover full-rate traffic of 8, 64 and 256-byte completions, random lengths with stalls, single-bit errors on the wire, a forced replay watchdog with retrain, poisoned packets and a slow core clock that fills the receive FIFO. Every case passes, and the link carries 586 MB/s of wire bytes against 625 MB/s raw with 256-byte packets. A second testbench joins two complete host_link instances pin to pin through the ECP5 primitive models, with up to 300 ps of jitter per edge, and passes error and retrain cases with the short scan. A planted wrong residue, a planted missing sequence check and a planted all-ones CRC mask were each caught. Both testbenches were run from the build directory and are not committed.

## 7 Not Checked

- The 166.7 MHz target is not met on either link clock, and hrx_sclk misses 125 MHz on three seeds because of the receive cdc_fifo write path.
- No grade-7 run was made, and the flow gives no separate hold report out of context.
- The gearing primitives and the pins were not placed with the block, so the I/O timing of the link is not covered here.
- The full 128-tap scan was only simulated with 12 ps taps. With the nominal 25 ps taps the DELAYF model drops pulses once its delay passes one bit under Verilator, and the link does not train in that run.
