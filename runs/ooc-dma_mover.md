# Out-of-Context Timing: dma_mover

## 1 Setup

The mover was synthesized once per direction and placed and routed alone on the LFE5U-85F, CABGA756, speed grade 8. The target is 107 MHz, a third above the 80 MHz core clock. Both directions were run on seeds 1 and 2 with the static placer. The flow is listed below.

```
yosys -p "read_slang rtl/rnic_pkg.sv rtl/ecc_pkg.sv rtl/ram_sdp.sv rtl/mover_queue.sv \
          rtl/mover_buffer.sv rtl/mover_lookup.sv rtl/mover_write.sv rtl/mover_read.sv \
          rtl/dma_mover.sv --top dma_mover -G DIR=<0|1> -G PORT=<0|1>; \
          synth_ecp5 -nowidelut -noiopad -top dma_mover -json build/eth/dma_mover_<rx|tx>.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/eth/dma_mover_<rx|tx>.json \
             --out-of-context --freq 107 --placer static --seed <1|2>
```

## 2 Results

The final netlists meet 107 MHz on both seeds in both directions. The figures below are the post-route maximum frequencies.

| Direction | Seed | Fmax (MHz) | Critical path (logic + routing, ns) | Result |
|---|---|---|---|---|
| receive (DIR 0) | 1 | 111.12 | 3.32 + 5.68 | pass |
| receive (DIR 0) | 2 | 121.73 | 4.32 + 3.90 | pass |
| transmit (DIR 1) | 1 | 114.19 | 4.29 + 4.46 | pass |
| transmit (DIR 1) | 2 | 116.92 | 4.28 + 4.27 | pass |

## 3 Failing Runs and Fixes

The first runs failed in both directions. Every failing path ran from a register through arithmetic on lengths or counts into a pop or issue decision.

| Run | Direction | Fmax (MHz) | Critical path | Fix |
|---|---|---|---|---|
| 1 | receive | 93.41 | page offset, 256-byte boundary subtract, chunk compare, buffer level compare, header load | chunk geometry registered |
| 1 | transmit | 73.31 | page offset, chunk length, read length, word count, reservation compare, read-queue write | chunk geometry registered |
| 2 | transmit | 92.39 | EBR data out (4.26 ns) into the word flags and pop decision | fabric output registers on the buffer |
| 3 | transmit | 98.20 | read-queue head, word count compare, pop | completion words counted down |
| 4 | transmit | 98.57 | shift, next-word compare on the byte count, pop, word count | next-word and last-beat flags registered |

The chunk geometry (length, word count and page end) is now held in registers one cycle behind the page position. A flag blocks the issue decision in the cycle after the position moves, so a stale geometry is never used. This costs one cycle per 256-byte chunk.

The payload and completion buffers read the EBR into two fabric registers. A word is fetched only when a register will be free when it arrives, so the buffer still delivers one word per cycle. The receive run line after this fix read as follows.

```
Info: Max frequency for clock 'clk': 118.19 MHz (PASS at 107.00 MHz)
```

## 4 Resources

The table below gives the counts of the final netlists. The architecture estimate is 1,200 LUTs and 2 EBRs per mover.

| Direction | LUT4 | CCU2C | DPR16X4 | FF | COMB sites after packing | DP16KD |
|---|---|---|---|---|---|---|
| receive | 962 | 139 | 26 | 764 | 1,486 | 2 |
| transmit | 1,199 | 162 | 32 | 867 | 1,813 | 2 |

The packed logic exceeds the estimate by about 24 % (receive) and 51 % (transmit). The EBR count matches.

## 5 Not Checked

Seeds 3 and 4 were not run, and no grade-7 run was made. The flow gives no separate hold report out of context. The I/O-free block says nothing about placement inside the full design, where the mover sits next to its translation slice and the arbiter.
