# Fence Protocol Model

## 1 Model

model/fence_protocol.m is a Murphi model of the messages that registration, invalidation and fencing exchange between the driver, the host bridge, the host link and the device. The device side holds the key contexts with their pending bits, the global epoch E, the pending invalidate queue, the retired-through epoch, the SRAM translation table, the registration engine and one mover with its slice. The host side holds the host bridge's class queues in arrival order and a driver that registers keys, invalidates them, reads REG_RESULT and frees table regions and pages when their retire reaches it. A message that arrives in a state that does not expect it stops the checker with an error.

The sizes are the smallest at which requests collide. They are listed below.

| Item | Size |
|---|---|
| Keys, table regions, host pages | 2 each (scalarsets) |
| Epoch | 3 bits, wraps, half range 4 |
| Pending invalidate queue | 2 |
| Invalidates open at the driver | 2 |
| Generation | 1 bit |
| Slices | 2: slice 0 in full (fills, two-packet DMAs, teardown), slice 1 holds a stamp only |
| Device to host link (replay buffer and wire) | 1 packet |
| Host bridge credits | posted 1, completion 1, retire 1 |

The checks are listed below. Ownership and data are judged where a write executes at host memory and where a fill returns, against a record of which registration owns each page.

| Check | Kind |
|---|---|
| No write touches a page after the retire that freed it reached the driver | error in the host bridge |
| No write touches a page under another registration | error in the host bridge |
| A fill returns the entry of the DMA's own registration | error in the slice |
| Every slice distance stays below half the epoch range | invariant |
| E counts the invalidates the device accepted | invariant |
| With no invalidate pending, the retired-through epoch is E - 1 | invariant |
| The driver's retired-through epoch trails the device's by less than half the range | invariant |
| The pending bit is set while an invalidate of its index is queued | invariant |
| From every state, every fence retires, its retire reaches the driver and every registration ends | liveness |

The link can drop in every state, so a state with no rule enabled never occurs and the checker's deadlock detection cannot fire. The liveness property takes its place.

## 2 Runs

The model was generated with rumur 2025.02.02, compiled with `cc -O2 -mcx16` and run on two threads through `make -C model`. The results are listed below.

| Run | States | Time | Result |
|---|---|---|---|
| fence_protocol | 1,859,120 | 56 s | pass |
| fence_read_retired (RETIRED reads added, liveness dropped) | 9,609,664 | 145 s | pass |
| fence_duplicate_hold (second invalidates of a pending key, slice 1 idle, one-packet DMAs, liveness dropped) | 12,717,780 | 159 s | pass |

The default run fired 11,423,910 rules and reached every cover property: epoch wrap with a fence open (205,632 times), retrain with fences open, registration refused, registration aborted, a key registered again after its retire, and a fence that retired a batch. Some lines of its report are shown below.

```
	cover "epoch wraps with a fence open" hit 205632 times
	cover "fence retires a batch" hit 10560 times
trying to prove remaining liveness constraints...
	 1830745 constraints remaining
Status:
	No error found.
	1859120 states, 11423910 rules fired in 56s.
```

## 3 Counterexamples and Rules Decided

Each rule below is a constant of the model. `make -C model mutants` turns each one off in a copy and requires the checker to stop on the error named in the table. The scenario of each counterexample is kept in tests/cases/model_fence_protocol_<n>.txt, where n is the rule number.

| # | Rule | Constant | Error without it |
|---|---|---|---|
| 1 | The host bridge delivers a RETIRE only after every memory request ahead of it in link order has executed. | HOST_ORDERING | page touched after its retire reached the driver |
| 2 | That order includes requests the bridge received before a retrain. | HOST_ORDER_ON_RETRAIN | page touched after its retire reached the driver |
| 3 | The retired-through epoch is the first packet after every retrain. | RETIRE_AFTER_RETRAIN | liveness: a blocked driver never sees its retire |
| 4 | The key context is written only after the SRAM has acknowledged every entry write. | REG_WAIT_ACK | DMA took the translation of another registration |
| 5 | REG_RESULT of an aborted registration reads busy until its open SRAM writes are acknowledged. | REG_RESULT_AFTER_DRAIN | registration started while the engine is busy |
| 6 | After an abort a slice takes no new lookup until every fill issued before the abort has returned. | FILL_DRAIN_ON_ABORT | fill response with no lookup waiting |
| 7 | A DMA torn down with a fill open keeps its stamp until the fill returns. | TEARDOWN_WAITS_FILL | fill response with no lookup waiting |
| 8 | Every invalidate is executed exactly once across a retrain. | INVAL_EXACTLY_ONCE | retired-through at the driver trails the device |
| 9 | The stamp is held until the last packet of the DMA passes the arbiter. | RELEASE_AT_LAST_PACKET | DMA took the translation of another registration |
| 10 | The pending queue stays below half the epoch range. | EPOCH_MOD 4 with a queue of 2 | slice distances within half the epoch range |
| 11 | A RETIRED read response waits for earlier memory requests like a RETIRE. | HOST_ORDERING_READS | page touched after its retire reached the driver |
| 12 | The driver keeps the newest retired-through it has seen. | DRIVER_KEEPS_NEWEST | retired-through at the driver trails the device |
| 13 | An invalidate of a pending index is held, with the invalidates behind it, until the bit clears. | HOLD_PENDING_INVAL | pending bit set while its invalidate is queued |

