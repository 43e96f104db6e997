# Entry Index and Pending Clear

## 1 Entry Read at Another Index

A translation entry carried the entry index only in its check byte: eight
Hsiao check bits over the 64 data bits and the 19 index bits, decoded to
correct one error. An entry read at the wrong address gives the syndrome of
the index difference. For a difference of one bit that is an index column,
which is never corrected, so the read failed. For three bits or more the
syndrome has odd weight and can equal the column of a data bit, which the
decoder then flipped, and for some even differences it is zero. With
entry b = 3245 placed at the address of entry a = 305052, the syndrome is
the column of data bit 15, so the page frame number of b was "corrected" in
bit 15 and the WRITE to key a was placed in a page that no registration
owns. Eight check bits cannot both correct every single data error and
detect every index mismatch.

The entry now holds a copy of its index in data bits that were reserved:
bits 11:2 hold index bits 9:0 and bits 56:48 hold index bits 18:10. The
check is unchanged. entry_decode reports a failure on a double error or
when the index in the corrected data differs from the index read, and the
registration engine places the index into the data before the SRAM
controller computes the check. The translation slice compares the raw
index bits with the lookup's entry index in the r1 stage, beside the
syndrome compare, and applies the correction vector to that difference in
r2, as it did to the reserved bits before. The compare adds no cycle, so
the pipeline model is unchanged. Hits go through the same r1 and r2 stages
with their cached check bits. The layout leaves bits 47:21 for a 2 MB page
frame number.

## 2 Invalidate Behind a Second Invalidate of a Retired Index

An invalidate of an index whose pending bit was set parked in the key
table, with the invalidate class held, until the pending clear of the first
invalidate was written. The fence sends the clears of a batch one per cycle
after its retire, so the second invalidate of the newest index of a batch
of 512 waited up to about 6.4 us, and every invalidate behind it waited as
well, however long ago its last older DMA had ended.

The pending clear now carries the epoch of its invalidate. The key table
reads the index's pending word on the second port of the pending memory,
compares it one cycle later and writes zero only when the bit is set with
that epoch. A set in the write slot goes first, and a set of the same index
between the read and the write cancels the clear. An invalidate of a
pending index is therefore taken at once and sets the bit with its own
epoch, and the late clear of the first leaves it set. A registration is
refused while the newest invalidate has not retired, as before. The read word
is registered once more before the compare, because the compare straight
from the EBR output limited the key table to 115.9 MHz out of context. A
clear now takes three or four cycles, so the fence holds its pops while
fewer than three places of the 16-entry clear queue are free, and the
clears of a batch of 512 are written within 2,560 cycles. The pending
memory keeps two EBRs: the hub read and the clear port are marked free of
collisions, and a hub read that meets a clear of its index is taken as a
clear bit, which decides a registration as the old word would. A first
version without that marking was mapped to four EBRs.

## 3 Runs

The reproductions are a Verilator testbench over ecc_pkg (20,000 random
index pairs per difference of 1 to 19 bits, every single-bit error of 2,000
entries, 2,000 double errors) and two top-level cases run with a bound
probe that copies SRAM words and times invalidates. They are kept outside
the repository. "Before" is commit 84d9884.

| Check | Before | After |
|---|---|---|
| Wrong-address reads taken, differences of 1, 2, 3, 4, 5 bits | 0, 0, 1,947, 420, 2,515 of 20,000 each | 0 for every difference from 1 to 19 bits |
| Wrong-address reads taken, 3 to 17 bits | 1,947 to 3,324 (odd), 316 to 488 (even) | 0 |
| Entry 3245 read at 305052 | taken, frame bit 15 flipped | fails |
| Single-bit errors corrected | 144,000 of 144,000 | 144,000 of 144,000 |
| Double errors failed | 2,000 of 2,000 | 2,000 of 2,000 |
| Entry copy case, WRITE to key a | translated to 0x8000_1000_a000 (b's frame with bit 15 set), written, 3 checks fail | lookup fails (entry error), DMA aborted, 0 checks fail |
| Second invalidate of 1511 after the batch retire | issued 5,612 ns after its arrival | issued 75 ns after its arrival, retired 225 ns after it |
| Invalidate of key 17 behind it, last DMA long ended | taken 5,588 ns and retired 5,812 ns after its arrival | taken 50 ns and retired 275 ns after its arrival |

The project checks on the final tree are listed below. Lines from the
reports follow the table.

| Run | Result |
|---|---|
| make lint | 0 modules failed |
| make unit | 5 passed, 0 failed |
| key_table unit with the clear's epoch compare removed (planted copy) | FAIL: late clear keeps the newer bit 0 passed 2 failed, registration refused 3 failed |
| make sim | 4,630 passed, 0 failed |
| make -C tb tests JOBS=2 | 76 passed, 1 failed (trace_fence_protocol_13), send_range_tail with listed failures only |
| make -C tb seeds FIRST=1 LAST=20 JITTER=1 JOBS=2 | 20 passed, 0 failed |
| make model | fence_protocol 8,171,712 states 254 s, pipeline 7,649,779 states 295 s, replay 3,575,328 states 50 s, no error |
| make -C model mutants, the two new lines only | fence_clear_epoch stops at 3,240 states, pipeline_clear_epoch at 495,129 states, each on its named invariant |
| make ooc UNIT=xlate_slice | 153.35 MHz, 10 DP16KD |
| make ooc UNIT=key_table | 125.33 MHz, 18 DP16KD (136.99 MHz, 18 DP16KD on 84d9884 in the same session) |

    unit/key_table:    second invalidate taken at once 2 passed, late clear keeps the newer bit 2 passed
    unit/fence_engine: retire latency at most 6 cycles, pending clear at most 1989 cycles after its retire
    ooc key_table:     Max frequency for clock 'clk': 125.33 MHz (PASS at 107.00 MHz)
    ooc xlate_slice:   Max frequency for clock 'clk': 153.35 MHz (PASS at 107.00 MHz)
    trace_fence_protocol_13: EPOCH 3 with the invalidate of epoch 0 pending, expected 1

The critical path of the key table after the change is the context RAM
output to the syndrome register (7.98 ns), which the change does not touch.

## 4 Not Run or Open

trace_fence_protocol_13 fails because its hold_check step expects EPOCH to
count the first of two invalidates of key 16 alone while it is pending, the
behaviour of the hold rule that this change removes. The case is not
changed and is not yet listed among the known failures.

The pipeline model took 295 s against its limit of 300 s, and the fence
protocol model 254 s, up from 55 s with the trailing clears. The copy
fence_duplicate_clear and the other lines of make -C model mutants were not
run. The rest of the directed set, the bounds, the rate runs, the epoch
wrap, make unit-faults, make faults, make depth and place and route were not
run. Sections 9.6 and 9.8 of the specification still give the earlier clear
delay of 640 cycles.
