# Replay Model of the Transport and the Host Link

## 1 Model

model/replay.m is a Murphi model of one connection end to end. A node sends WRITE frames under go-back-N with a window of two. The transport engine takes a frame in order as a new DMA whose host write goes to the host link, acknowledges a duplicate again without a second write, and NAKs a gap. The host link keeps written packets in a replay buffer, replays from the first unacknowledged packet on a NAK or a quiet replay timer, and counts posted credits that the host bridge returns as cumulative updates. The host bridge takes packets only in sequence, executes them into host memory and acknowledges them.

Frames, acks and NAKs to the node, link packets and link replies can all be lost. One fault per run is also allowed: a lost forwarded clock or a training request, a host that stops returning credits, or a lane that corrupts every packet until it is trained again. The credit watchdog and the replay watchdog take the link down, and a retrain restarts sequence numbers and credits. At training the host reports the last sequence number it accepted. Writes up to it count as done, and the connection's expected psn goes back to the first frame whose write was not accepted.

The sizes are listed below.

| Item | Size |
|---|---|
| psn | 3 bits, node window 2 |
| Link sequence number | 2 bits, replay buffer 2 |
| Posted credits, host buffer | 1 |
| Credit counts | 2 bits, cumulative |
| Frames in flight to the device, packets in flight to the host | 2 each |
| Replies in flight (to the node, to the device) | 1 each |
| Replays without progress before the watchdog fires | 2 |
| Faults per run | 1 |

The checks are listed below.

| Check | Kind |
|---|---|
| Host memory receives every psn once and in order (duplicate, gap) | error where a write executes |
| The node is never acknowledged for a frame whose write the host has not taken | error where the node takes an ack |
| A packet is never sent without a credit | error in the host bridge |
| Host memory stays within the node window | invariant |
| From every state, every frame the node sent can be written and acknowledged | liveness |
| No state without an enabled rule | deadlock detection (stuck) |

The retransmit and replay timers fire only when nothing is on its way back, so they never run out early, and the watchdogs fire only when nothing on the link can make progress. That keeps deadlock detection meaningful in this model.

## 2 Runs

The model was generated with rumur 2025.02.02, compiled with `cc -O2 -mcx16` and run on two threads through `make -C model`. The first version, with two replies in flight each way and two faults per run, passed 21.9 million states in 300 s on one thread without finishing. One reply in flight each way and one fault per run brought it to the size below.

| Run | States | Time | Result |
|---|---|---|---|
| replay | 7,601,280 | 130 s | pass |
| replay, after a cover property was renamed | 7,601,280 | 144 s | pass |
| replay with two posted credits | more than 90 million | 300 s | time-out, not checked |

The default run fired 53,080,000 rules. Some lines of its report are shown below.

```
	cover "watchdog needed" hit 2323840 times
	cover "frame written before a drop is not written again" hit 1933536 times
trying to prove remaining liveness constraints...
	 7493958 constraints remaining
Status:
	No error found.
	7601280 states, 53080000 rules fired in 130s.
```

With one posted credit a packet is sent only after the one before it has executed, so the host bridge never sees a gap in the default run and never sends a link NAK. Replays there come from the replay timer after a lost ACK or a corrupted packet. The host's sequence check and its NAK are exercised only in the replay_host_sequence copy, which has two credits and stops on its error at once. A passing run with two credits did not finish, as listed above.

The mutant runs are listed below.

| Copy | States | Time | Stopped on |
|---|---|---|---|
| replay_nak_ack | 2,094 | 0 s | node acknowledged a frame the host has not taken |
| replay_ack_early | 52 | 0 s | node acknowledged a frame the host has not taken |
| replay_host_report | 7,160 | 0 s | duplicate write at host |
| replay_host_sequence (two credits) | 2,299 | 0 s | write out of order at host |
| replay_reack | 6,548,256 | 108 s | liveness "every frame is written and acknowledged" |
| replay_credit_update | 9,204,992 | 166 s | liveness |
| replay_credit_watchdog | 7,601,280 | 127 s | liveness |
| replay_replay_watchdog | 3,325,248 | 60 s | liveness |

The first run of replay_host_sequence had one credit and found no error, for the reason above, so the copy was given two credits.

## 3 Counterexamples and Rules Decided

Each rule below is a constant of the model. `make -C model mutants` turns each one off in a copy and requires the named error. The scenarios are kept in tests/cases/model_replay_<n>.txt, where n is the rule number.

| # | Rule | Constant | Error without it |
|---|---|---|---|
| 1 | A transport NAK asks for a resend from its psn and acknowledges nothing. The ack psn field carries only frames whose last host write the link has acknowledged. | NAK_ACKS_NOTHING | node acknowledged a frame the host has not taken |
| 2 | A frame is acknowledged only after the link acknowledged its last host write. | ACK_AFTER_LINK_ACK | node acknowledged a frame the host has not taken |
| 3 | After a drop the device uses the host's report of the last accepted sequence number, and rewinds the expected psn to the first frame whose write was not accepted. | HOST_REPORTS_ACCEPTED | duplicate write at host |
| 4 | The host bridge never accepts a packet out of sequence. | HOST_IN_SEQUENCE | write out of order at host |
| 5 | A duplicate frame is acknowledged again, without a second write. | DUPLICATE_REACK | liveness: a lost ack is never repeated |
| 6 | Credit updates carry cumulative counts and are resent. | CUMULATIVE_CREDITS (with the credit watchdog off) | liveness: a lost update loses the credit |
| 7 | The credit watchdog takes the link down when the host stops returning credits. | CREDIT_WATCHDOG | liveness |
| 8 | The replay watchdog takes the link down after two replays without progress. | REPLAY_WATCHDOG | liveness |

Rule 1 was found while the model was written. The first version sent the NAK with the expected psn and the node took it as acknowledging every earlier frame, as its cumulative ack. A frame that the transport had taken, but whose write was still in the replay buffer, was then acknowledged to the node, and a link drop would have lost it (model_replay_1). The transport header already has a separate ack psn field, and the NAK must fill it like an ACK.

Rule 3 needs the device to keep, per connection, the psn of each frame whose write is in the replay buffer, so that the host's report can be turned into a psn. After a retrain, credits restart at the number of free entries in the host bridge's buffer, because writes taken before the drop may still be waiting there.

## 4 What the Model Leaves Out

- One connection and one host write per frame. A frame split into several writes is acknowledged after its last one, which the model does not separate.
- One fault per run. Losses of frames, acks and packets are unlimited.
- Time is not modeled. The 100 us bound for the watchdogs and the abort is not checked here.
- Credits for other classes, register traffic and the device's receive direction are not modeled.
- The liveness property asks that a good state can be reached from every state. A cycle that could always make progress and never does is not caught.