The mutant runs of the last `make -C model mutants` are listed below (23 copies, exit 0). The state counts are those explored when the checker stopped, and they vary from run to run with thread timing.

| Copy | States | Time | Stopped on |
|---|---|---|---|
| fence_host_order | 23,054 | 1 s | page touched after its retire reached the driver |
| fence_order_retrain | 25,319 | 0 s | page touched after its retire reached the driver |
| fence_retire_resend | 540,720 | 18 s | liveness "fences and registrations drain" |
| fence_reg_ack | 3,772 | 0 s | DMA took the translation of another registration |
| fence_reg_drain | 219 | 0 s | registration started while the engine is busy |
| fence_fill_drain | 501 | 0 s | fill response with no lookup waiting |
| fence_teardown | 111 | 0 s | fill response with no lookup waiting |
| fence_inval_once | 68,407 | 1 s | retired-through at the driver trails the device |
| fence_release_last | 109,063 | 1 s | DMA took the translation of another registration |
| fence_epoch_range | 27,508 | 0 s | slice distances within half the epoch range |
| fence_read_order | 27,972 | 0 s | page touched after its retire reached the driver |
| fence_keep_newest | 1,588,651 | 20 s | retired-through at the driver trails the device |
| fence_hold_pending | 4,439 | 0 s | pending bit set while its invalidate is queued |

The first expectation written for fence_inval_once was an ownership error, and the copy stopped earlier on the invariant instead. The invalidate executed twice moves E ahead of the driver's own count. Every later epoch that the driver waits for is then too low, and it would free pages early, but the copy stops on the invariant before it gets there. The expectation was changed to the invariant.

Rules 6 and 13 were found while the model was written. The first version flipped a 1-bit abort generation on each abort and dropped fills by generation alone. Two host link drops within one fill latency brought the generation back to the value of an open fill, which then reached an idle slice (model_fence_protocol_6). The pipeline model found the same fault with its own abort generation. The first version also let a second invalidate of a pending index through, and the retire of the first cleared the pending bit with the second still queued (model_fence_protocol_13). The pipeline model reached the same rule.

The retired-through epoch names the newest retired invalidate, so it reads E - 1 (all ones after a core reset) while nothing is pending. Rules 5 to 8, 12 and 13 are not stated in the architecture, and rule 6 goes beyond its abort generation. Rule 8 needs the device to report, at training, the last sequence number it accepted from the host, as the host does for the device. Rule 12 follows from a retire and a RETIRED read response travelling in different classes, so they can reach the driver out of order. A register read that the device took and whose response was lost in a link drop fails at the host bridge, and the driver reads again.

## 4 What the Model Leaves Out

The default configuration had to be cut to finish within five minutes. The first full version (two slices in full with reads, RETIRED reads, a second invalidate of the same key and a link of three packets) passed 60 million states in 300 s without finishing, and the liveness pass was the slowest part. The cuts are listed below.

- Slice 1 holds a stamp and nothing else, so the fence sees two low-water marks, but only slice 0 sends packets. Host reads and the non-posted class are not modeled, and their ordering rule is the same as for writes.
- RETIRED reads are checked for safety only, in the fence_read_retired copy (9.6 million states). They are off in the default run.
- A second invalidate of a pending key is checked for safety only, in the fence_duplicate_hold copy, with slice 1 idle and one-packet DMAs. The same copy with two-packet DMAs passed 12.4 million states in 280 s on one thread without an error and without finishing, so later lookups and teardown together with a second invalidate are unchecked here.
- The translation cache, the hub pipeline and the bus are not modeled. A lookup reads the context and E in one step. The pipeline model covers them.
- A link drop and its retrain are one step, and a PHY drop is not modeled apart from it, because both abort the slices the same way.
- The page-list fetch of a registration is folded into REG_GO, and each registration maps one page.
- The 32-bit retired-through epoch at the host is stood in for by a flag on each retire value in flight, set when the driver has passed it.
- The liveness property asks that a good state can be reached from every state. A cycle that could always make progress and never does is not caught.
