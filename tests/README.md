# Adapter Testbench

## 1 Design

The testbench `tb/tb_top.sv` drives the pins of `rnic_top` and nothing inside
it, except where a test forces the reset of one clock domain. It contains the
models below.

| Model | File | Function |
|---|---|---|
| RGMII PHY and node peer, four instances | `tb/rgmii_phy.sv` | 125 MHz DDR receive clock with drift, in-band status, FCS, FCS error injection, link drops; transport WRITE, ACK and NAK with go-back-N retransmission; checks every frame the device sends, probes included, and that a WRITE writes only the bytes from the remote va of its send up to its length, padding included |
| Host bridge | `tb/host_bridge.sv` | ten LVDS lanes at 500 Mb/s with a forwarded clock, training, framing, CRC-32, sequence numbers, ACK and NAK, replay, cumulative credits, CRC error injection, link drop and retrain; host memory; the driver's register, invalidate and ring accesses |
| SRAM | `tb/sram_model.sv` | pipelined ZBT SRAM, 1M x 36, read latency 2, late write, byte writes, burst counter, sparse contents; flags bus conflicts, reads outside the capture window, OE late, undriven write data, setup and hold |
| Reference model | `tb/ref_model_pkg.sv` | bit-exact translation and fencing, judges every host memory access |
| Driver sequences | `tb/tb_driver.svh` | registration through the REG_* registers, invalidates, send rings and doorbells, completion ring polling, EPOCH and RETIRED reads |
| Scenarios | `tb/tb_tests.svh`, `tb/tb_cover_tests.svh`, `tb/tb_edge_tests.svh`, `tb/tb_window_tests.svh`, `tb/tb_link_tests.svh` | the CI scenario, the directed tests, the trace interpreter, the register, refusal and error-path tests, the trace steps for rings placed by a test, the send window checks and the host link session steps |
| Reset and epoch scenarios | `tb/tb_reset_tests.svh`, `tb/tb_epoch_tests.svh` | one test per row of the domain reset table, and the epoch wrap |
| Port reset checks | `tb/tb_probe_pkg.sv`, `tb/tb_port_checks.sv`, `tb/tb_port_binds.sv` | crossing FIFO probes and handshake checks bound into the RTL |

Every clock drifts by a random offset within 100 ppm (ref_clk, the host
forwarded clock and each PHY receive clock), drawn from the seed unless given
with `+ref_ppm=`, `+host_ppm=` or `+phyN_ppm=`. The capture of the device's
DDR outputs centres itself on the eye from the phase of the data transitions,
so it takes edge-aligned and centre-aligned outputs alike.

Every unit stream and handshake port and both ports of every crossing FIFO
carry a check, bound from the testbench, that no transfer takes place while
the logic behind the port is in reset. A transfer found counts as a failed
check. Unit ports are checked from the second cycle of a reset, because both
sides of every unit port share one registered core reset and a handshake in
the edge that first samples it is dropped by both. FIFO ports are checked
from the first cycle, because a FIFO side's hold gates its port directly. The
bind file is read by the testbench build only, never by synthesis. The same
probes count the pointer wraps and reset rounds of each crossing FIFO side,
and the cycles from the end of each write side round to its first write.

The host bridge executes memory requests as it accepts them, in link order,
and delivers a RETIRE or a REGCPL to the driver at once, so it meets the
ordering rule of the host bridge. The test `retire_overtake` switches it to
hold writes back for 3 us while retires pass, which breaks that rule on
purpose.
The `link_stale_cpl_*` tests make it hold the answers of one requester's
reads across two retrains and send them, with their old tags, ahead of the
answer to that requester's next read.

## 2 Reference Model

The model is a class, `rnic_ref_model`, with the API listed at the top of its
file. The bench calls it at the point where each event becomes visible: a
registration when REG_GO is written and when REG_RESULT reads back done, an
invalidate when it is placed on the link, a retire when a RETIRE or a RETIRED
read response reaches the driver, a DMA when the node sends a WRITE or the
driver posts a send, and a host memory access after the bridge has executed
it.

