# Full-Length Rate Runs

## 1 Runs

The rate runs drive all four ports at once in both directions on the whole
device in tb_top. Each node sends WRITEs back to back and the driver keeps
every send ring full, so both directions of every MAC are offered line
rate. Each run measures 2 ms after 100 us of traffic. The bench is
tb/tb_rate_tests.svh, and the pass rules are those of the testbench
description, section 6. The node model gained a setting that carries its
acknowledgements in its WRITE headers and one that keeps a single frame
queued, both off by default, and the host bridge model counts the wire
bytes of each frame type. The runs were made with Verilator 5.046 on the
tree of commit cccac54 with these bench changes and no change to rtl/, on
seed 1, two at a time.

The simulation speed was measured first. The CI scenario ran at 100 us of
simulated time per second, and a 64-byte rate run of 0.53 ms on the
shortened timers at 97 us/s, so a 2 ms window costs about 20 s and the
length was not cut. The rate runs use a second build with the device's own
timer values (`make rates`, SIM_SHORT off), because on the shortened timers
the device's 40 us retry time expired at these loads (section 4). With full timers the PHY reset, settling
and port-up hold take 16.3 ms of the run before traffic starts.

The runs of the record are listed below.

| Case | Frames | Command | Simulated | Wall time | Result |
|---|---|---|---|---|---|
| rate_64 | 64 bytes | `make rates` | 18.45 ms | 213 s | FAIL |
| rate_1518 | 1,518 bytes | `make rates` | 19.06 ms | 194 s | FAIL |
| rate_1323 | 1,323 bytes (1,281-byte payload) | `make rates` | 18.99 ms | 199 s | FAIL |
| rate_all_miss | 64 bytes, every lookup missing | `make rates` | 18.76 ms | 213 s | FAIL |

`make rates` took 6 min 52 s for the four. Every run fails, for the causes
of section 3.

## 2 Figures

The figures per port are listed below. "Data" counts node WRITEs into the
device and the device's sends out of it, "wire" every frame on the wire,
both against the line rate of the port's own clock.

| Case | Port | Into the device, data | Out of the device, wire | Out of the device, data | Node ACK wait, mean and worst (us) | Drops, retransmissions |
|---|---|---|---|---|---|---|
| rate_64 | 0 | 100.00 % | 99.99 % | 15.79 % | 46.5, 47.4 | none |
| rate_64 | 1 | 100.00 % | 99.99 % | 31.05 % | 46.6, 47.1 | none |
| rate_64 | 2 | 99.99 % | 99.99 % | 18.78 % | 46.8, 47.1 | none |
| rate_64 | 3 | 99.99 % | 99.99 % | 14.75 % | 46.7, 47.0 | none |
| rate_1518 | 0 to 3 | 99.65 to 99.67 % | 99.92 to 100.53 % | 94.74 to 95.36 % | 120.0 to 121.6, 154.4 to 165.6 | none |
| rate_1323 | 0 to 3 | 99.91 to 99.93 % | 99.69 to 100.36 % | 94.01 to 94.55 % | 96.1 to 104.4, 197.3 to 201.7 | 1 receive FIFO overrun, 13 to 21 node retransmissions and 1 NAK on each port |
| rate_all_miss | 0 to 3 | 99.99 to 100.00 % | 99.99 % | 3.53 to 48.18 % | 43.3 to 46.8, 47.0 to 47.7 | none |

The wire figures above 100 % come from a frame at the window edge. No node
paused with its window full in any run.

The host link, arbiter and lookup figures are listed below. The link load
counts every wire byte of every frame, padding included, against 625 MB/s.

| Case | To host | of which ACK, credit | To device | Arbiter beats | Queued bytes, mean and worst | Lookups | Hits | SRAM accesses |
|---|---|---|---|---|---|---|---|---|
| rate_64 | 65.56 % | 2.47, 4.93 % | 28.15 % | 43.9 % | 115, 285 | 7.13 M/s | 13,634 | 0.62 M/s |
| rate_1518 | 99.86 % | 2.72, 5.41 % | 90.21 % | 82.8 % | 286, 450 | 0.63 M/s | 326 | 0.94 M/s |
| rate_1323 | 95.84 % | 2.80, 5.46 % | 91.09 % | 78.3 % | 267, 450 | 0.69 M/s | 453 | 0.94 M/s |
| rate_all_miss | 67.11 % | 2.74, 5.49 % | 29.45 % | 44.3 % | 118, 255 | 7.21 M/s | 0 | 14.42 M/s |

No host link replay, NAK or CRC error was seen in any window, and the
arbiter never waited for a credit.

## 3 Causes of the Misses

