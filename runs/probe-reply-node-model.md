# Probe Reply in the Node Model, One Feed for the Window Self-Test

## 1 Bench Build Time

The window self-test called the node model's receive function,
phy0.device_frame, about 20 times. Verilator copies that function into every
call site, and the file that holds the self-test, Vtb_top_tb_top__20.cpp,
had grown to 20.4 MB. The self-test
now puts each planted frame in a queue and waits until a feed loop, which
holds the only call, has passed it to the node. The handover takes no
simulated time, and the node's transmit is held for the length of the
self-test, so every check still finds the node's answers in its queue as
before.

Each build below is a full `make -C tb BUILD_JOBS=4 build` on the
RTL of commit 062c7a9, on a 15-core machine shared with other builds. The
load is the one-minute average, sampled every minute of the build. The
second column is the feed loop alone, the third the final bench, whose
self-test also compares a good reply with each field changed.

| Figure | Bench of 795762f | Feed loop | Final bench |
|---|---|---|---|
| Largest generated file (Vtb_top_tb_top__20.cpp) | 20,380,493 bytes | 9,782,542 bytes | 10,098,080 bytes |
| Generated C++ (Verilator's count) | 94.254 MB in 120 files | 84.715 MB in 120 files | 85.016 MB in 120 files |
| C++ build inside Verilator (bld) | 2,466.7 s | 1,779.7 s | 1,958.1 s |
| Wall time of the make | 42 min 54 s | 30 min 50 s | 34 min 4 s |
| User CPU time | 7,332 s | 4,917 s | 5,797 s |
| Load during the build, mean (range) | 10.7 (0.0 to 16.0) | 9.5 (6.5 to 14.4) | 9.1 (3.6 to 11.6) |

The largest file is back at its size before the self-test. It still holds
the self-test and most of the bench's procedural code, and the wall time is
set by its compile. The build key holds BUILD_JOBS, so a `make -C tb tests`
without the build's value starts a new build.

## 2 Node Model

The node now recognises a probe by flag bit 2 of a WRITE, or by the pad of 1
in a 72-byte frame of the earlier form, and reports through window_fail, once
per probe, any of: flags other than 0x04, a pad other than 1, a length other
than 72 bytes, a nonzero ack field, rkey bits 31:8, a va, a body byte, a
closed connection, or a psn ahead of its expected psn. A good probe draws one
reply (ACK with flags 0x04, the probe's connection and rkey, pad 0, the
expected psn, the same psn in the ack field with bit 31 set, va 0) ahead of
the node's WRITEs, with the window checks on and off. It writes nothing,
leaves the expected psn and the gap NAK state, and owes no ACK. A reply that
reaches the device counts as an acknowledgement in the window checks, as an
ACK does. Four knobs of the window_knob step lose the next ACK, NAK or reply
frames of a connection, lose the next replies, give the next replies a wrong
tag, or hold back the ack field of every reply.

window_checks_bad plants thirteen bad probes, ten with the window checks on
and three with them off, and each is caught once and draws no answer. Six
good probes draw one reply each with the right fields, and a probe inside an
open gap leaves the next frame of the gap without a NAK.

```
tb_top: window self-test, 23 planted inputs caught
91 passed, 0 failed
```

## 3 Cases on the RTL of 062c7a9

The bounds of the new cases are built from the figures of the specification,
sections 5 and 12.7, with SIM_SHORT: 20 us for fetch, read and completion,
77 us for each retransmission time-out (MAC_DRAIN_US 35 us, RETRY_TIMEOUT_US
40 us, 2 us of tick), and the 30 us ack time that the device tolerates, here
for the reply. The RTL of 062c7a9 sends the probe of the earlier form (flags
0, the connection's sent psn), so the first check to fire in each case is
the node's report of it, as below.

```
FAIL 348650000: port 1: probe psn 1803724 tag 0 on connection 5 malformed: flags 0x00
```

The cases and their results on seed 1 are listed below.

| Case | Drives | Result on 062c7a9 |
|---|---|---|
| window_probe_answer_lost | port 1, the only frame of a send lost, its key invalidated and retired, the node's next answer on the connection (the first reply) lost; error within 204 us, the next send under the lost psn | fail, 17 checks: 7 malformed probes, the send never ends, and the next send's NAK is lost too |
| window_probe_nak_lost | the same with a live send 0.7 us after the invalidate, whose NAK is lost; error within 127 us of the live send's doorbell, the live send within 147 us | fail, 15 checks: 6 malformed probes, no send ends |
| window_probe_ack_lost | port 2, a send on connection 31 taken and its ACK lost, the key invalidated, a send on 21 taken and acknowledged; both complete normally within 127 us of the second doorbell | fail, 10 checks: 5 malformed probes, neither send completes |
| window_probe_replies_lost | as window_probe_answer_lost with the first three replies lost; error within 358 us | fail, 9 checks: 4 malformed probes, error 373.6 us after the doorbell, after the next send's NAK |
| window_lost_inval_alone | inputs unchanged; now one probe, one reply and no NAK | fail, 5 checks: error 142.6 us after the doorbell (bound 127 us) |
| window_lost_inval_timeout | inputs unchanged; now one probe, one reply, no NAK and no gap | fail, 7 checks: error 177.4 us after the doorbell (bound 127 us) |
| window_ack_lost_inval | inputs unchanged; now one probe and one reply, completion within 127 us (was 183 us) | fail, 3 checks: completion 135.2 us after the doorbell, at the end of the held ACK |
| window_rewind_dead_key | unchanged | fail, 3 malformed probes, every send delivered and completed |

Each of these checks is listed in tests/known_failures.txt. With the earlier
bench the last four cases pass on the same RTL. The other window cases, the
CI scenario and window_checks_bad pass, window_head_host_retrain fails on
its listed check only, and window_head_random_state stops before reset as
before. `make -C tb tests JOBS=4 BUILD_JOBS=4` gave 98 passed, 1 failed
(window_head_random_state) and 10 with listed known failures in 605 s.

## 4 Not Run

The device side of the probe reply is not in this tree, so no case has been
seen to pass. The CI scenario ran on seed 1 only, and neither the seeds
nor the bounds nor the rate runs were run on this bench.
