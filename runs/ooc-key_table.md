# Key Table Out of Context

## 1 Design

key_table holds 2,048 key contexts of 144 bits (two Hsiao 72,64 words) in 16 EBRs and the pending bits in one more. Every access passes one hub slot per core cycle. The eight slice ports and the registration and invalidate ports are captured in input registers and served round robin, and the scrub takes a slot only when no port requests one. Registration, invalidate and scrub run as one read-modify-write at a time, so no other context write can fall between the read and the write of a sequence. After a core reset the hub writes all 2,048 contexts invalid with generation 0 before it raises sweep_done and accepts a request.

The slot timing is given below. It keeps BUS_LATENCY at 4.

| Cycle | Step |
|---|---|
| t-1 | arbitration, winner registered |
| t | slot: context and pending-bit read, E of the slot taken |
| t+1 | EBR data, syndromes computed and registered |
| t+2 | correction, decode registered |
| t+3 | bus register loaded, read-modify-write decision |
| t+4 | beat at every slice input; write slot of a read-modify-write |

In the write slot of an invalidate the context is written with its valid bit clear, E is incremented, the beat of that slot carries the new E and bus_flush, inval_issued carries the old E and the pending bit of the index is set. The slot grants no lookup. An invalidate whose index is still pending waits in its input register until that index's pending_clear has been written, and then reads the context again. A registration is refused when the context it reads is valid or quarantined, has an uncorrectable error, or its pending bit is set. An uncorrectable error on an invalidate's read writes a zero context with the quarantine bit (word 0 bit 4) set. The scrub reads one index every 256 cycles and writes back a context that has a correctable error. The error counters count every read that finds an error and saturate at 65,535.

## 2 Runs

The unit was synthesized with Yosys (read_slang, synth_ecp5 -nowidelut -noiopad) and placed and routed with nextpnr-ecp5 for the LFE5U-85F, CABGA756, speed grade 8, out of context at 107 MHz with the static placer. The ports were left unplaced, and no wrapper was needed. The resources are listed below.

| Resource | Count |
|---|---|
| LUT4 | 1,304 |
| CCU2C | 59 |
| TRELLIS_FF | 1,117 |
| DP16KD | 17 |
| TRELLIS_COMB after packing | 1,464 |

The timing of the three versions is given below.

| Version | Seed | Fmax | Critical path |
|---|---|---|---|
| Decode in t+1, two bus stages | 1 | 77.21 MHz | EBR output (4.26 ns) through the full SECDED decode to dec_single |
| Syndrome in t+1, correction in t+2, one bus stage | 1 | 94.25 MHz | RMW age through the round robin and the index multiplexer to the slot register |
| Registered RMW busy flags, one-hot select | 1 | 115.73 MHz | rmw_busy through the grant to the scrub enable |
| Registered RMW busy flags, one-hot select | 2 | 118.92 MHz | slice_held through the grant to the scrub enable |

The first version used the original slot timing, with the decode registered at t+2 and two bus stages. The EBR clock-to-output time of 4.26 ns left about 5 ns for the two XOR trees, the 64 syndrome compares and the error flags, and the path took 12.95 ns. The syndrome is now registered with the raw words at t+1 and corrected at t+2, which leaves one bus register between decode and the slices. The correction takes its columns from ecc_pkg::ecc64_encode, so its result equals ecc64_decode. The second version then failed in the arbiter, where the read-modify-write age was decoded, ranked in the round robin and binary-encoded before it selected the index. The age is now shadowed by a shift register that gives the write-slot and start flags straight from flip-flops, and the index and tag are selected with the one-hot grant.

## 3 Checks

Lint is clean under `verilator --lint-only -Wall`. The context RAM is declared with no_rw_check, so Yosys adds no read-during-write bypass. This is correct only because a read and a write never fall in one cycle, and an assertion in the RTL (ignored by synthesis) checks it. A unit testbench, kept outside the repository, drove the hub together with the fence engine through the sweep, registration and refusal, a lookup, an invalidate with a stamp held, the retire, a second invalidate of a pending index, a corrected single-bit error, an invalidate with a double-bit error and its quarantine, a scrub write-back, a full pending queue and 66,000 invalidates through the 16-bit wrap of E, with a check on every beat that the bus epoch stays or steps by one. It passed with assertions on. With the wait on a pending index removed from a copy of the RTL it failed, and the assertion on pending clears fired when two clears were forced into a write slot.

## 4 Not Checked

The bus drives eight slices across the die from one register stage, and that fan-out is not seen out of context. The I/O paths of the unit are not timed. The pending-bit EBR makes 17 block RAMs against an estimate of 16. The unit testbench is not part of the repository and no top-level run has used this unit yet.
