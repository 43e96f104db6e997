# Short Sends and the Pad Byte

## 1 Cause

A WRITE carried no length of its own, so a node took its payload as the frame
length less 42 bytes. transport_tx sizes the last frame of a send to the
bytes that remain, and rgmii_mac fills every frame to 64 bytes. A send of 1
to 21 bytes, or a send whose last frame holds 1 to 21 bytes (1,476 k + 1 to
21), therefore reached the node as a 22-byte payload, and a node built to the
format wrote up to 21 zero bytes past the request. Each such send completed
without error. The receive side had the same gap in the other direction: a
node WRITE of 1 byte was written to host memory as 22 bytes.

A send of 0 bytes issued no command to the transmit mover, because the
builder set cmd_pending only for a frame of nonzero length. No lookup was
made, the emitter sent the header alone, the MAC filled it with 22 zero
bytes, the node acknowledged it and the request completed normally.

## 2 Fix

Byte 4 of the transport header, the unused top byte of the psn field, is now
the pad: the filler bytes at the end of a WRITE, 0 to 21, nonzero only in a
64-byte frame. The psn keeps its place in bytes 5 to 7, so no psn moves on
the wire. The rule and the receiver's drops are in the specification,
section 6.1, and the outcome of a 0-byte send in section 5.

* transport_tx registers the pad with the frame length and carries it in the
  frame queue in place of the zero-length flag, so the queue grows from 121
  to 125 bits. The emitter puts it in header beat 2. Every data frame now
  issues its mover command, a frame of 0 bytes included.
* transport_rx takes the pad at header beat 2. A WRITE with a pad above 21
  fails the frame check beside the address and EtherType. The write length
  starts at 2 less the pad, payload words that hold only filler are not
  stored, and a padded WRITE that does not end at byte 60 is cut at its last
  beat as a frame closed by a receive-domain reset is.
* The transmit mover and the slice were not changed. The slice already fails
  a lookup of length 0 on its range check (XL_ERR_RANGE), and mover_read
  ends such a DMA with an error beat and that status in its done.
* The node model sets the pad on the WRITEs it sends, reads it on the WRITEs
  it receives, fails a bad pad, and compares the payload length exactly, in
  place of the 22 bytes it accepted for any send below 22 bytes.

## 3 Runs

The scenarios were trace files of five kinds on port 0, seed 1: sends of 1 to
21 bytes, the same lengths after one and after two full frames, a 0-byte send
between two 8-byte sends, and node WRITEs of 1 to 21 bytes. They were run on
three builds: the committed tree, the committed RTL with the new node model,
and the changed tree.

| Scenario | Committed tree | Committed RTL, new node model | Changed tree |
|---|---|---|---|
| Sends of 1 to 21 bytes | 2,425 passed, 0 failed | 2,404 passed, 21 failed, every frame 22/n bytes | 2,425 passed, 0 failed |
| 1,476 + 1 to 21 bytes | 5,807 passed, 42 failed | 5,807 passed, 42 failed, last frames 22 bytes, pad 0 | 5,807 passed, 42 failed, last frames n bytes, pad 22 - n |
| 2,952 + 1 to 21 bytes | 9,150 passed, 63 failed | 9,150 passed, 63 failed, last frames 22 bytes, pad 0 | 9,150 passed, 63 failed, last frames n bytes, pad 22 - n |
| 0-byte send | 1,532 passed, 1 failed, no error completion | 1,529 passed, 4 failed | 1,531 passed, 0 failed |
| Node WRITEs of 1 to 21 bytes | 1,583 passed, 23 failed | 1,583 passed, 23 failed | 1,606 passed, 0 failed |

The node model matches a posted send to a single frame, so every send of two
or three frames fails its first-frame length and its later frames match no
send, in every build (42 and 63 failures, none of another kind in the changed
tree). The last frames were read from the node's WRITE lines (+verbose=2),
which the committed node model does not print. The lines below are
from the changed tree, the first from the last frame of the 1,477-byte send
and the rest from a probe bound into transport_tx for the 0-byte send. The
probe build, and the planted copy below, were made before two receive
registers were merged into pad_words, which left the transmit side as it is.

```
port 0: WRITE psn 1 of 64 bytes, pad 21, payload 1
transport.transmit.probe: command length 0 tag 0
transport.transmit.probe: done tag 1 status 3
transport.transmit.probe: send completion wr_id 2 kind 2 status 3 count 0
```

The send after the 0-byte send went out with psn 1, the psn of the failed
frame. On the committed RTL the node WRITEs failed in the reference model,
for example `DMA 1 (port 0 write key 0x00000810 va 0x000010000123 length 1)
does not cover va 0x000010000123+22`.

The receive drops were checked in a unit bench of transport_rx alone, which
sends WRITEs of 1, 8, 9, 16, 17, 21, 22 and 100 bytes, a pad of 22 and of
255 in a 64-byte frame, and a pad of 3 in frames of 65 and 104 bytes. It
checks the command length, the payload words, the first byte, the absence of
a NAK and that the dropped psn is taken next. The changed RTL passed 23 of 23
checks and the committed RTL failed 9. The node model's pad check was seen to
fail on a copy of the changed RTL that sets a pad of 1 on every frame of 22
bytes or more (CI scenario, 143 pad failures).

The suites below ran on the changed tree with seed 1 unless a range is
given.

| Check | Result |
|---|---|
| `make sim` | reference self-test 42 passed, CI scenario 4,630 passed, 0 failed |
| `make -C tb tests JOBS=2` | 77 passed, 0 failed, send_range_tail with listed failures only |
| `make -C tb seeds FIRST=1 LAST=20 JITTER=1` | 20 passed, 0 failed |
| `make lint` | 0 modules failed |
| `make depth UNIT=transport_engine` | worst 8.0 levels, 17 register inputs at 8.0 (committed tree: worst 8.0, 60 inputs) |
| `make ooc UNIT=transport_engine SEED=1` | 125.49 MHz after routing, 114.56 after placement (committed tree: 124.22 and 115.70) |

The engine grows by 17 LUT4, 30 CCU2C and 21 flip-flops in the same
out-of-context synthesis (3,070 LUT4 against 3,053).

## 4 Open Points

No case was added to the directed set, and the scenario files, the unit bench
and the probe are kept outside the repository. The drops of a bad pad were
checked only in the unit bench, because the node model never sends one. When
filler-only words are not stored, no word of the receive payload stream
carries the end marker. The receive mover ignores the marker and counts words
by its command length, so this was left as it is.

The full CI set, the planted faults, the rate runs, the bounds, synthesis of
the whole design and place and route were not run.
