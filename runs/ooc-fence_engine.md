# Fence Engine Out of Context

## 1 Design

fence_engine samples the hub's E and the eight slice low-water marks at one clock edge, so that every distance in a decision is taken against the same E_s. The distances E_s - low_water mod 2^16 are registered and reduced to their maximum D in a tree of three register stages that carries E_s alongside. The epochs of the pending invalidates are consecutive, one per invalidate, so every epoch e with 0 < E_s - e < 2^15 and E_s - e > D retires at once: the retired-through epoch moves to E_s - D - 1 when that is ahead of it by less than 2^15 and D < 2^15 - 1. A stamp parity error from any slice stops every later retire until a core reset.

The retired-through epoch and E are kept as 32-bit counters. E counts inval_issued pulses, so its upper half counts the 16-bit wraps. After a reset E is 0 and the retired-through epoch is 0xFFFF_FFFF. The pending count reported for FENCE_STATUS is E - 1 - retired-through.

The pending queue holds 512 (epoch, index) entries in one EBR. Its head is prefetched into registers and leaves the queue once its epoch is retired, with a pending_clear of its index to the hub. Clears are at least three cycles apart, which the hub's single clear register needs. queue_full rises when 511 entries are stored, because the hub accepts its next invalidate in the cycle its previous one issues, before queue_full shows that issue. The queue therefore holds at most 512.

A RETIRE packet is sent whenever the retired-through epoch moves and once after every rising edge of link_up, and only while link_up is high. Beat 0 is the header (type PKT_RETIRE, length 0) and beat 1 carries the 32-bit retired-through epoch, latched when the packet starts. A change during a packet is sent in the next one.

## 2 Fence Latency

The latency from a change of a low-water mark at the fence input to the first beat of the RETIRE packet being offered is 6 core cycles. It is counted below.

| Cycle | Register loaded |
|---|---|
| r | low_water changes (slice register) |
| r+1 | sample of low_water and E |
| r+2 | distances |
| r+3 | maximum of pairs |
| r+4 | maximum of four |
| r+5 | D |
| r+6 | retired-through epoch and retire_valid with sop |

A slice loads its low-water register in the cycle after its stamp release, which gives 7 cycles (87.5 ns) from the release pulse to the offer. The unit testbench measured 6 cycles from the low_water change to retire_valid. The rest of the 2 us budget belongs to the arbiter, the link queue limit and one replay, which are not part of this unit.

## 3 Runs

The unit was synthesized with Yosys (read_slang, synth_ecp5 -nowidelut -noiopad) and placed and routed with nextpnr-ecp5 for the LFE5U-85F, CABGA756, speed grade 8, out of context at 107 MHz with the static placer. The resources are listed below.

| Resource | Count |
|---|---|
| LUT4 | 267 |
| CCU2C | 206 |
| TRELLIS_FF | 639 |
| DP16KD | 1 |
| TRELLIS_COMB after packing | 784 |

The timing is given below. The first pair of runs used a queue_full margin of two entries, and the margin was then cut to one after the unit testbench showed that the queue stopped at 511.

| Version | Seed | Fmax | Critical path |
|---|---|---|---|
| margin of two | 1 | 127.96 MHz | report not kept |
| margin of two | 2 | 130.51 MHz | report not kept |
| final | 1 | 116.37 MHz | max1_epoch through the candidate and advance compare to the packet request |
| final | 2 | 127.18 MHz | retired-through epoch through the pending count to queue_full |

## 4 Checks and Gaps

Lint is clean under `verilator --lint-only -Wall`. The queue RAM is declared with no_rw_check, because the head is read only after its entry was stored in an earlier cycle. The RTL holds assertions (ignored by synthesis) on queue overflow, on inval_epoch against the low half of E, on the spacing of pending clears and on consecutive epochs leaving the queue. The epoch assertion was seen to fire on a forced inval_issued with a wrong epoch. A unit testbench, kept outside the repository, filled the queue to 512 with every slice holding a stamp and drained it, ran 66,000 invalidates through the 16-bit wrap (E reached 66,516 with its low half equal to the hub's E of 980, and the retired-through epoch reached E - 1), checked that a rising link_up sent a RETIRE again and that a stamp parity error stopped the next retire. It passed with assertions on.