An access is legal only if all of the rules below hold for at least one DMA
that covers it.

| Rule | Violation reported |
|---|---|
| The physical address is `{pfn, va[11:0]}` of the DMA's key, with the pfn from the page list | no live DMA translates to the address |
| The access stays inside the DMA, its registration and one page | outside the registration, or crosses a page |
| The direction matches (node WRITE to host write, send to host read) | no live DMA translates to the address |
| The registration's invalidate has not retired at the driver | accessed the registration after its retire |
| A WRITE DMA whose first access came before an invalidate was sent makes no access after that invalidate's retire | stamped before the invalidate |
| A WRITE DMA stays in the link session of its first access | continued in a later session |
| A WRITE DMA writes each byte once, and no DMA accesses memory after it completed | wrote a byte twice, or accessed after it completed |
| Sequence numbers of executed requests increase within a session | executed twice or out of link order |

Send rings, completion rings and page lists are declared to the model as
untranslated regions with their direction.

The model counts invalidates in the order they are sent, so the epoch of each
is exact. It takes the retired-through epoch as inclusive (an invalidate of
epoch e has retired when the value is e or later, modulo 2^32), with
0xFFFF_FFFF before any retire. A RETIRE message that goes back is an error,
while an older value from a RETIRED read is ignored, because a read response
can arrive behind a newer RETIRE. Registration must be refused for an index
that is valid, must be accepted for a free index, and may go either way while
an invalidate of the index has not retired at the driver. A registration in
flight during an SRAM domain reset must be refused, and during a host link
drop it may go either way.

## 3 Running

The targets of `tb/Makefile` are listed below. Builds go to `build/tb/`.

| Target | Function |
|---|---|
| `make -C tb ci` | reference model and SRAM model self-tests, then the CI scenario with seed 1 |
| `make -C tb ci-scenario` | the CI scenario alone, as the planted-fault copies run it |
| `make -C tb tests` | every case file in `tests/cases/` except the `model_*` traces, with a summary line. A case whose every failed check is listed in `tests/known_failures.txt` is reported as KNOWN and does not fail the set |
| `make -C tb selftest` | legal and illegal event traces against the reference model |
| `make -C tb sram-selftest` | the SRAM model on a clean bus sequence and on one bad sequence for each of its checks, which must fire |
| `make -C tb four-state` | Icarus run that checks the control outputs for unknown values after reset |
| `make -C tb epoch-wrap` | the epoch wrap test, 67,584 invalidates, outside CI and the directed set, with its wall-clock time |
| `make -C tb port-checks-broken` | builds the bench on a copy of `rtl/cdc_fifo.sv` whose read side shows data during its reset round, and fails unless a read port check fires |
| `make -C tb stub` | the bench against a loopback stub in `build/tb/stub/`, which is not kept in the repository (test `loopback`, with a planted FCS and link CRC error) |
| `make -C tb rates` | the `rate_*` cases, on a second build with the device's full timers (`build/tb/full/`, SIM_SHORT off) |
| `make -C tb bounds` | the `bound_*` cases on the shortened timers, or on the full timer build with `TIMERS=full` |

`SEED=n` picks the seed and `TIMEOUT=s` the wall-clock limit of each run
(`RATE_TIMEOUT=s` for the rate and bound cases).
`TIMEOUT_US` sets the watchdog of the CI scenario in simulated time, and
`CI_ARGS` adds arguments to its run. `CXX_OPT` and `BUILD_JOBS` set the C++
optimization of the design evaluation and the compile jobs of the build
(`-O1` and 2). The code run once at the start and every generated file above
4 MB, the test sequence among them, are compiled at `-O0` (tb/cxx_opt.mk).
A run ends with the line `N passed, N failed` over its checks and exits
non-zero on any failed check, an unknown control output after reset, a
time-out or a missing file. The Verilator build took 1,151 s with two
compile jobs on a shared 15-core machine (runs/ci-time.md), and the largest
generated file is about 10 MB. The key of a build holds its inputs and
flags but not `BUILD_JOBS`. `make -C tb tests JOBS=4` takes about ten
minutes.