**Minimum frames.** The device sends a standalone ACK frame for most of the
WRITEs it receives, and those frames take the transmit wire from the sends.
Port 0 sent 2,976 frames in the window, 470 of them sends, and the ports
reached 14.8 to 31.1 % of line rate with sends. With the receive direction
left idle (`+transmit_only`, 300 us on the shortened timers) the same
sends run at 99.90 % on every port, and with the node window cut to 8
frames (200 us on the shortened timers), which throttles the WRITEs to
22 %, they reach 80 %:

```
tb_top: rate    0  out     446     446   99.90   99.90       -         -            -     -        0
FAIL 536550000: rate: port 0 receives WRITEs at 21.84 % of line rate
FAIL 536550000: rate: port 0 sends at 81.31 % of line rate
```

An acknowledgement also takes 46 to 47 us to reach the node at minimum
frames, so a node needs a window of about 70 frames to send back to back.
The node's WRITEs carry their own acknowledgements, so this is the device's
path alone. The cause of the 47 us was not traced. A transmit FIFO of 4 KB
holds about 43 us of minimum frames, which would fit, but no probe showed it.

**All misses.** Every one of the 14,413 lookups missed and was served
through the SRAM, at 14.42 M SRAM accesses per second. The receive slices
each took 1.488 M lookups per second, but the transmit slices took only as
many as the sends above (0.04 to 0.72 M/s), so the total was 7.21 M/s
against 11.9. The miss lies in the transmit rate, not in the SRAM path,
which was not loaded to its limit.

**Maximum frames and 1,323-byte frames.** The device-to-host link is full.
At 1,518 bytes it carried 99.86 % of its bytes, 8.1 % of them in ACK and
credit frames, against the 103.5 % that line rate needs (specification,
section 12.1). The WRITEs still entered at 99.7 % of line rate in the
window, because the receive FIFOs were filling. The acknowledgement wait of
the nodes rose to 155 to 166 us, and a longer run would overflow the FIFOs.
At 1,323 bytes the FIFOs overflowed within the window (one frame per port)
and the nodes' 200 us retry expired on 13 to 21 WRITEs per port. The sends
lost 5 to 6 % of the transmit wire to ACK frames in both runs. The
redesign of the link's byte budget was not part of this work, and these
runs are expected to fail until it is merged.

## 4 Shortened and Full Timers

The first run of the four cases used the shortened timers, on which the
transport's retry time is 40 us instead of 200 us. The node carries its
acknowledgement in the header of its next WRITE, at most two frames later,
but the device acted on it only after more than 40 us, which suggests the
same delay in the receive path as in section 3, though it was not traced.
The device resent frames on every run:

| Case | Device resends per port, SIM_SHORT | Device resends per port, full timers |
|---|---|---|
| rate_64 | 0 to 167 | 0 |
| rate_all_miss | 0 to 274 | 0 |
| rate_1518 | 107 to 114 | 0 |
| rate_1323 | 117 to 123 | 0 |

The shortened runs also saw 576 cache hits in the all-miss case, from the
resent sends. Those runs were judged on every frame on the wire, before the
rule was changed to count data frames, and their figures are not used
above.

## 5 Checks Seen to Fail

Every check of the rate runs failed at least once. The line-rate checks
and the SRAM rate check fail on the design itself (section 3). The FIFO
overrun and retransmission checks failed at 1,323 bytes, and the resend
check on the shortened timers. The pause check failed with
`+node_window=8` (2,944 samples with the window full on port 0), and the
hit check with `+all_miss +pages=256`, where the region fits in the cache
(`rate: 1065 lookups hit their cache`). The host link replay check was not
seen to fail, because no rate run had a replay.

## 6 Not Checked

- One seed only, with the clock offsets of seed 1 (ref_clk -1 ppm, host
  +44 ppm, PHYs +69, +74, -81 and -10 ppm).
- The node's window (128 frames) and retry time (200 us) are the bench's
  choice, because the specification sets neither for a node.
- No frame size between 64 and 1,323 bytes other than these was run, and
  payloads that cross a 256-byte boundary were not run.
- The link loads at 64 bytes are not full-load figures, because the sends
  ran well below line rate.
- Receive completions with notify were not requested.

## 7 Acknowledgement Coalescing

Two causes were found for the misses at minimum frames. The node model set
the ack request flag on every WRITE, and the device answers that flag with
a standalone ACK as soon as the frame retires, so almost every WRITE cost
an ACK frame on the transmit wire. The node now sets the flag only on the
last WRITE it has queued and on the one that fills its window, which is
the rule now stated for nodes in the interface specification, section 6.
The 46 to 47 us wait was the MAC transmit FIFO. Its token FIFO had 64
entries, so 64 minimum frames (43 us) queued ahead of every new frame, and
the ack in its header or in an ACK frame waited behind them, added to the
4 us ack delay. The transmit token FIFO now has four entries. The ack delay
of the full timers was raised from 4 to 16 us, so that sends of any size
carry the acks of their own connection. The rule and its bounds are in the
specification, sections 5, 6.1, 12.4 and 12.6.

