# Common Modules and Clocking Checks

## 1 Design

The common modules (sync_bit, pulse_sync, cdc_fifo, sync_fifo, ram_sdp, ram_sdp_2clk), clock_reset and the ECP5 primitive models each have a self-checking testbench in sim/common, run by `make common` and `make models` under Verilator 5.046 with --timing. The primitive models also run four-state under Icarus Verilog 13. Every module lints clean with `verilator --lint-only -Wall`.

The results of the last run are listed below.

| Testbench | Content | Result |
|---|---|---|
| cdc_fifo_tb | 400 lone resets of either side, 10 of them with the read clock stopped, clock ratio changed every 50 resets | 27,461 writes, 23,546 reads, no error, longest hold 10 write cycles |
| sync_fifo_tb | random traffic, stalls and resets, level against a count | 1,252 reads, fullest 8 of 8, no error |
| pulse_sync_tb | 500 pulses from a 6 ns to a 14.2 ns clock, then a reset of each side alone | 500 received, no pulse from the resets |
| clock_reset_tb | lock, clock periods, tick spacing, board reset, loss of lock of each PLL, loss of the reference | 18 passed, 0 failed |
| ecp5_models_tb | PLL frequencies, phase and lock, gearbox loopback and alignment, delay taps, oscillator, buffers | 25 passed, 0 failed (Verilator and Icarus) |

## 2 Coupled Reset of cdc_fifo

The first version cleared each side's pointer as soon as that side entered reset, and released each side as soon as it saw the other side's state. The testbench showed three faults. rd_valid stayed high for one cycle after rd_rst rose. A read side reset cleared the read pointer before the write side held, so the write side synchronized a pointer that jumped back to zero and reported a level of 30 in a FIFO of 16. A write side reset could clear the write pointer while the read side still compared against it, which is not a Gray step either.

The fix runs every reset as one round of three toggles. The write side opens the round and stops writing, the read side clears its pointer and echoes the round, and the write side clears its own pointer and echoes again before the read side leaves. A pointer is therefore only cleared while the other side's synchronizer is held. A read side reset raises a request that opens a round. rd_valid and wr_ready are gated by the hold of their own side.

## 3 Checks Seen to Fail

Each check was run once on a faulty input. The faults and the results are given below.

| Check | Fault planted | Result |
|---|---|---|
| cdc_fifo_tb | read side request not passed to the write side | 160 errors |
| cdc_fifo_tb | write side leaves before the read side echoes | 562 errors |
| cdc_fifo_tb | read side leaves before the write side clears | 8,161 errors |
| cdc_fifo_tb | rd_valid not gated during the hold | 168 errors |
| clock_reset_tb | core reset request without the PLL_CORE lock | 4 failed |
| ecp5_models_tb | feedback divider of the PLL model off by one | 3 failed |
| make rams | expected DP16KD count changed from 1 to 2 | fails with the count |
| check_pins.py | 11 bad LPF files in tests/pins | all fail with the expected message |
| clock_routes.py | first bring-up layout | 4 faults, see the top-level bring-up record |
| check_crossings.py | one crossing path lengthened by 5 ns in a copy of the report | 1 failure |

The planted faults were made in copies outside the project and are not kept.

## 4 Not Checked

- cdc_fifo was not run with both clocks stopped at once, nor with a reset asserted in the middle of a round on both sides in the same cycle.
- The primitive models follow the documented behaviour as read, not the device. The two-bit slip of IDDRX2F ALIGNWD, the DELAYF direction (low is more delay), the 25 ps tap and the lock time are model assumptions.
- The PLL model tracks the reference frequency but does no phase correction, and it stops its outputs when lock is lost, whereas a real PLL free-runs.
