# Transport Send Window: Head Compare, Acknowledged Psn, Failed Resend, Retry Timer

## 1 Causes and Fixes

**Head compare.** The acknowledged psn of the head's connection passes three registers (the acked_psn_table read, acked_value and the compare registers acked_differs and acked_behind), but frame_acked opened in the third cycle of HEAD_RUN. In that cycle the new head psn was compared with the acknowledged psn of the previous head connection, so a request could complete, and go-back-N could move past a frame, before the node had it. acked_settle and acked_fresh are replaced by acked_track, which follows each table read of head_conn through the three stages, so the compare is used from the fourth cycle. The other registered compares of the head (fault_at_head, the slot compares of the builder and of the failure recording) were read and are already blanked by head_stepped, fault_moved, slot_moved or head_slot_moved, or used only after acked_track.

**Acknowledged psn moved back.** transport_rx passed the ack field of every classified frame, NAKs included, and transport_tx wrote it into acked_psn_table unconditionally. A NAK's field lies 32 below the psn it asks for, so the entry moved back and the head never ended a failed request, which it does only while the entry equals the head psn. transport_rx now takes no ack from a NAK. transport_tx reads the entry of the ack's connection (taking the table's read port from the head for one cycle), and writes the ack three cycles later only if it is not behind the entry modulo 2^24. acked_track drops the borrowed read.

**Delivered psn given to other data.** A frame that had reached the node failed on a go-back-N resend after its key was invalidated. The failure was recorded, the head ended the request in error and the renumbering sweep gave its psn to the next request, which the node then dropped as a duplicate while the device completed it. A new table per connection (sent_psn_table, 64 x 24 bits) holds the psn after the last frame of an unbroken run that has passed to the MAC without an error. A failure of a frame below that psn is not recorded, so the request completes once the node acknowledges it, and a request ends in error only from its first frame that never left. The rule is the new row of the failure table in the specification, section 5.

**Retry timer.** retry_timer restarted only at a head load, on ack progress and at a rewind, so it counted the payload read of the head frame and every frame queued ahead of it in the frame queue and the MAC transmit FIFO, and the node's ACK waiting in the receive FIFO behind the node's WRITEs. The timer now also restarts at the last beat of every data frame, stands still while a frame is queued or being emitted, waits MAC_DRAIN_US (35 us) for the MAC transmit FIFO to empty, and does not count a microsecond in which the receive path held back a frame from the node. The acknowledgement time that the device tolerates is derived in the specification, section 12.7 (190 us, 30 us with SIM_SHORT), and the interface specification, section 6, now gives 190 us.

## 2 Reproductions

The faults were reproduced with scenario files kept outside the repository, on a private copy of the testbench with five additions: an open step for a second connection at a given or random psn, sends on a given connection and a held doorbell, a node that delays its ACKs by a set time, a node whose NAK carries an ack 32 below its psn, and checks that fail when a send completes before the node has taken all of its frames, when a psn the node has taken arrives again with other data, and when a node counter exceeds a limit. Each check was seen to fail on the tree before the change, commit 84d9884. The runs used seed 1 and the shortened timers.

The scenario files are listed below with what each drives.

| Scenario | Input |
|---|---|
| window_head | every port, connection 1 at psn 100 x port and connection 2 at a random psn, 10 batches of 12 signalled sends of 22 to 2,000 bytes, one doorbell per port and batch |
| window_head_drop | as window_head with 7 batches, a 2 us PHY drop of port 3 3 us after the first doorbells and a 2 us host link drop 2 us later |
| nak_back | port 0, four rounds on new connections at random psns: three sends on key A, the invalidate of A, three sends on key B, one doorbell; the node's NAK carries an ack 32 below its psn |
| nak_back_rising | nak_back with the psns 0x100000 to 0x400000, so that the head compare of each round cannot meet the previous connection |
| sent_psn | port 0, a 2,000-byte send on key A and a 910-byte send on key B, A invalidated 25 us later, the node holding every ack for 200 us |
| retry_slow_ack | port 0, connection 2 at psn 0xFFFFFB, 25 sends of 1,500 to 4,000 bytes, the node acking 24 to 26 us after each frame |
| retry_line_rate | the rate test at 1,518 bytes on all four ports both ways, shortened timers, 1 ms after 100 us |

retry_slow_ack was first run with the node acking 15 to 20 us and then 19 to 20 us after each frame, and both passed on the tree before the change, so the case of the fault (an ack 0.4 us after the time-out) was not met on seed 1. The delay was raised to 24 to 26 us, within the 30 us that the device now tolerates on the shortened timers. The results are listed below.

| Scenario | Before | After |
|---|---|---|
| window_head | 12201 passed, 10 failed: 10 sends of 1,200 bytes on port 3, connection 1, completed before the node had their frame | 12215 passed, 0 failed |
| window_head_drop | 5664 passed, 12 failed: 12 sends on ports 0 and 3 completed before the node had their frame | 5670 passed, 0 failed |
| nak_back | 18768 passed, 6 failed: the first send of A completed (kind 0) before its frame was refused, then 5, 11, 17 and 23 sends never completed, 400 NAKed frames at the node, 0 of 12 error completions | 6072 passed, 0 failed, 12 error completions |
| nak_back_rising | 15802 passed, 4 failed: the third send of A in the second round never ended, 4, 10 and 16 sends never completed, 297 NAKed frames, 5 of 12 error completions | 6072 passed, 0 failed, 12 error completions |
| sent_psn | 2587 passed, 6 failed: psn 0x000000 sent five times with the 910 bytes of B after the node had taken the first frame of A under it, A ended in error | 2171 passed, 0 failed, both sends completed normally, 2 resent frames taken as duplicates |
| retry_slow_ack | 21809 passed, 1 failed: 89 acknowledged frames sent again, idle at 1,692 us | 9781 passed, 0 failed, no frame sent again, idle at 860 us |
| retry_line_rate | 123533 passed, 16 failed: 52 to 56 frames resent per port, sends 25.84 to 30.76 % of line rate | 112785 passed, 4 failed: no frame resent, sends 94.74 to 97.20 % |

The four checks left in retry_line_rate are the send rates. The transmit wire of every port was 99.31 to 100.61 % busy, and the difference is standalone ACK frames (68 of the 145 frames on port 0), which the 2 us ack delay of the shortened timers calls for. The full-timer rate run was not made. The port 0 lines of retry_line_rate are given below.

```
before  tb_top: rate    0  out     149      21   99.58   25.84       -         -            -     -       56
after   tb_top: rate    0  out     145      77   99.31   94.74       -         -            -     -        0
```

## 3 Checks of the Tree

The checks below ran on the final tree with the repository's testbench. The scenarios of section 2 were run again on it with the same results, figure for figure.

| Check | Result | Wall time |
|---|---|---|
| `make sim` | ci: 4474 passed, 0 failed (`sim: ok   ci`) | under 1 min |
| `make -C tb tests JOBS=2` | 77 passed, 0 failed, 1 with listed known failures (send_range_tail, 12 failed checks, all listed) | 5 min 39 s |
| `make -C tb seeds FIRST=1 LAST=20 JITTER=1 JOBS=2` | 20 passed, 0 failed of 20 | 1 min 8 s |
| `make -C tb seeds FIRST=21 LAST=100 JITTER=1 JOBS=2` | 80 passed, 0 failed of 80 | 4 min 19 s |
| `make lint` | 0 modules failed | under 1 min |
| `make ooc UNIT=transport_engine`, seed 1 | 126.01 MHz, PASS at 107 MHz | 59 s |
| `make ooc UNIT=transport_engine SEED=2` | 127.10 MHz, PASS at 107 MHz | about 1 min |

The send_range_tail failures are the node model's, which matches a send to one frame only, as before the change. The first out-of-context run, on the first version, gave 105.04 MHz (FAIL at 107 MHz) on seed 1, with the worst path from the new table's output through the psn subtract into frame_at_sent. The table output is now registered before the compare, and the equality no longer goes through the subtract. The worst path of both final runs is in transport_host (sq_base to sq_to_wrap). The seed 1 line is given below.

```
Info: Max frequency for clock 'clk': 126.01 MHz (PASS at 107.00 MHz)
```

The cell counts of the engine synthesized alone, before and after the change, are listed below.

| Tree | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| 84d9884 | 3,053 | 551 | 98 | 3,016 | 10 |
| changed | 3,145 | 590 | 98 | 3,169 | 11 |

## 4 Not Run or Open

* The frames of a send whose key is invalidated after the frame was lost on the wire (for example in the MAC transmit FIFO at a PHY drop) cannot be sent again, and the head of the port waits on them, resending at every time-out (specification, section 14). No run has shown it.
* The retry timer does not run while the port keeps handing frames to its MAC or while the host link holds back its receive path, so a lost last frame of a connection waits for the node's NAK or for the port to fall idle, at most until every request of its window (32) has been sent. No run has measured that wait.
* The full-timer build was not made, so neither `make rates` nor a scenario on the released timers was run. The 190 us figure for those timers is derived only.
* The ack check takes the acked_psn_table read port for one cycle and relies on acks being at least six cycles apart. No testbench assertion checks that spacing.
* sent_psn_table adds one block RAM per engine, four in the design, against 201 of 208 DP16KD in use at the last place and route, and the engine grows by 92 LUT4 and 153 flip-flops. `make units`, `make depth` and full-design synthesis were not run.
* The scenarios ran on seed 1 only, on the private copy of the testbench described in section 2, which is not part of the repository.

## 5 Renumbered Frames, Late Duplicates and the Line-Rate Case

Three cases written from the fault descriptions failed on the tree of sections 1 to 4 (commit b1bae14, seed as pinned in each case). A private copy of the testbench with a print of the port 0 transmit engine's issues, rewinds, head states and frame ends gave the sequences below. The prints are not part of the repository.

**Frames built under given-back psns.** In window_inval_renumber the three sends of the dead key fail one after the other, and each failure gives the psns back and increments the numbering. The frames of the live key that were already built under the old psns (psn P+2 with numbering 1, P+1 to P+3 with numbering 2) were still emitted without an error, so the node saw four gaps and sent a NAK. That NAK rewound the port after the renumbered frames P to P+2 had been queued, so each was sent twice. The second copies left the MAC transmit FIFO after the requests had ended and reached the node during the next round, as "psn 2118781 on connection 5 sent again". The emitter now closes a data frame with an error beat when its numbering differs from the current one (frame_stale), so the MAC drops it. The renumbering always requests a rewind from the head, which builds the frame again. The error beat is not taken as a failure (error_beat already requires the current numbering) and does not move sent_psn_table. The rule is added to the specification, section 5.

```
DBG 271460000 frame_end conn 5 psn 2118783 va 000082900000 err 0 slot 3 at_sent 0
DBG 279147500 nak conn 5
DBG 279160000 rewind_apply head_slot 3 head_psn 2118781 cursor_slot 6 fill 6
DBG 301672500 frame_end conn 5 psn 2118781 va 000082900000 err 0 slot 3 at_sent 0
DBG 307935000 retire slot 3 psn 2118781
```

**Resend reaching the node after the completion.** In window_rewind_dead_key, round 2, the NAK on connection 8 rewound the port from the head (slot 4, connection 7, its ack held 30 us by the node). The resend of connection 7's second send passed to the MAC at 343.36 us, the request ended at 353.57 us, and the copy reached the node at 358.89 us. The node took it as a duplicate with the bytes it had taken under that psn. This is the go-back-N resend of the specification, section 5 (frames of other connections included, taken as duplicates), and a frame handed to the MAC can wait behind up to four frames in its transmit FIFO (section 12.4). The node model judged every frame of an ended request as a fault, which contradicts that rule. It now skips the check only for a duplicate psn that repeats the bytes taken under it. A frame of an ended request under a new psn, or a duplicate with other bytes, still fails. The device was not changed for this case.

**Line rate.** window_line_rate measured 16 frames in the 200 us window on ports 0 and 2 (98.43 %) and 15 on ports 1 and 3 (92.28 %), against 93.75 % allowed. Under SIM_SHORT the 2 us ack delay sends standalone ACK frames on the device's transmit wire, and the interface specification, section 1, leaves SIM_SHORT rates unspecified. The case is moved to the full-timer build as rate_window_1518 (`make -C tb rates`), with its rate, duplicate and completion checks. The sends left at the end were not stuck. The feed keeps up to 56 sends posted per port (RING_SIZE - 16, plus a batch of 8), which is 689 us of wire time at 12.3 us a frame, and the case waited only 500 us. Run with a 1,500 us wait on the shortened timers, every port completed its 72 sends with no duplicate or gap, and the longest completion took 745.4 us from posting. The rate case waits 1,000 us.

The results are listed below.

| Case | Before | After |
|---|---|---|
| window_inval_renumber | 4979 passed, 14 failed: psns 2118781 to 2118783 and 11752261 to 11752263 sent again after their requests ended, 6 duplicates, 23 gaps | 3834 passed, 0 failed: 0 duplicates, 0 gaps, 0 NAKs, 12 error completions |
| window_rewind_dead_key | 2968 passed, 1 failed: psn 2614089 on connection 7 of an ended request | 2968 passed, 0 failed |
| window_line_rate, shortened timers, 500 us drain | 48908 passed, 10 failed: ports 1 and 3 at 92.28 %, 13 to 15 sends per port left | moved to rate_window_1518 |
| same, shortened timers, 1,500 us drain (diagnostic) | 54858 passed, 2 failed: ports 1 and 3 at 92.28 %, 72 of 72 sends completed per port | - |
| same, full timers, 500 us drain (diagnostic) | 97468 passed, 8 failed: 98.43 % on every port, 12 to 14 sends per port left | - |
| rate_window_1518, full timers, 1,000 us drain | 102298 passed, 0 failed on b1bae14 (98.43 % on every port, 72 of 72 sends per port) | not run on the changed RTL |

After the change, `make -C tb tests JOBS=2` gave 96 passed, 2 failed, 1 with listed known failures (send_range_tail). The two failures are window_head_random_state, which stops before reset on random initial values, and window_head_host_retrain, whose 16 failed checks are all "byte ... outside a frame". `make lint` reported 0 modules failed. `make ooc UNIT=transport_engine` gave 104.50 MHz on seed 1 (FAIL at 107 MHz) and 107.05 MHz on seed 2. The same flow on the b1bae14 engine gave 110.44 MHz and 106.94 MHz, and the worst path of all four runs is in transport_host (sq_base to page_clamp), which the change does not touch. rate_window_1518 was not run on the changed RTL, and `make sim` and `make -C tb seeds` were not run after the change.
