# Probe Reply: End of a Failed Send That Left the Device

## 1 Cause

A send whose frame had left the device, and whose lkey was then
invalidated, could end only on the node's NAK of that frame. The probe after
a failed resend drew that NAK, and the NAK judge gave the psn back when the
NAK lay in the clean span. A node NAKs a gap once until the expected frame
arrives, so when that one NAK was lost on the wire, arrived while another
NAK was judged or lay outside the clean span, no later probe drew another.
The request and its port's window stopped. A frame that the node had taken
and whose ACK was lost was never acknowledged either, because the node
already expected the probe's psn and answered nothing. No message of the
node in the old protocol both repeats and tells the device which psn the
node expects, since an ACK of that psn can be one sent before a late copy of
the frame reached the node.

## 2 Fix

The probe now asks the node directly (specification, sections 5 and 6.1).
It goes out after a failed resend of the head frame of the window, carries
that frame's psn, flag bit 2 and a tag counted per port, and the node
answers every probe with a reply that repeats the tag and gives the psn it
expects. transport_rx passes a reply (an ACK with flag bit 2) to
transport_tx with its psn and tag. transport_tx keeps the last probe open
until a copy of its frame leaves again, and a reply with the open probe's
tag, for the frame still at the head and giving that frame's psn, lowers the
connection's sent psn to the frame and records the failure. The head then
ends the request in error and renumbers the next request as for a frame that
never left. A reply that shows the frame taken carries the ack that
completes it. The NAK judge and the clean span are removed, and the sent-psn
table is 24 bits wide again.

The send window model (specification, section 13.4) was written for the
rule and finds no error in 1,264,359 states. Copies without the tag, head
or psn check stop on safety errors, and the old design stops on the
liveness property, both with the clean-span judge and with a judge that
refuses no safe NAK.

## 3 Results

The directed set, the seeds and the bounds ran on the integration of the
RTL, the node model and the cases (commit dfe4e14). The earlier figures are
those of commit 3923882 (runs/lost-frame-probe-and-whole-completions.md).
The four window_probe cases were written from the specification, apart from
the RTL, and each fails on the RTL of 062c7a9
(runs/probe-reply-node-model.md, section 3).

| Check | 3923882 | this change |
|---|---|---|
| window_probe_answer_lost (frame lost, first reply lost) | fail, the send never ends | pass, error completion 158.35 us after the doorbell, 2 probes |
| window_probe_nak_lost (frame lost, later send's NAK lost) | fail, no send ends | pass, error completion 92.16 us after the later send's doorbell, which completes at 104.31 us |
| window_probe_ack_lost (frame taken, ACK lost) | fail, neither send completes | pass, both complete normally, 92.00 and 92.15 us after the second doorbell |
| window_probe_replies_lost (three replies lost) | fail | pass, error completion 308.35 us after the doorbell, 4 probes |
| window_lost_inval_timeout, window_lost_inval_alone | pass, error completion 83.8 us after the doorbell | pass, 83.35 us, one probe, one reply, no NAK |
| window_ack_lost_inval (node ACKs held 120 us) | pass, completion 135.2 us after the doorbell, at the end of the held ACK | pass, 83.30 us, through the reply's ack field |
| Directed set | 102 of 105 | 106 of 109, send_range_tail and window_head_host_retrain on their listed checks, window_head_random_state stopping before reset as before |
| CI scenario, seeds with varied latencies | 100 of 100, seeds 1 to 100 | 100 of 100, seeds 1 to 100 |
| Bounds, shortened timers | three listed failures, retire worst 1,258 ns, releases 0.15 to 3.92 us | the same |
| transport_engine out of context, seed 1 | 125.74 MHz, 3,458 LUT4 | 119.57 MHz, 3,344 LUT4 |
| transport_engine out of context, seed 2 | 127.60 MHz | 124.47 MHz |
| Synthesis LUT4, CCU2C, DP16KD | 50,897, 7,984, 205 | 50,953, 7,806, 205 |

`make model` on the models of dfe4e14 with its default two threads gave the
lines below. The fence protocol and pipeline models are unchanged and passed
in 245 s and 268 s on 5310775. With eight threads (run_model.sh, THREADS=8)
they pass with the same state counts as before.

```
fence_protocol                   >8170000 states      300 s   FAIL: time-out after 300 s
pipeline                         >4900000 states      300 s   FAIL: time-out after 300 s
replay                            3575328 states      103 s   pass
send_probe                        1264359 states       53 s   pass
fence_protocol                    8171712 states      269 s   pass      (8 threads)
pipeline                          7649779 states      105 s   pass      (8 threads)
```

The directed set and seeds 1 to 100 with varied latencies were run again on
commit 905921b, which compiles the bench at -O1 (runs/ci-time.md), with the
same results: 106 of 109 with the same three failures, and 100 of 100.

The worst path of transport_engine on seed 1 is now the send-queue wrap
compare of transport_host (sq_base to sq_to_wrap), which this change does
not touch, and both seeds stay above the 107 MHz target.

## 4 Not Run

No probe appears in the CI scenario, so the reply is run at the pins only in
the directed cases. A reply that arrives while another is judged, a second
connection's probe in the same window and a stale reply of an older probe
have not been run at the pins. The send window model leaves out a second
connection, aborts and CONN_CTRL. The rate runs, the epoch wrap, the bounds
on the full timers, place and route, coverage, the gate-level smoke test and
the four-state run were not rerun.