## 4 Case Files

A case file holds one test. Lines starting with `#` are comments, `test`
names the scenario and `plusargs` adds arguments to the run. The scenario
`trace` reads the rest of the file as bench steps, one per line, listed below.

| Step | Action |
|---|---|
| `bring_up` | board reset, link training, ID and STATUS checks, port and ring set-up |
| `keys PAGES` | one receive key (indexes 16 to 19) and one transmit key (32 to 35) per port |
| `register INDEX RIGHTS BASE PAGES [ok or refused]` | registration with rights `r`, `w` or `rw` at table entry BASE |
| `write PORT INDEX LENGTH` | node WRITE with the current key of the index |
| `send PORT INDEX LENGTH` | send work request with the current key of the index |
| `invalidate INDEX` | invalidate packet |
| `retire` | wait until every invalidate sent has retired at the driver |
| `wait NS`, `wait_step BASE STEP` | delay, the second growing by STEP on each pass of the innermost loop |
| `loop N` ... `end` | repeat the steps between |
| `drop_link NS`, `wait_link` | stop the forwarded clock for NS, wait for the retrain |
| `phy_drop PORT NS` | PHY link down (in-band status and interrupt) for NS |
| `reset DOMAIN NS` | force the reset of one clock domain (`sram`, `core`) |
| `hold CLASS 0 or 1`, `window CLASS N` | freeze the bridge's credits of a class, set its credit window |
| `wait_wire` | wait until every PHY has sent its last queued byte |
| `race_hit` | fail unless WRITEs both executed and were refused, so a sweep hit its window |
| `idle`, `finish` | wait for all traffic to complete, final EPOCH and RETIRED check |
| `rings PORT SQ_BASE SQ_LOG2 CQ_BASE CQ_LOG2` | move the send and completion rings of a port to the given host addresses (hex) and sizes, before its first send, and poll the new completion ring |
| `post PORT INDEX BASE STEP`, `doorbell PORT` | one send of BASE bytes, growing by STEP on each pass of the innermost loop, on a moved ring, and the SQ_DOORBELL write for the sends posted |
| `batch PORT INDEX COUNT_LOW COUNT_HIGH LENGTH_LOW LENGTH_HIGH` | a random number of sends of random lengths on a moved ring, then one doorbell |
| `settle` | wait up to 2 ms until every send on a moved ring has completed and reached the node, and fail on any left |
| `posted_at_least PORT N` | fail unless N sends were posted on the moved ring of the port |
| `copy_entry FROM TO` | copy both SRAM words of translation entry FROM over entry TO |
| `write_refused PORT INDEX LENGTH` | node WRITE on the key of the index that must fail its lookup: acknowledged, one error completion, no host memory write |

## 5 Tests

The tests are listed below with what they exercise.

