# Probe After a Failed Resend, Whole Completions Across a Link Drop

## 1 Seed 13 of the CI Scenario

Seed 13 with varied latencies stopped port 2 after the forwarded clock was
stopped at 305.35 us. A trace of the router's open reads showed no owed
count at the link rise, so the owed count was not the cause. The state of
port 2's transmit mover showed it instead.

The header of a completion for the mover was routed at 307.21 us, while the
link was still up. The link then went down, and the router dropped the rest
of that packet. The mover had already seen its link-down pulse and its
abort, so it took the header as a stray completion and waited in its stale
state for the end marker, which never came. At 323.94 us it took the first
completion of the next session as that end marker, so its read never
finished. The port's transmit path and its acknowledgements of the node's
WRITEs stopped behind it.

The lines below come from a throwaway build with state prints in the router
and the mover (cpl 5 is the stale state, cpl 0 idle).

```
307213000 router 2: push 0 open_done 1 owed_done 0 owed 0 level 1 tag 0x97 sess 1
307313000 tb_top.dut.core.g_port[2].g_dir[1].mover.g_read.reader issue 0 cpl 5
318426000 tb_top.dut.core.g_port[2].g_dir[1].mover.g_read.reader issue 0 cpl 5
323939000 tb_top.dut.core.g_port[2].g_dir[1].mover.g_read.reader issue 0 cpl 0
```

The class buffers hand over only whole packets, so the tail of a routed
completion always arrives. host_rx_router now routes a packet to its end
marker once its header has been routed. The drop decision is still taken
at the header, so no header that arrives while the link is down or in the
cycle it rises is routed. The router's unit testbench expected the cut
before and now expects whole packets. It fails on the old router, with
1,073 beats never delivered and beats routed to the wrong requester.

## 2 Probe After a Failed Resend

A lost frame whose lkey was invalidated before its resend ended only when a
later frame of its connection drew the node's NAK, and never when no frame
followed. A resend of a frame that has left and fails on its key or range
is now followed by one probe frame on its connection. The probe is a 72-byte
WRITE with a pad of 1, no ack, rkey and va 0, and the connection's sent psn.
Every receiver cuts it by the pad rule, so it writes nothing and is never
acknowledged. A node that still expects the lost psn sees a gap and NAKs
it. The NAK judge gives the psn back, and the next failed resend ends the
request in error. A node that has taken every frame answers nothing, so a
frame that was taken but whose ACK was lost is still never acknowledged
once its key is gone (README item 29).

The testbench's node model now checks every field of a probe, never takes
or acknowledges one, and answers a gap with its one NAK. window_checks_bad
plants nine malformed probes, and each is caught.

## 3 Results

The table below compares commit f787ee6 with commit 3923882. window_lost_inval_alone and window_ack_lost_inval were written
before the probe existed, from its definition, and failed on f787ee6.

| Check | f787ee6 | this change |
|---|---|---|
| window_lost_inval_timeout | fail (listed), error completion 177.4 us after the doorbell | pass, 83.8 us |
| window_lost_inval_alone | fail, error completion 142.6 us after the doorbell, no probe | pass, 83.8 us |
| window_ack_lost_inval | fail, no probe | pass |
| CI scenario seed 13, varied latencies | fail, port 2 stops | pass |
| CI scenario seeds with varied latencies | 39 of 40, seeds 1 to 40 | 100 of 100, seeds 1 to 100, and 40 of 40 on the router change alone |
| Bounds, shortened timers | the three listed failures (8171b55) | the same three listed failures, retire worst 1,258 ns, every epoch released 0.15 to 3.92 us after the drop |
| Directed set | 99 of 103 | 102 of 105, send_range_tail and window_head_host_retrain listed, window_head_random_state failing as before |
| Router unit testbench | pass | pass, and fails on the old router |
| transport_engine out of context, seed 1 | 126.18 MHz, 3,357 LUT4 | 125.74 MHz, 3,458 LUT4 |
| transport_engine out of context, seed 2 | 123.85 MHz | 127.60 MHz |
| Synthesis LUT4, CCU2C, DP16KD | 50,638, 7,974, 205 (8171b55) | 50,897, 7,984, 205 |

## 4 Not Run

The replay model holds neither the NAK judge nor the probe, and `make
model` was not run. No probe appears in the CI scenario. A node ACK that is
lost rather than held was not run, and neither were the cases in which the
node's one NAK is refused or lost. The rate runs, the epoch wrap, the
bounds on the full timers, place and route, coverage, the gate-level smoke
test and the four-state run were not rerun.
