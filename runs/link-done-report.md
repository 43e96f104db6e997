# Host Link DONE Report and RETRAIN After a Clock Loss

## 1 Faults and Fixes

**DONE below what the device accepted.** The drop sampled its DONE value
from the receiver's last accepted sequence number, which reached core_clk
through the status handshake of hlink_bus_sync. The handshake needs
hrx_sclk edges to load a new word, so when the forwarded clock stopped the
last accept could stay on the receive side, while the
acknowledge for the STATE frames had crossed to htx_sclk on its own
handshake. The host then resent packets that the device had executed, or
found the report below an acknowledge it had already been given.

The device now counts accepted packets in core_clk as their end beats leave
the receive FIFO, whose Gray write pointer needs no source edge after the
last write. At a drop the transmit mode steps from UP to a new value CLOSE,
in which the frame on the wire ends and no TLP, STATE or NAK frame starts,
so no acknowledge can get ahead of the report. Reads of the FIFO stop 44
core cycles after the drop, after even a full FIFO has drained, and the
report is formed 4 cycles later. A packet still in the FIFO is dropped with
the link reset and never counted. The last accepted number left the status
handshake, and no crossing was added.

**No RETRAIN after a forwarded-clock loss.** The drop decision excluded
`clock_lost` as well as a PLL_HTX loss, so after a clock loss the device
went from IDLE straight into the gearbox restart. RETRAIN is now withheld
only after the peer's own retrain or a PLL_HTX loss of lock. RETRAIN frames
go out for the first 32 of the 48 drop cycles, so the last one is whole
before the divider reset.

The symbols seen after a clock-loss drop are neither a cut RETRAIN frame
nor link-layer output. The probe of section 2 reads the device's symbols at
the bridge's last word alignment:

```
before  IDLE x77 d0d0d0d0d0 x1 e3e3e3e3e3 x109 IDLE x54 MARK
before  IDLE x76 3434343434 x1 IDLE x111 f0f0f0f0f0 x1 e3e3e3e3e3 x53 ababababab x1 bbbbbbbbbb x6 ... MARK
after   IDLE x9 (68290000f5 bcbcfd4c4e) x26 IDLE x15 3434343434 x1 IDLE x109 f0f0f0f0f0 x1 e3e3e3e3e3 x53 ... MARK
```

The single odd word (0x34..., 0xD0..., 0xF0...) is the word cut by the
CLKDIVF and ODDRX2F reset of a gear step, and 0xE3 is IDLE (0xBC) with the
word boundary moved by two bits, as 0xBB and 0xCC are TRAIN_MARK and
TRAIN_FILL. After a RETRAIN frame they are outside any session and do not
break the framing of section 6.3, but a peer that is still up reads them as
bytes outside a frame, which is what the bridge model did before the fix.
The gear sequence was left as it is, and the specification (section 10) now
says that the peer must take the link down at the RETRAIN frame.

## 2 Reproduction

A probe module, kept in the build folder and bound into tb_top, starts a
round on each `mark` step of a trace case. A round sends INVAL packets of
unregistered indices and REGWR packets of PORT_PEER of port 0, one every 50
to 400 ns for 1 to 6 us, then stops hrx_clk for 3 us, either through the
bench's `drop_link` or with the bridge left up. The probe counts INVAL and
REGWR packets leaving the class buffers, compares DONE with the STATE
acknowledge at each drop, checks that a clock-loss drop sends RETRAIN, and
logs the symbols at the bridge. The probe builds used -O0.

The results are listed below. Each burst case has 16 rounds, so 16 drops
per seed.

| Case | Before | After |
|---|---|---|
| idle link, 3 stops, bridge left up, seed 1 | 925 passed, 54 failed: no RETRAIN in 3 of 3 drops, the bridge reads bytes outside a frame | 928 passed, 0 failed: RETRAIN in 3 of 3, the bridge goes down on it |
| bursts, bench stop, seeds 1 to 12 (192 drops) | every seed fails: no RETRAIN in 192 drops; DONE one below the receiver in 10 drops, 4 of them below the STATE acknowledge; 10 packets executed twice, 8 REGWR and 2 INVAL (seed 12, EPOCH 126 after 124 invalidates) | every seed passes: DONE equal to the receiver in 192 drops, 1,487 INVAL and 1,571 REGWR each executed once |
| bursts, bridge left up, seeds 1 and 2 | not run | pass, RETRAIN in 32 of 32 drops |
| bursts ended by a PLL_HTX loss of lock (500 ns), seeds 1 and 2 | not run | pass, no RETRAIN, every packet once |
| bursts ended by a RETRAIN from the bridge, seeds 1 and 2 | not run | pass, no RETRAIN from the device, every packet once |