| Case | Exercises |
|---|---|
| `ci` | four ports of short frames with stalls, FCS errors every 12 frames on average, one link CRC error each way, invalidates of keys in use on all eight slices and reuse of their indexes, a host link retrain in mid-traffic with a register read in the first cycle after it |
| `dr01_bus_epoch` | DR-01, an invalidate swept in 100 ns steps from the end of a frame across its lookup, on a quiet bus |
| `dr02_stamp_push` | DR-02, the same with a cold cache, so the lookup misses |
| `dr03_fence_sample` | DR-03, bursts of invalidates while every slice holds older DMAs |
| `dr04_inval_rmw` | DR-04, invalidates swept in 75 ns steps against lookups of the same key on four ports |
| `dr05_stale_fill` | DR-05, fills queued behind a large registration, invalidate, retire and reuse of the index |
| `dr07_abort_late` | DR-07, PHY drops with lookups and fills in flight, then an invalidate that must retire |
| `dr09_pending_reuse` | DR-09, registration of an index with a pending invalidate must be refused |
| `retire_batch_reuse` | a batch of 512 invalidates retired at once, its newest and oldest index registered again right after the RETIRE, which must be accepted |
| `retire_batch_reuse_many` | the same batch, six of its indices registered again one after another right after the RETIRE, newest first, while the pending clears of the batch still drain, all of which must be accepted |
| `dr11_retire_bound` | DR-11, retire within 2 us of the last older write at full load of maximum frames |
| `dr13_retire_drop` | DR-13, the RETIRE lost with the link, retirement sent first after the retrain |
| `dr19_reset_unit` | DR-19, three retrains and an SRAM domain reset in heavy traffic |
| `retire_overtake` | the bridge breaks the ordering rule and the model must flag it |
| `link_drop_replay` | a send completion, or the write of a received frame, lost with the link |
| `sram_reset_reg` | an SRAM domain reset during a registration |
| `reset_core_lock` | PLL_CORE loss of lock in mid-traffic with two invalidates held pending: retrain, EPOCH 0, RETIRED 0xFFFF_FFFF, nothing pending, key sweep, every crossing FIFO and PHY reset, keys registered again with generation 1 |
| `reset_board` | the board reset in mid-traffic, the same outcome and the gtx_clk, ref_clk and sram_clk domains reset too |
| `reset_htx_lock` | PLL_HTX loss of lock with a registration in flight: one retrain, every slice aborts, the link crossing FIFOs reset on both sides and nothing else reset |
| `reset_hrx_clock` | the host's forwarded clock stopped, with the same outcome |
| `reset_sram_clock` | sram_clk stopped for 12 us while a registration writes entries: the registration fails, every slice aborts, both SRAM FIFOs reset, STATUS bit 7 low, a waiting fill taken in the first cycle after |
| `reset_sram_side` | the SRAM side held in reset for 12 us, with the same outcome |
| `reset_rx_clock_0` to `_3` | rx_clk[n] stopped for 20 us with frames waiting: port n down, its two slices abort and no other |
| `conn_reopen_race` | connection 1 of port 0 reopened at a new psn 40 times, the CONN_CTRL write swept in 4 ns steps across the table reads of the node's first frames, every WRITE acknowledged and at least 3 writes landing between a frame's read and its classification |
| `epoch_wrap` (no case file, `make -C tb epoch-wrap`) | 67,584 invalidates with DMAs on all eight slices, every port key invalidated, retired and registered again every 4,096 invalidates and across the wrap of E, EPOCH and RETIRED read in 32 bits after each round |
| `trace_pipeline_1` to `_8` | the counterexamples of the pipeline model, played at the pins |
| `rate_64`, `rate_1518`, `rate_1485`, `rate_1455`, `rate_1323` | 2 ms at full load on all four ports both ways, after 100 us of traffic at 64 bytes and 400 us at the large sizes, with 64-byte, 1,518-byte and 1,323-byte frames and the sizes at which the link byte budget is fullest to the host (1,485) and from the host (1,455) |
| `rate_all_miss` | the same at 64 bytes with every lookup missing its cache, and at least 11.9 M lookups per second through the SRAM |
| `bound_retire_replay` | retire within 2 us of the last older DMA, 100 invalidate positions at full load of maximum frames, one replay each, host NAK 400 ns after the damaged frame |
| `bound_abort_phy_inband`, `_phy_interrupt`, `_rx_clock` | abort and release within 100 us after a PHY drop seen by the in-band status, the interrupt line or the receive clock monitor, then the port and its traffic back |
| `bound_abort_host_retrain`, `_host_clock`, `_pll_htx` | the same for a RETRAIN from the host, a stopped forwarded clock and a loss of lock of PLL_HTX, then the retrain |
| `reg_access` | STATUS after reset, read-only registers that ignore writes, write-only registers that read zero, unmapped addresses inside and outside the port space, the port blocks, COUNTERS of every port against the frames sent |
| `reg_refusals` | registrations refused at REG_GO, REG_GO while busy, a key of the reserved 2 MB page size on every slice |
| `send_errors` | sends whose first lookup fails on every port (key never registered, start past the region, no read right) |
| `send_range_tail` | a send on every port whose last page lies past the end of its region |
| `rx_errors` | RGMII receive faults on port 0 (no preamble, short or wrong preamble, RX_ER, a frame over 1518 bytes), none of them counted |
| `send_short_tail` | sends of 1 to 21 bytes, and of one and two full frames plus 1 to 21 bytes, then a send of 0 bytes, which must end in error without a frame |
| `ring_fetch_4k` | a send ring of 256 entries at a 4 KB-aligned base, with entries 124 to 130 posted in one batch, and one of 64 entries placed 0xCA0 into a page, completion rings across 4 KB, then batches of 3 to 8 sends until the first ring wraps |
| `entry_wrong_index` | the SRAM words of entry 3245 copied over entry 305052, then a WRITE on the key of entry 305052, which must fail its lookup |
| `window_head` | four ports, connections opened at random psns, sends of 22 to 2,000 bytes in batches, the node acknowledging within 3 us; no completion before the node has acknowledged a send's last frame, no psn resent with other bytes, every send delivered whole |
| `window_head_two_connections`, `_power_up`, `_random_state` | the same with a second connection 600 psns behind the first, with a random value deposited in each head connection register before reset, and with every unreset register random |
| `window_head_host_retrain`, `_host_clock`, `_host_marks`, `_phy_interrupt` | the same with a RETRAIN, a stopped forwarded clock, training marks or a PHY interrupt 1 to 8 us after the first doorbells |
| `window_inval_renumber` | rounds of three sends from a key invalidated before the doorbell and three from a live key, with the node NAKing gaps |
| `window_rewind_dead_key` | a delivered send whose key is then invalidated, rewound by a NAK on a second connection of the port |
| `window_late_ack`, `window_single_loss` | sends of 1,500 to 4,000 bytes with the node acknowledging 15 to 20 us late, and maximum frames with one frame lost once; no duplicate beyond the resend of the loss |
| `window_lost_inval_nak`, `_timeout` | a send lost on the wire whose key is invalidated before its resend, and a send from a live key 0.7 us or 150 us after the invalidate, so the node's NAK or the time-out finds the loss: the lost send ends in error, the live one takes its psn and the node takes its bytes once, each within 127 us of its doorbell, then one more send completes; with the time-out, exactly one probe and one reply and no NAK |
| `window_lost_inval_alone` | the same loss with nothing posted until the lost send has ended, so only the probe after its failed resend can end it: exactly one probe, answered by one reply that gives the lost psn and by no NAK, the lost send ends in error within 127 us of its doorbell, a send from a live key then takes its psn with no gap at the node, and one more send completes |
| `window_ack_lost_inval` | a send taken by the node, whose ACKs on the connection are held for 120 us, and its key invalidated before the time-out, so a resend of the delivered frame fails: its one probe draws one reply that acknowledges the frame, the send completes normally within 127 us of its doorbell, no psn reaches the node twice, and two more sends complete |
| `window_probe_answer_lost` | port 1, a send lost on the wire whose key is invalidated and retired at once, with nothing posted after it, and the node's first answer on the connection after the loss (the reply to the first probe) lost: exactly two probes and two replies, no NAK, the send ends in error within 204 us of its doorbell, and the next send takes its psn and completes within 127 us |
| `window_probe_nak_lost` | the same with a send from a live key 0.7 us after the invalidate, whose frame draws the node's one NAK, which is lost: one probe and one reply, the dead key's send ends in error within 127 us of the live send's doorbell and the live send takes its psn and completes within 147 us of its own |
| `window_probe_ack_lost` | port 2, connections 31 and 21, a send on 31 taken by the node whose ACK is lost, its key invalidated and retired at once, then a send on 21 taken and acknowledged: one probe whose reply acknowledges the first send, which completes normally, and the send on 21 after it, both within 127 us of the second doorbell |
| `window_probe_replies_lost` | as `window_probe_answer_lost`, with the first three replies lost: exactly four probes and four replies, the send ends in error within 358 us of its doorbell, and the next send completes |
| `window_line_rate` | four ports at line rate both ways with 1,518-byte frames, the node acknowledging within 2 us, no frame sent again |
| `window_checks_bad` | planted inputs through the node and driver window checks, and thirteen bad probe frames (the earlier form with flags 0, another flag, pad 2, 80 bytes, an ack field, rkey bits 31:8, a va or a body byte set, a psn ahead of the expected psn, a closed connection), ten with the window checks on and three with them off, each of which must be caught once and draw no answer; good probes at and behind the expected psn must draw exactly one reply each with the expected psn, the probe's tag and bit 31 of the ack field set, take nothing, owe no ACK, send no NAK, keep the gap NAK state and leave a planted loss armed; the reply knobs are checked on one probe each |
| `link_done_clock_stop` | bursts of INVAL and REGWR packets ended by a stop of the forwarded clock; DONE equal to the last packet taken and every packet executed once |
| `link_retrain_clock_stop` | three stops of the forwarded clock on an idle link, each followed by a RETRAIN from the device |
| `reg_result_reset` | REG_RESULT reads 0 after power-up, board and core resets that follow registrations |
| `link_register_cut` | registrations cut by training marks or RETRAIN 0 to 3.2 us after REG_GO; nothing of them in the next session |
| `link_stale_cpl_register` | page-list reads of a registration answered only after two RETRAINs, the second 0.34 us into the session between, ahead of the read of a registration at a free index, which must end done and ok with its entries as the model gives them |
| `link_stale_cpl_mover` | the same for the payload reads of eight sends whose key is then invalidated, ahead of the read of a send from a live key that has the tag of the first: the eight end in error and the live send completes with its own bytes |
| `retire_after_reinvalidate` | an index of a just-retired batch of 512 invalidated again, then another key, whose retire must come within 2 us |

