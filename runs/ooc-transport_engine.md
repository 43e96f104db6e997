# Out-of-Context Timing: transport_engine

## 1 Design

transport_engine is the reliable transport of one Ethernet port in core_clk. It is built from four files. transport_rx parses node frames, keeps the receive connection table, stores a frame's payload until its end is good, issues the write command to the receive mover, and retires frames in order once the host link has acknowledged their writes. transport_tx fetches from the work-request cache, builds frames behind a queue of transmit-mover commands, keeps the send window and runs go-back-N. transport_host fetches work requests by host read and writes completion entries to the CQ ring, keeping each entry until the host link has acknowledged it. transport_table is a small block-RAM table used for the per-connection psn state of the transmit side.

The memories of one engine are listed below.

| Memory | Geometry | Kind |
|---|---|---|
| Receive payload store | 512 x 68 bits (4 KB, a maximum frame twice) | 2 EBR |
| Work-request cache | 32 slots x 8 x 32 bits | 1 EBR |
| Receive connection table: enable, NAK sent, expected psn | 64 x 26 bits | 1 EBR |
| Next psn per connection | 64 x 24 bits | 1 EBR |
| Acknowledged psn per connection | 64 x 24 bits | 1 EBR |
| First psn per work-request slot (retransmit descriptor) | 32 x 24 bits | distributed RAM |
| Frame queue to the transmit mover | 8 x 113 bits | distributed RAM |
| Pending frames and mover dones | 16 x 97 and 16 x 19 bits | distributed RAM |
| Completion store | 8 x 144 bits and 8 x 16 bits | distributed RAM |

## 2 Setup

The engine was synthesized once for port 0 and placed and routed alone on the LFE5U-85F, CABGA756, speed grade 8. The target is 107 MHz, a third above the 80 MHz core clock. The final netlist was run on seeds 1 to 4 with the static placer, seeds 2 and 3 with one thread each and seeds 1 and 4 with two. No I/O wrapper was used, and the 1,052 port bits were left unconstrained by --out-of-context. The flow is listed below.

```
verilator --lint-only -Wall -Wno-UNUSEDPARAM rtl/rnic_pkg.sv rtl/ecc_pkg.sv rtl/ram_sdp.sv \
          rtl/sync_fifo.sv rtl/transport_table.sv rtl/transport_rx.sv rtl/transport_tx.sv \
          rtl/transport_host.sv rtl/transport_engine.sv --top-module transport_engine
yosys -p "read_slang <same files> --top transport_engine; \
          synth_ecp5 -nowidelut -noiopad -top transport_engine -json build/tr/transport_engine.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/tr/transport_engine.json \
             --out-of-context --freq 107 --placer static --seed <1..4> --threads <1|2>
```

## 3 Results

The final netlist meets 107 MHz on all four seeds. The figures below are the post-route maximum frequencies.

| Seed | Fmax (MHz) | Critical path (logic + routing, ns) | Path | Result |
|---|---|---|---|---|
| 1 | 123.69 | 2.58 + 5.53 | work-request length, last-frame compare, cursor slot | pass |
| 2 | 127.53 | 2.70 + 5.16 | head psn, acknowledged psn compare, head slot | pass |
| 3 | 115.22 | 1.84 + 6.85 | pending frame head, ack slot match, slot urgency | pass |
| 4 | 115.06 | 2.30 + 6.39 | head psn, acknowledged psn compare, head remaining bytes | pass |

Every worst path is a decision on the head of a queue that moves a pointer in the same cycle, and about three quarters of each is routing. The seed 4 line of the run is given below.

```
Info: Max frequency for clock 'clk': 115.06 MHz (PASS at 107.00 MHz)
```

## 4 Failing Runs and Fixes

The first netlists failed. Each failing path and its fix are listed below, in the order they were found, all on seed 1 unless stated.

| Run | Fmax (MHz) | Critical path | Fix |
|---|---|---|---|
| 1 | 79.99 | connection table EBR output (4.10 ns), psn subtract, NAK decision, table write data | entry registered at beat 3, compare made at beat 4 |
| 2 | 86.12 | pending frame head, ack slot match, retire, completion append, send window head | completion sources held in registers so that their ready is a flop, and the last-frame flag of the head registered |
| 3 | 91.48 | work-request fetch sizing: three subtracts, three clamps, batch minimum | sizing pipelined over two cycles, fetch held three cycles after the fill pointer moves |
| 4 | 84.35 | acknowledged psn table moved to EBR: its output (4.10 ns) into the head compare | table output registered, the head waits two cycles on entering a slot |
| 5 | 106.47 | receive table EBR output into the psn subtract | raw entry registered, subtract taken from the register |
| 6 (seed 4) | 104.64 | payload store pointers, room compare, rx_ready, commit, pending push | room registered one cycle behind with two spare words |
| 7 | 103.40 | head psn compare, rewind decision, builder state | rewind no longer waits for the head to be still, see below |
| 8 | 106.38 | pending head, rewound-connection lookup, retire, done queue pop | retire judged in one cycle and acted on in the next |

Run 7 removed a guard that kept a rewind from pointing the cursor at a slot the head was retiring in the same cycle. The cursor is then behind the head. A registered flag that compares the cursor with the head and fill pointers blocks every issue and asks for a new rewind, and a load takes nine cycles, so no frame of a freed slot is built. A freed slot is refilled only after a host read, hundreds of cycles later.

The retire of run 8 reads nothing that can turn false between the two cycles. The head entry and its done stay until this logic pops them, the host link counts only grow, and the completion ready and the acknowledge slot room only shrink through the retire itself. Retire throughput is one frame per two cycles, against one frame per 54 cycles at minimum frames.

## 5 Resources

The counts of the final netlist are given below, with each of the three parts also synthesized alone. The architecture estimate is 2,600 LUTs and 6 EBRs per engine.

| Part | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| transport_rx | 1,022 | 99 | 42 | 974 | 3 |
| transport_tx | 917 | 217 | 41 | 1,098 | 3 |
| transport_host | 543 | 149 | 40 | 382 | 0 |
| transport_engine | 2,424 | 465 | 113 | 2,344 | 6 |

nextpnr counts 4,032 LUT4 before packing (2,424 logic, 930 carry, 452 RAM and 226 RAM write) and 4,250 COMB sites after. The engine misses the estimate by about 55 %. The EBR count matches. About a fifth of the LUTs is distributed RAM, of which the completion store (144 bits wide) and the frame queue (113 bits) are the largest. The two psn tables of the transmit side were at first distributed RAM too (48 DPR16X4, 288 LUTs) and were moved to block RAM by attribute in transport_table.

## 6 Not Checked

- No grade-7 run was made.
- The out-of-context flow gives no hold report.
- The block was timed alone. In the full design it sits between its MAC, its two movers and the host arbiter, and its 1,052 port bits were not registered for this run.
