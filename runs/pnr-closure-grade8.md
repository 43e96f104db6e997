# Place and Route Closure, Grade 8

## 1 Design

The whole design was placed and routed on the LFE5U-85F, CABGA756, speed grade 8, to find the paths that fail only in the full design. Every unit closes at 107 MHz out of context, but an out-of-context run never times a path that starts at a unit's input port. The worst paths of the full runs therefore cross unit boundaries, or leave a unit over a long route because the design fills about 85 % of the logic cells.

Each run synthesized a copy of rtl/ taken when the run started and placed it with the options of the pnr target. The steps are listed below.

| Step | Tool | Options |
|---|---|---|
| Synthesis | Yosys 0.69 with read_slang | `synth_ecp5 -nowidelut -top rnic_top`, the command of the synth target |
| Place and route | nextpnr-ecp5 0.11.1 | `--85k --package CABGA756 --speed 8 --placer static --router router2 --threads 1`, post-route script flow/clock_routes.py |
| Crossings | flow/check_crossings.py | on the report of each seed |

The runs of this record are listed below. The host link files were taken as they stood in the checkout, which differs from the commit, because they were being changed at the time. The transport_rx and transport_tx files and the rest of transport_host were those of commit df456bc.

| Run | Design | Seeds |
|---|---|---|
| Trial at 10:40 | the design as it stood at 10:40, before commit df456bc, run outside the Makefile | 1 |
| Grade 8 run 2 | commit df456bc, recorded in Full Place and Route, Grade 8, Run 2 | 2 |
| Closure run 1 | df456bc with fixes 1 to 5 of section 2, without keep on the copies of fixes 4 and 5 | 1, 2 |
| Closure run 2 | closure run 1 with keep on those copies, fix 6 and the two changes of section 3 | 1, 2 |

## 2 Causes and Fixes

**1. Address beats of transport_host.** The worst core_clk path of the trial (26.67 ns, 9.56 ns logic and 17.11 ns routing) ran from the ring base registers through the CQ slot arithmetic of transport_host, out as the address beat of a completion write, and through the arbiter's wire-byte sizing into head_bytes. The arbiter sizes every beat it is offered, so the 48-bit address adders of both ring writes sat in its grant path. Both address beats now come from registers. The write address follows store_send one cycle late, with a bypass for an entry written in the same cycle, and the slot numbers are kept in their own small store. Only the resume after a retrain can move store_send under a waiting packet, so the address beat waits one cycle after it. The fetch index is held for three cycles before any read, so the read address is never stale.

```
Info:   clk-to-q  0.40  0.40 Source core.bridge.cq_base_TRELLIS_FF_Q_190.Q
ERROR: Max frequency for clock '$glbnet$core_clk': 37.50 MHz (FAIL at 80.00 MHz)
```

**2. Wire-byte sizing in the arbiter.** The same path then crossed ten carry chains. Most of them came from the remainder by 5 of the digit sum, which Yosys builds as a chain of subtractors. The padding now comes from a 64-entry table indexed by the digit sum, and the 25 fixed bytes are added with the padding in one adder, because 25 is a multiple of 5. The arbiter alone went from 519 to 219 CCU2C. The new function was compared with the old one for every 13-bit length and agrees up to 8,166 bytes, above which the old one wrapped. The host packet length is at most 4,096 bytes.

**3. RGMII receive counters and reset.** rx_clk of ports 0 and 1 failed in the trial (117.84 and 111.52 MHz) on two long routes. The FCS error flag reached the enable of its counter over 7.18 ns, because the counters are placed near the snapshot and the core. The domain reset of port 0 came from a synchronizer placed at column 97, 93 columns from the port. Each counter increment is now registered, so it lands one cycle after the frame ends. Each MAC takes its own copy of rx_rst, asserted with it and released one rx_clk cycle later, and every rx_clk flop of the port uses the copy.

**4. Transmit reset shared by four ports.** gtx_rst reaches all four MACs from one synchronizer. In the trial it crossed 89 columns (4.12 ns) into the FIFO hold of port 3. Each MAC now takes its own copy of gtx_rst, like the receive copy. In closure run 1 synthesis merged the four equal copies into one flop, which made gtx_clk worse (90.47 and 101.53 MHz). The copies now carry keep. In closure run 2 synthesis still merged two of the four.

**5. SRAM side reset.** The sram_clk path of the trial (9.91 ns, 8.97 ns of it routing) ran from the side reset flop over 44 columns into the request FIFO read side and the command scheduler. The scheduler and the request FIFO read side now take their own copy, loaded from the same inputs in the same cycle, so the behaviour is unchanged. Synthesis merged the two in closure run 1. Both now carry keep, and they are separate flops in closure run 2.

**6. Stamp FIFO read address.** The worst core_clk path of closure run 1 seed 2 (21.96 ns) ran from the arbiter's grant through a mover's ready and its stamp_release, 5.41 ns across the die to the slice, and through two adders into the stamp RAM read address. The slice now keeps its read pointer plus one and plus two in registers, and the release only selects between them. The cycle in which a stamp is released is unchanged.

## 3 Withdrawn Changes

The worst core_clk path of closure run 1 seed 1 (21.37 ns) ran from link_down through the slice abort into a mover's completion ready, through the completion steering of host_rx_router and into the credit return counter of the link's completion buffer. A two-entry register slice was placed at the router's input, so that cpl_ready became a flop. It passed the router's unit testbench, and it is in closure run 2. The top-level CI scenario then changed its outcome. With the slice, the reference model reported two host writes of port 2 after their DMA had completed and one acknowledged WRITE whose host memory differed, where the design without it fails only on 20 sends that never complete. The same build without the slice gave exactly the output of the design before these fixes. The slice was removed from rtl/, and the path is open.

