# Block Timing: rgmii_mac

## 1 Setup

One port of the MAC was synthesized alone and placed and routed on the LFE5U-85F, CABGA756, speed grade 8. The core clock is timed at 107 MHz, a third above 80 MHz, and both 125 MHz domains at 166.25 MHz (1.33 x 125 MHz). The three clocks were declared by a pre-pack script with these lines.

```
ctx.addClock("clk", 107)
ctx.addClock("rx_clk", 166.25)
ctx.addClock("gtx_clk", 166.25)
```

The block cannot run out of context. nextpnr requires every DELAYG, IDDRX1F and ODDRX1F to sit on a pin-constrained PIO, so the run places the whole block with a block-level LPF that locates only the twelve RGMII pins of port 0 in bank 6. The receive clock is placed on R7 (PCLKT6_0), RXD and RX_CTL on R4, T5, T4, U5 and U4, and TXD, TX_CTL and TXC on V6, V7, P2, P3, R3 and T3. All core-side ports then become package pins that the tool places itself, which needs `--lpf-allow-unconstrained`. That option is used for this block run only, and the paths that start or end at those pins are I/O paths that are not part of the figures below.

```
yosys -p "read_slang <ECP5 I/O blackboxes> rtl/sync_bit.sv rtl/ram_sdp_2clk.sv rtl/mac_crc32.sv \
          rtl/mac_frame_fifo.sv rtl/mac_clock_monitor.sv rtl/rgmii_rx.sv rtl/rgmii_tx.sv \
          rtl/rgmii_mac.sv --top rgmii_mac; \
          synth_ecp5 -nowidelut -noiopad -top rgmii_mac -json build/eth/rgmii_mac.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/eth/rgmii_mac.json \
             --lpf <block LPF> --lpf-allow-unconstrained --freq 107 --placer static \
             --seed <1|2> --pre-pack <clock script>
```

read_slang cannot take the parameters of DELAYG, IDDRX1F and ODDRX1F from the Yosys cell library, so the run reads a file that declares the three cells as parameterized blackboxes ahead of the RTL.

## 2 Results

The final netlist meets all three clocks on both seeds. The figures below are post-route.

| Seed | gtx_clk (MHz) | rx_clk (MHz) | clk (MHz) | Result |
|---|---|---|---|---|
| 1 | 179.95 | 195.35 | 118.01 | pass |
| 2 | 179.02 | 192.86 | 125.74 | pass |

The crossings were read from the seed 1 report. Each worst path between two domains is far inside the 8 ns period of the faster clock.

| From | To | Worst routed path (ns) |
|---|---|---|
| clk | gtx_clk | 1.14 |
| clk | rx_clk | 1.11 |
| gtx_clk | clk | 1.18 |
| rx_clk | clk | 1.72 |

## 3 Failing Runs and Fixes

The first attempts did not place, and the first placed runs failed all three clocks.

| Run | Outcome | Cause | Fix |
|---|---|---|---|
| out of context | packing error | DELAYG must connect to a top-level port | pins of the block placed |
| no LPF | packing error | IOLOGIC needs a pin-constrained PIO | block-level LPF for the RGMII pins |
| first placed run | 124.21 / 94.73 / 95.44 MHz (gtx_clk / rx_clk / clk) | see below | see below |
| after first fixes | 141.06 / 121.20 / 115.66 MHz | long chains into the FIFO write port | see below |
| after second fixes | 163.91 / 169.15 / 108.67 MHz | byte select into the FCS, pop decision | see below |
| seed 1, one step short | 179.86 / 157.21 / 111.16 MHz | Gray-to-binary ripple chain, ten LUT levels | Gray decode as parallel parities |

The fixes were these, in order:

- The transmit pop, the last-byte test and the drop count use registered flags instead of adders and compares.
- The receive FIFO space flags are registers computed from pointers one cycle old, with one word held back so that a stale flag is never too generous.
- The receive frame result is registered one state before the token write, and the FIFO write passes one register stage.
- A second register stage follows the DDR capture cells, so the frame logic is placed away from the I/O edge.
- Both FIFOs read the EBR into two fabric registers, because the EBR data output takes 4.26 ns.
- The transmit FCS is folded in from the output register one cycle late, and the first FCS byte uses the result that is not yet registered.
- The write side converts the synchronized Gray pointer with one parity tree per bit.

The critical path of the failed seed 1 run ran as follows.

```
Info:   clk-to-q  0.40  0.40 Source rx_fifo.rd_gray_w_TRELLIS_FF_Q_10.Q
Info:      logic  0.18  6.24 Source rx_fifo.rd_bin_w_TRELLIS_FF_Q_DI_LUT4_Z.F
ERROR: Max frequency for clock  '$glbnet$rx_clk$TRELLIS_IO_IN': 157.21 MHz (FAIL at 166.25 MHz)
```

## 4 Resources

The counts below are those of the final netlist. The architecture estimate is 2,000 LUTs and 4 EBRs per MAC.

| LUT4 | CCU2C | DPR16X4 | FF | DP16KD | DELAYG | IDDRX1F | ODDRX1F |
|---|---|---|---|---|---|---|---|
| 981 | 240 | 24 | 1,467 | 4 | 5 | 5 | 6 |

## 5 I/O Budget

nextpnr does not time the I/O cells, so the RGMII interface is budgeted by calculation. Figures marked assumed were not taken from a data sheet and must be replaced by the PHY and device figures.

| Quantity | Value | Source |
|---|---|---|
| Half period at 125 MHz | 4.0 ns | |
| PHY receive data skew against RXC, edge aligned, internal delay off | within ±0.5 ns | assumed |
| RXC insertion delay, PCLKT pin to IDDRX1F | 3.5 ns | assumed |
| DELAYG step | 25 ps | assumed |
| DEL_VALUE on RXD and RX_CTL | 60 taps, 1.5 ns | chosen |
| Data valid at the pin after each RXC edge | 0.5 to 3.5 ns | from the skew |
| Data valid at the capture cell | 2.0 to 5.0 ns | from the delay |
| Capture edge at the cell | 3.5 ns | from the insertion delay |
| Setup and hold margin at the cell, before the cell's own requirement | 1.5 ns each | |
| TXC and TXD leave from identical ODDRX1F cells, TXC in phase | skew within 0.3 ns | assumed |
| PHY transmit clock delay (internal TXC delay on) | 2.0 ns | assumed |
| Setup and hold at the PHY | about 1.7 ns each | |

The receive window only holds if the insertion delay and the tap size are near the assumed values. A change of the insertion delay moves the capture edge one for one, and DEL_VALUE must then be set again.

## 6 Not Checked

Only seeds 1 and 2 were run, and no grade-7 run was made. No hold report was read. The pins of ports 1 to 3 and the bank 3 placement of ports 2 and 3 were not tried. The I/O budget rests on the assumed figures above, none of which has been checked against a data sheet.