The rate runs below were made with Verilator 5.046 on seed 1, with the full
timers, on the tree of commit 66d1207 with these changes. The rate bench
now prints the ACK and NAK frames sent by each port and fails a 64-byte run
in which they take more than 1 % of the transmit wire. The "before" runs of
rate_64 and rate_1518 were made on commit 66d1207 itself, and those of
rate_all_miss and rate_1323 are from sections 2 and 3 (commit cccac54).

```
tb_top: rate    0  in     2976    2976  100.00  100.00       0         0            0     0        -  6.6/7.2
tb_top: rate    0  out    2977    2977  100.03  100.03       -         -            -     -        0
tb_top: rate    0  ACK and NAK frames 0, 0.000 M/s, 0.00 % of the transmit wire
tb_top: rate lookup requests 11.90 M/s, cache probes 11.90 M/s (0 hits, 23810 misses), fills 11.90 M/s, SRAM 23.81 M accesses/s (47625 reads, 0 writes)
```

| Case | Figure | Before | After |
|---|---|---|---|
| rate_64 | Result | FAIL | PASS |
| rate_64 | Sends, ports 0 to 3 | 14.75 to 33.80 % | 99.99 to 100.03 % |
| rate_64 | ACK frames per port | 0.99 to 1.27 M/s | 0 |
| rate_64 | Node ack wait, mean and worst | 45.3 to 46.8, 47.1 to 47.7 us | 6.3 to 6.6, 6.4 to 7.2 us |
| rate_64 | Host link to host, to device | 67.72 %, 31.89 % | 94.31 %, 98.21 % |
| rate_64 | Lookups | 7.33 M/s | 11.90 M/s |
| rate_all_miss | Result | FAIL | PASS |
| rate_all_miss | Sends, ports 0 to 3 | 3.53 to 48.18 % | 99.99 to 100.03 % |
| rate_all_miss | Lookups through the SRAM | 7.21 M/s | 11.90 M/s |
| rate_all_miss | Node ack wait, mean and worst | 43.3 to 46.8, 47.0 to 47.7 us | 6.4 to 6.7, 6.9 to 7.2 us |
| rate_1518 | Sends, ports 0 to 3 | 85.51 to 86.13 % | 85.51 to 86.13 % |
| rate_1518 | ACK frames per port | 135 to 139 in 2 ms, 4.5 to 4.7 % of the wire | 0 |
| rate_1518 | Node ack wait, mean and worst | 83.2 to 83.5, 108.8 to 115.2 us | 96.0 to 96.6, 119.3 to 122.5 us |
| rate_1323 | Sends, ports 0 to 3 | 94.01 to 94.55 % | 83.27 to 83.90 % |
| rate_1323 | Node ack wait, mean and worst | 96.1 to 104.4, 197.3 to 201.7 us | 107.9 to 108.9, 156.6 to 159.2 us |
| rate_1323 | Overruns, node retransmissions per port | 1, 13 to 21 | 1 to 2, 14 |

Each run took 222 to 250 s. rate_1518 and rate_1323 still fail, on the
full host link (README, known issue 6). At 1,518 bytes the sends are the same
86 % with and without this change, and the host link figures match to the
digit, so the fall from the 95 % of section 2 comes from the RTL merged
since commit cccac54 and not from the acks. The ack wait at large frames
rose by about 13 us, because an ack now waits up to 16 us for a send
instead of 4 us for an ACK frame. rate_1323 was not run without the change
on this tree.

At 64 bytes the host link now carries 94.3 % of its bytes to the host and
98.2 % to the device, near the 89.1 and 94.3 % of the budget (specification, section 12.1), which counts no padding. The
arbiter was busy in 61.4 % of the core cycles and never waited for a
credit.

With the node window cut from 128 to 16 frames (`+node_window=16`) rate_64
still passed, with no pause and the same figures, where section 3 found that
a node needed about 70.

The ACK check was seen to fail with the old node behaviour
(`+node_ack_request_every`), on the shortened timers with a window of
200 us. With the four-token FIFO the ack wait stayed at 6.4 to 7.0 us, but
the standalone ACK frames took the transmit wire again:

```
tb_top: rate    0  out     297      45   99.79   15.12       -         -            -     -        0
tb_top: rate    0  ACK and NAK frames 252, 1.260 M/s, 84.67 % of the transmit wire
FAIL 586550000: rate: port 0 ACK and NAK frames take 84.67 % of the transmit wire
```