In closure run 1 the receive reset copy of port 1 was placed between the port and its counters, 63 columns from the port, and rx_clk of port 1 failed on seed 2 (122.47 MHz). Closure run 2 gave the counters a second reset copy of their own, with keep, but synthesis merged the two copies into one flop. That copy was removed again, so the final RTL synthesizes as closure run 2 did in this respect.

## 4 Results

The routed maximum frequencies are given below in MHz, for a target of 80 MHz on core_clk, 100 MHz on both SRAM clocks and 125 MHz on the others.

| Clock | Trial, seed 1 | Run 2, seed 2 | Closure 1, seed 1 | Closure 1, seed 2 | Closure 2, seed 1 | Closure 2, seed 2 |
|---|---|---|---|---|---|---|
| core_clk | 37.50 | 42.43 | 46.79 | 45.53 | 47.50 | 48.37 |
| gtx_clk | 129.23 | 113.69 | 90.47 | 101.53 | 134.64 | 155.59 |
| sram_clk | 100.93 | 112.54 | 144.49 | 141.66 | 143.76 | 131.67 |
| sram_clk_shift | 108.39 | 177.81 | 119.76 | 155.13 | 126.68 | 162.50 |
| rx_clk port 0 | 117.84 | 177.68 | 169.89 | 158.40 | 163.88 | 178.38 |
| rx_clk port 1 | 111.52 | 119.12 | 160.85 | 122.47 | 153.21 | 163.85 |
| rx_clk port 2 | 136.31 | 188.54 | 165.78 | 166.75 | 147.91 | 173.76 |
| rx_clk port 3 | 158.15 | 178.22 | 169.92 | 147.56 | 161.97 | 155.50 |
| htx_sclk | 101.60 | 103.07 | 105.24 | 96.35 | 101.75 | 110.56 |
| hrx_sclk | 79.62 | 101.16 | 117.38 | 111.96 | 105.80 | 107.03 |

The synthesized designs are compared below.

| Run | LUT4 | CCU2C | Flip-flops | Distributed RAM | DP16KD |
|---|---|---|---|---|---|
| Run 2 | 43,343 | 6,722 | 42,432 | 1,695 | 114 |
| Closure run 1 | 43,412 | 6,530 | 43,432 | 1,695 | 114 |
| Closure run 2 | 43,518 | 6,498 | 43,646 | 1,695 | 114 |

Closure run 2 meets gtx_clk, sram_clk and every rx_clk on both seeds. core_clk gains about 5 MHz over run 2 and still misses its target by a factor of 1.7. The worst core_clk paths of closure run 2 are given below.

```
seed 1: 21.05 ns = 3.61 logic + 17.45 routing, core.arbiter.grant to core.g_port[2].g_dir[0].slice.stamp_single
seed 2: 20.67 ns = 2.89 logic + 17.78 routing, clocks.core_reset.held to core.g_port[2].g_dir[1].mover.g_read.reader.reserved
```

On seed 1 the grant reaches a mover's ready after 8.6 ns, and its stamp_release then crosses 93 columns (4.89 ns) to the slice, which was placed at the other edge of the die. On seed 2 the core reset crosses 102 columns (7.73 ns) to the MAC of port 2, whose tx_ready is formed from it, and goes on through the transmit engine into the read mover.

## 5 Failures and Unchecked Items

- The clock routing check failed on every seed of both closure runs, as in grade 8 run 2. core_clk, gtx_clk and htx_sclk have no routed wire to any clock pin, so their figures are data path delays on an ideal clock and do not stand for sign-off. The trial at 10:40 kept no clock routing report. The pre-route script that puts every clock on a global network landed after these runs and was not used in them.
- core_clk fails on every run, on the cross-unit paths of section 4 and on the completion steering of section 3. Registering the stamp release would move the cycle in which a stamp is released, so it needs the fence budget and the pipeline model to be rerun and was not done. The core reset reaches ready signals that are formed from it in several units.
- htx_sclk and hrx_sclk fail inside the host link on every run (the receive CRC and unpacker, the transmit packer and FCS), which these fixes do not touch.
- The crossing check failed on closure run 1 seed 1 (core_clk to rx_clk of ports 2 and 3, 8.08 and 8.71 ns against 8.00 ns) and on closure run 2 seed 2 (core_clk to rx_clk of port 2, 8.64 ns). It passed on the other two seeds.
- Synthesis merged some of the reset copies that carry keep (two of the four gtx_clk copies, and the counter copy of section 3). Why keep holds for some flops and not for others was not found.
- The reset copies release the receive and transmit logic of each port one cycle after the domain reset, and each counter counts one cycle after its frame ends. The address beat of a completion write waits one cycle after a resume.
- After the last change the unit testbenches and the common-module tests passed, fence_engine with its two known failures, and the planted arbiter fault F01 still failed the arbiter testbench. The CI scenario gave the same output with fixes 1 to 6 as without them, and link_drop_replay the same with fixes 1 to 5. Both fail on sends that never complete, so they do not show that the resume path of fix 1 is right. With the transport engine fixes that were made at the same time, and without the router slice, the CI scenario passed (1147 checks, none failed). The other top-level tests, the planted-fault run, the gate-level and four-state runs and the bitstream were not run, and grade 7 was not attempted.
- The final rtl/ differs from closure run 2 by the two withdrawn changes and was synthesized but not placed and routed.