## 6 Rate and Bound Runs

A rate run keeps every node's WRITEs and every send ring full for the
length of the run and measures over a window after the warm-up. The node
keeps one frame queued behind the one on the wire and carries its
acknowledgements in the headers of its WRITEs, sending a separate ACK only
when it has no WRITE to send. Its window is 128 frames and it resends after
200 us, the device's own retry time, because the specification sets neither
for a node. The driver posts sends eight at a time with one doorbell, asks
for a completion on every eighth and writes CQ_HEAD after every eighth
completion. A run fails on any of the figures below.

| Figure | Pass |
|---|---|
| node WRITEs into each MAC and device sends out of it | line rate less one frame and 0.1 % over the window |
| node window full (sampled every 64 ns) | never |
| receive FIFO overruns, node retransmissions and NAKs, device resends | none |
| host link replays, NAKs and CRC errors | none |
| lookups hitting the cache with `+all_miss` | none |
| fills through the SRAM with `+all_miss` | 11.9 M per second or more |

The plusargs are `+payload=N`, `+warm_us=N`, `+window_us=N`, `+pages=N`,
`+all_miss`, `+node_window=N` and `+node_retransmit_us=N`, and
`+receive_only` or `+transmit_only` leave one direction idle for diagnosis.

The retire bound is measured from the later of the last older DMA's last
packet passing the arbiter and the invalidate's write slot at the hub, to
the last symbol of the RETIRE at the bridge, which is within one symbol
(8 ns) of the pins. Both starting points are taken from probes inside the
device. The bridge damages the last older write once the device holds no
older stamp, or the RETIRE itself when no older write is still on its way,
and sends its NAK `+nak_turnaround_ns` after the damaged frame, keeping
the link quiet until then.

