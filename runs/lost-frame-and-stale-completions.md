# Lost Frame of a Dead Key and Completions of the Session Before Last

## 1 A Lost Frame Whose Key Is Invalidated

A send whose only frame left the device and was lost on the wire, with its
key invalidated before the resend, held its connection for ever. Every
resend failed its lookup and was dropped at the MAC, and transport_tx
records the failure of a frame only when its psn is at or above the end of
the unbroken run of frames that left, so the head waited for an
acknowledgement that the node could not give. The next send's frame drew
one NAK and was then resent every 78 us as out of order.

The node's NAK of psn P now moves the end of that run back to P when P is
not yet acknowledged and no copy of P has left after a frame of its
connection with a higher psn since the end was last set or moved back.
Every copy of P then reached the node ahead of the frame that drew the NAK,
so the node took none of them. The sent-psn table carries a clean span of
up to 2,047 psns per connection for this, 36 bits wide in the same block
RAM, and every frame that leaves out of turn cuts it. The next failed
resend of P is then recorded as a failure of a frame that never left, and
the request ends in error and gives its psns to the next request. A
time-out alone gives nothing back, because the node may have taken P and
lost its ACK, and the next request's data would then be taken as a
duplicate.

## 2 Completions of the Session Before Last

host_rx_router dropped a host completion only when its tag's session bit
differed from the current one. The bit comes back after two drops, so a
completion owed from the session before last reached its requester: a
registration at a free index was refused, and a send carried another
send's bytes.

The router now keeps every read that passed the arbiter with its arbiter
count until its last completion. At the link rise the open reads are
settled against the host's report of accepted packets, one a cycle per
requester while completions wait. An accepted read joins its requester's
owed count and a later one is forgotten. While a requester's owed count is
above zero, each of its completions is dropped, and each last completion
lowers the count. The testbench's host bridge now answers every read it
accepted across a retrain, as the host bridge rules require. Before, it
dropped its queued and unacknowledged completions at the drop.

## 3 Results

The new cases and the checks of commit 8171b55 are listed below. The cases
were written from the fault description, apart from the mends, and all
four failed on commit aee328d.

| Check | aee328d | 8171b55 |
|---|---|---|
| window_lost_inval_nak | fail, no completion 127 us after the doorbell | pass |
| window_lost_inval_timeout | fail, no completion 127 us after the doorbell | fail (listed), the lost send ends in error 177.4 us after its doorbell |
| link_stale_cpl_register | fail, registration of index 61 refused | pass |
| link_stale_cpl_mover | fail, a WRITE carries an old completion's bytes | pass |
| Directed set | 96 of 99 pass | 99 of 103 pass, 3 listed, window_head_random_state failing |
| CI scenario, seeds with varied latencies | 100 of 100, seeds 1 to 100 (6ab0a20) | 39 of 40, seeds 1 to 40, seed 13 failing |
| Bounds, shortened timers | the three listed failures (5310775) | the same three listed failures, four passing |
| Unit testbenches | 6 of 6 | 6 of 6 |
| transport_engine out of context, seed 1 | 124.84 MHz (6ab0a20) | 126.18 MHz |
| Synthesis LUT4, CCU2C, DP16KD | 49,429, 7,670, 205 (5310775) | 50,638, 7,974, 205 |

window_lost_inval_timeout posts its next send 150 us after the
invalidate, so the lost send ends only when that send's frame draws the
node's NAK. Its bound of 127 us assumes that the time-out ends it, which
section 1 rules out, and the case stays in as a listed failure.

```
FAIL 430540000: ../tests/cases/window_lost_inval_timeout.txt:28: port 0 send wr_id 2 has no completion 127 us after its doorbell, expected kind 2
tb_top: window port 0 frames taken 3, duplicates 0, gaps 1, NAKs 1, dropped 1, sends completed 4, completion mean 57.3 us max 177.4 us
```

The added logic is mostly the router's open-read rings (16 places of 16
bits for each of nine requesters, in LUT RAM) and its owed counts, and the
NAK judge of each transport engine.

Seed 13 of the CI scenario fails after the forwarded clock is stopped at
305.35 us. A send of port 2 posted at 301.59 us never completes, the port's
transmit path stops behind it, and the node resends its own WRITEs every
30 us without an acknowledgement. The seed fails the same way on the
router change alone and passed on the transport change alone, so the owed
count of port 2's transmit mover is the likely cause. It is not traced.

```
FAIL 718890000: 12 node WRITEs never acknowledged
FAIL 718890000: 1 posted sends never completed
tb_top: port 2 send wr_id 8 (DMA 84, outcome OUTCOME_PASS) has no completion
```

## 4 Not Run

The replay model does not hold the NAK rule of section 1, and `make model`
was not run. The rate runs, the epoch wrap, place and route, coverage, the
gate-level smoke test and the four-state run were not rerun on these
changes. Only seed 1 of the new cases was run.