Lines from the runs before the fix, seeds 4 and 12:

```
292837000: probe: drop 2 DONE 17, receiver accepted through 18, STATE acknowledged through 17
564851000: probe: drop 16 DONE 20, receiver accepted through 21, STATE acknowledged through 21
FAIL 413055000: reference model: retired-through 0x00000031 is ahead of the 49 invalidates sent
FAIL 775650000: EPOCH 126 at the end, 124 invalidates accepted
```

## 3 Checks

The checks below ran on the final tree, with the standard testbench build.

| Check | Result |
|---|---|
| `make sim` | pass, 4630 checks |
| `make -C tb tests JOBS=2` | 77 passed, 0 failed, send_range_tail with its listed failures only |
| `make bounds` | 4 passed, 3 failed, as before the change (same cases, same 16, 16 and 1 failed checks) |
| `make -C tb seeds FIRST=1 LAST=20 JITTER=1 JOBS=2` | 20 passed, 0 failed |
| `make lint` | 47 modules, 0 failed |
| `make unit` | 5 passed, 0 failed (no unit testbench covers the host link) |

The bounds before the change were run from a saved build of the unchanged
tree, case by case as `make bounds` runs them. bound_abort_host_retrain and
bound_abort_pll_htx still read 16 bytes outside a frame, because neither
drop sends RETRAIN, and bound_abort_rx_clock still sees a link watchdog
expire (README, known issue 6).

A first version held the drop state for 64 cycles instead of 48, with the
RETRAIN window at 48 and the freeze at 60. With it trace_fence_protocol_6
failed with 46 bytes outside a frame: its second 1.5 us clock stop comes
while the device is still sending DONE symbols, and 200 ns later in time
the heartbeat reported a clock loss there, which it does not with 48
cycles. The device then trains again, while the bridge finishes its own
DONE symbols and comes up. The 48-cycle version passes it, but the case
stays close to the heartbeat's detection time.

## 4 Values Sampled at a Drop

| Value | Path | Outcome |
|---|---|---|
| DONE (`own_last_accepted`) | hrx_sclk status handshake | the fault, now counted in core_clk from the receive FIFO |
| `tx_acked_count` into `acked_at_drop` of transport_rx | htx_sclk handshake of the host's STATE acknowledge | can only lag, so an entry is judged later by the host's report; kept |
| `peer_retrain` for the RETRAIN decision | hrx_sclk status handshake | a stale value sends one needless RETRAIN to a peer that is training; kept |
| `replay_expired`, `credit_expired` | htx_sclk handshake of counts and flags | drop causes only, taken while the link is up; kept |
| `pll_lock` | two-flop synchronizer | kept |
| `host_last_seq` | hrx_sclk status handshake, taken at link up with `peer_done` in the same word | not a drop sample; consistent |

## 5 Not Run or Open

Not run: `make model` (no rule of the replay model changed), `make bounds
TIMERS=full`, the rate runs, place and route, and the out-of-context runs of
the host link. The added logic is one flop and three enable terms in
htx_sclk and a 16-bit count in core_clk, and none was timed.

The heartbeat reports a loss after two ticks without an edge, which is 1 to
2 us after the last edge (1.56 us in the probe runs), while the
specification gives 2 us and 2 to 3 us (sections 10 and 11.2). After its
own clock stop the bridge model can align on the device's DONE symbols of
the abandoned training and come up on them. A drop after a RETRAIN from the host or a PLL_HTX loss still sends no
RETRAIN, and the gear sequence still restarts the transmit divider twice in
every training, which produces the shifted symbols of section 1.