An abort case holds the posted credits and returns one every 5 us (25 us
with full timers) from the first wait on, so the credit watchdog never
expires. WRITEs of the other ports, younger than the invalidate, take a
share of those credits. The release is read from the retired-through epoch
inside the device and from the RETIRE at the bridge, and the case fails if
the watched slices did not abort before the release. `+cause=none` applies
no drop and must fail.

The node settings `queue_depth` and `ack_coalesce` and the bridge settings
`nak_turnaround_ns` and the one-shot damage of a chosen write or the next
RETIRE are used by these runs only. With their defaults the models behave
as before. The bridge takes the link down after 16 symbols in a row with a
byte outside a frame, because a device that trains again restarts its
gearbox and its marks can arrive at a new word alignment.

## 7 Conventions Taken From the Design

The integration contract leaves some wire-level details open. The bench
follows the design, as listed below, and each point should be written into
the specification.

| Point | Convention used |
|---|---|
| Transport ACK and NAK psn | the next psn expected, so an ACK covers every psn before it |
| Poisoned TLP | keeps its sequence number, is acknowledged and is never executed |
| TRAIN_DONE symbol | bytes 0 and 1 TRAIN_DONE_ID, bytes 2 and 3 the last sequence number accepted, byte 4 the XOR of bytes 2 and 3, sent TRAIN_DONE_COUNT (16) times |
| Error completion (kind 2) | a send's when its va field is zero, a received WRITE's otherwise |
| Retired-through epoch | inclusive, 0xFFFF_FFFF after reset |
| SRAM read | data driven tCO (2.6 ns, assumed) after the second SRAM clock edge that follows the address, writes take data with the address |
| Device reads | may be widened to 8-byte words inside the registered pages |

