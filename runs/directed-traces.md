# Directed Tests of the Model Counterexamples and the Credit Admission

## 1 Runs

`make -C tb tests` ran the whole directed set on seed 1 four times on the
way from commit afe68c8 to 2dc612b, with the testbench built by Verilator
5.046. The trace cases were also run on seeds 2 and 3 when they were
written.

| Tree | Cases | Pass | Fail |
|---|---|---|---|
| afe68c8 | 22 | 20 | dr09_pending_reuse, trace_pipeline_1 |
| 693f346 (credit admission, case timing fixed) | 22 | 22 | |
| c3d5303 (replay and fence-protocol traces merged) | 52 | 49 | trace_fence_protocol_8, trace_replay_6_broken, trace_replay_7 |
| f32b621 and 2dc612b (receive verdict fix, NAK rule in the node model) | 52 | 50 | trace_replay_6_broken, trace_replay_7 |

## 2 Pending-Index Cases

dr09_pending_reuse and trace_pipeline_1 queued a 1,000-byte WRITE and
issued the invalidate 8 us later. The frame takes over 8 us on the wire, so
its DMA was stamped after the invalidate, which retired at once, and the
refusal that both cases expect could not happen. The invalidate now waits
for the DMA's first host write (wait_posted). The refused re-registration
named the key's own table region, which the specification (section 9.8)
forbids before the retire, and the reference model rightly flagged it; it
now names a fresh region. Both cases pass, on the RTL before and after the
credit admission.

## 3 Credit Admission

The link layer checked host credits at the head of its transmit buffer, so
a write that passed the arbiter without a posted credit sat in front of a
retire queued behind it. The arbiter now admits a packet only with a
credit of its class open (specification, sections 5 and 6.4).
trace_fence_protocol_10, which fills the pending queue while posted
credits are held, failed before the change (RETIRED moved to 559 while the
DMAs' packets waited for credit) and passes after it. The arbiter's unit
testbench checks the admission (make unit-faults: 6 caught, 0 missed).

The same change broke trace_replay_7 and trace_replay_6_broken, in which
the host never returns a posted credit and grants one per link session. The
credit watchdog takes the link down as it should, but the write mover
then finishes the packet it had shown at the arbiter with a poisoned end,
that remainder spends the one posted credit of the next link session, the new
DMA of the retransmitted frame waits again and the watchdog fires every
30 us (19 retrains in the run). Before the change the packet had passed
the arbiter and was discarded with the link's buffer.

## 4 Exactly-Once Invalidate

trace_fence_protocol_8 stops the host's forwarded clock 75 ns after an
invalidate. When the clock returned, the receive link layer's verdict
stages judged the frame before the retrain reset reached them. The link
was no longer up, so the frame was not accepted and the DONE report did not
count it, but it was written to the class buffer as good, so the invalidate
ran, the host resent it and it ran again (EPOCH 7 after 6 invalidates).
The final word is now written bad unless the frame is accepted, and the
case passes (523 checks).

## 5 Not Covered

Two link drops inside one fill cannot be made at the pins, because a
retrain takes about 10 us. The 32-bit wrap of the driver's retired-through
compare is not reached. With the shortened simulation watchdogs the replay
watchdog expires before the replay timer repeats, so the repeated replays
of the replay model's last counterexample are not reached. In
trace_fence_protocol_4 and _5 the pin-level checks did not catch the
removed rules; only probes inside the device did.