The CI scenario passed on seeds 1 to 20, with and without latency
variation (`make seeds`, 81 s and 61 s). The directed set (`make -C tb
tests`, 67 cases, 4 min 10 s) passed but for trace_replay_1_broken (279
passed, 1 failed, the planted node fault not reported). The README lists
it as failing on earlier trees, and it was not run on this tree without the
change. reset_core_lock and reset_board, which had failed on a listed
transfer at the read port of the transmit frame FIFO, now pass, and their
entries were taken off tests/known_failures.txt. They were not run on the tree without the change.

Not run with this change: the planted faults of `make ci`, synthesis, place
and route, coverage and the four-state run. The larger ack delay and the
four-token FIFO have not been timed in the routed design. No rate run had
more than one connection per port, or sends on a connection other than the
acknowledged one, so the shares of the specification, section 12.6, for
those cases are derived only.


## 8 Runs on Commit 0f5925c

`make rates` ran on commit 0f5925c, which adds the page reads with their
128-byte completions, the core structure copies and the transport fixes
to the ack rule of section 7. Seed 1, full timers, 2 ms after 100 us.

| Case | Result | Figures |
|---|---|---|
| rate_1518 | PASS | in 99.65 to 99.67 %, out 99.66 to 100.31 %, link 91.36 % to the host and 93.84 % to the device, arbiter beats 85.1 %, queued bytes mean 223 and at most 345, no replay |
| rate_1323 | PASS | in 99.91 to 99.93 %, out 99.95 to 99.99 %, link 91.51 % and 94.40 % |
| rate_64 | FAIL | in 99.99 to 100.00 %, out 99.52 % on every port, no ACK frame, ack wait at most 7.9 us, link 65.84 % and 77.88 % |
| rate_all_miss | FAIL | 11.87 M lookups per second against 11.9, 23.75 M SRAM accesses per second, sends 99.49 % |

The large frames now run at line rate, where the link was full before the
link framing and page reads. At 64 bytes the sends lost about 0.5 % against
the 99.99 % of section 7; no frame is dropped or sent again and no ACK frame
is sent, and the cause is not traced.

## 9 Link Load Against the Byte Budget

The link byte budget gave 91.8 % from the host at 1,518-byte frames and
92.4 % at its worst size, 1,455 bytes, while the rate run of commit 0f5925c
measured 93.84 % at 1,518 bytes. The rate runs now print the load by packet
type and the completions by requester, which located the difference on
commit 84d9884 (seed 1, full timers, 2 ms window).

| Share of the link from the host at 1,518 bytes | Budget | 100 us warm-up | 400 us warm-up, 4 ms |
|---|---|---|---|
| Payload completions to the movers | 87.4 % | 88.99 % | 87.58 % |
| Work-request completions | 1.9 % | 2.56 % | 2.60 % |
| Register writes | 0.2 % | 0.18 % | 0.18 % |
| STATE frames | 2.3 % | 2.10 % | 2.11 % |
| Total | 91.8 % | 93.84 % | 92.48 % |

Two causes added the difference. The transport engine fetched a work
request as soon as one slot of its cache was free, and at 1,518 bytes a
slot frees once per frame, so every request came in a read of its own: 617
fetches for about 650 frames, each a 20-byte read and a 50-byte completion,
against the budget's one read of eight requests. The other 1.4 points came
from the window, because after 100 us of traffic the movers' reads ahead of
the wire were still growing, and the completions of reads for frames sent
after the window were counted in it. The STATE frames leave about 1,120 ns
apart, not 1,024, because a STATE frame waits for the frame on the wire, so
the budget's control term is 0.2 points high.

A fetch now waits until the free slots hold every request that the ring
offers, up to eight, and the rate runs of 1,323 to 1,518 bytes measure after
400 us of traffic. rate_1455 runs the budget's worst size from the host.
The runs below are of commit 6f3598e (seed 1, full timers).

| Case | Result | From the host | Budget | To the host | Budget |
|---|---|---|---|---|---|
| rate_1518 | PASS | 91.82 % | 91.8 % | 90.53 % | 91.2 % |
| rate_1455 | PASS | 92.44 % | 92.4 % | 90.02 % | 91.2 % |
| rate_1323 | PASS | 92.36 % | 92.3 % | 90.59 % | 91.0 % |
| rate_64 | FAIL | 77.87 % | 78.3 % | 65.83 % | 66.0 % |
| rate_all_miss | FAIL | 77.84 % | 78.3 % | 65.84 % | 66.0 % |

At 1,518 bytes the reads to the host fell from 1,271 to 732 in the window,
the fetches from one per frame to one per eight. rate_64 and rate_all_miss
still fail on sends at 99.49 % of line rate on every port. A driver ring of
256 entries in place of 64 gave 99.46 to 99.49 %, so the driver's ring is
not the limit, and the cause is still not traced.