## 8 Known Issues and Limits

The failing tests on commit 0f5925c, seed 1, are listed below with the cause
seen at the pins.

| Case | Failure |
|---|---|
| `rate_64`, `rate_all_miss` | the sends of every port reach 99.52 % (99.49 % in the all-miss run) of line rate, below the limit of one frame and 0.1 %, so the all-miss load serves 11.87 M lookups per second; cause not traced |
| `bound_abort_host_retrain`, `bound_abort_pll_htx` | bytes outside a frame at the bridge before it takes the link down, with the bounds met |
| `bound_abort_rx_clock` | a link watchdog expires during the case, with the bound met; cause not traced |
| `send_range_tail` | the device sends the frames of the pages that translate, then completes the send in error. The node model accepts a send only whole and reports those frames, and the specification does not say what a node receives of such a send (listed) |

On the RTL of commit 062c7a9 the cases of the probe reply fail on their
listed checks, seed 1. The device sends the probe of the earlier form (flags
0 and the connection's sent psn) and takes no reply, so the node reports
every probe as malformed and answers none. The send that the probe should
end then waits at the head of its port's window for the NAK drawn by a later
frame, and without one it never ends. The failures are listed below.

| Case | Failure |
|---|---|
| `window_probe_answer_lost`, `_nak_lost` | the lost send never ends and the next sends stay behind it, because the node's one NAK of the gap was lost; a probe at every time-out (7 and 6) |
| `window_probe_replies_lost` | the lost send ends in error 373.6 us after its doorbell (bound 358 us), only after the next send's frame draws the node's NAK, and no reply is sent |
| `window_probe_ack_lost` | neither the send on connection 31 nor the one on 21 completes, five probes |
| `window_lost_inval_alone`, `_timeout` | the lost send ends in error 142.6 and 177.4 us after its doorbell (bound 127 us), only after the next send's frame draws the node's NAK, with a gap at the node |
| `window_ack_lost_inval` | the send completes 135.2 us after its doorbell (bound 127 us), when the held ACK arrives, and the probe draws no reply |
| `window_rewind_dead_key` | its three probes are of the earlier form, with every send delivered and completed |

The limits of the bench are listed below.

* The reference model counts, and does not fail, a host read by a send after
  the driver has polled its completion, because the specification does not
  say when a send completes. Such reads are seen after retrains and PHY drops.
* The sweeps start at the last byte of the frame and move by 75 ns to
  170 ns, so a window of two or three core cycles is hit by chance only. Each
  sweep fails unless it sees WRITEs both executed and refused.
* The counterexamples of the pipeline model fail inside the slice (a stale
  cache line, a beat matched by a reused abort generation). Played at the pins,
  a stale line is not reachable while every invalidate flushes every cache and
  the tag holds the generation, so `trace_pipeline_2`, `_3` and `_6` judge the
  fence and the data only and cannot show the internal failure.
* DR-11 is measured at host memory, from the last write executed before the
  RETIRE to the RETIRE. The bound in the specification is from the arbiter.
* The PHY model sends receive data centred on RXC, as a PHY with its
  receive delay on does, while the interface asks for edge-aligned data. With
  no insertion delay in simulation the 68-tap DELAYG then leaves 0.3 ns
  before the next capture edge, so the receive timing of the budget is not
  what the bench checks.
* The SRAM model watches two nets inside the device, the capture clock
  `sram_clk_shift` and the tristate control of data pin 0, and has no board
  or I/O delays, so its window and turnaround checks use the assumed figures
  of the specification on the simulated edges. No case puts an SRAM read
  closer than about 1.7 us to a write, so the read and write turnarounds
  are never exercised at their minimum gaps at the pins.
* The domain-reset steps force `sram_rst` and `core_rst` inside `rnic_top`,
  which is the only way to reset one domain alone from the bench. The reset
  tests force the lock outputs of PLL_CORE and PLL_HTX and the sram_clk net
  instead, with the PLLs and their clocks running, so a loss of lock is seen
  by the reset logic only and not as a disturbed clock.
* After a core reset, a board reset or a PLL_HTX loss of lock the device sends
  no RETRAIN and its forwarded clock stops for less than the host's 2 us, so
  the host sees unaligned symbols until its own 32 us watchdog. The bridge
  takes the link down at the first byte outside a frame in those tests
  (`framing_loss_expected`), and the PHY models take a frame cut by a core or
  board reset as a fragment (`fragments_expected`).
* A unit port is not checked in the first cycle of a reset, for the reason
  given in section 1.
* The receive FIFO of an RGMII port is not reset when only its receive clock
  stops, and the rx_clk tests do not require it to be.
* The transmit rule of the reference model is weaker than the receive rule:
  the device retransmits sends by itself, so a send's reads are judged by its
  registration only, not by its first access or its link session.
* Receive completions with notify (kind 1) are counted, not matched to the
  WRITEs that asked for them.
* The node checks that a probe's psn is not ahead of its expected psn, but
  not that a psn behind it is one that the node has taken, because the window
  checks forget the psns taken before a CONN_CTRL reopen and the node
  without them keeps none. It does not check that the tag of each probe
  differs from the last one of its port, because the specification does not
  say whether a reset restarts the probe count.
* The node answers a probe at once. Its reply carries the expected psn in
  its ack field as well, unless `reply_ack_lag` holds it back, so the ack
  delays set by `window_checks` and `ack_ns` do not hold back a reply.
* Sends on the rings set up by `bring_up` are kept within one frame (1,476
  bytes). Sends on a ring moved by `rings` may be longer, and the node then
  expects one WRITE for each 1,476 bytes from the first byte, the last one
  shorter, as the transport engine cuts them.
* The PHY models send centre-aligned receive data only and do not fall back to
  25 or 2.5 MHz. MDIO has a pull-up and no PHY register model.
* Verilator is two-state, so the unknown-value checks of `tb_top` pass
  trivially. `make four-state` is the check for unknown outputs, on a copy
  of the RTL in which sim/gate/icarus_rtl.py adds the enum casts that Icarus
  needs.
* Every result above is for seed 1.
