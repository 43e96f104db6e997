# Out-of-Context Timing of xlate_slice

## 1 Design

xlate_slice was placed and routed alone at 107 MHz, a third above core_clk, on speed grade 8. The slice has about 460 port bits, so it was timed inside a thin wrapper that passes every port through one register. Paths from the ports through the slice's combinational outputs (xl_req_ready, hub_req_valid, fill_req_valid and the abort gating) are then timed as well. The wrapper was written for these runs only and is not part of the project.

The tools and options are listed below.

| Step | Tool | Options |
|---|---|---|
| Synthesis | Yosys 0.69 with read_slang | read_slang -v cells_bb_ecp5.v, synth_ecp5 -nowidelut |
| Place and route | nextpnr-ecp5 0.11.1 | --85k --package CABGA756 --speed 8 --out-of-context --freq 107 --placer static |

The slice alone synthesizes to 1,219 LUT4, 138 CCU2C, 95 TRELLIS_DPR16X4, 1,721 flip-flops and 4 DP16KD. The placed wrapper reports 2,077 TRELLIS_COMB and 2,133 TRELLIS_FF, of which 412 flip-flops are the wrapper's.

## 2 Results

The runs are listed below.

| Run | Seed | Fmax | Critical path |
|---|---|---|---|
| First version | 1 | 103.44 MHz (fail) | abort_gen to stamp_space, 9.67 ns, 18 logic stages |
| Stamp loop restructured | 1 | 129.47 MHz (pass) | stamp RAM output to low_water, 7.72 ns |
| Stamp loop restructured | 2 | 127.71 MHz (pass) | stamp RAM output to low_water, 7.83 ns |
| Valid bits in distributed RAM (final) | 1 | 124.83 MHz (pass) | stamp RAM output to low_water, 8.01 ns |
| Valid bits in distributed RAM (final) | 2 | 128.95 MHz (pass) | stamp RAM output to stamp_head, 7.76 ns |

The lines below are from the two final runs.

```
seed 1: Info: Max frequency for clock 'clk': 124.83 MHz (PASS at 107.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 128.95 MHz (PASS at 107.00 MHz)
```

## 3 Cause and Fix

In the first version the stamp FIFO kept separate counts of held and reserved stamps. The free-space flag added the two next-state counts and compared the sum, so one path ran from the generation compare of a lookup beat, through the stamp push, the held count adder and the sum adder, into the flag. This is the lookup, stamp and space loop that the requirements name as hard to close.

The loop was taken apart rather than placed harder:

- The flag now comes from one register holding held plus reserved stamps. A push moves a stamp from reserved to held and leaves that sum alone, so only accepts and releases change it, and the beat is no longer on the path. The flag is registered from the sum and lags it by one cycle, which a margin of two entries covers.
- The empty and single-entry states of the FIFO are registered flags, so the low-water mark and the head select no longer wait for the count adder.
- The slice number and abort generation of a beat are compared in the bus input register. An abort between that compare and the beat sets the hub hold, which drops the beat in any case.
- The slots waiting for a beat are kept as a bit vector beside the slot states, so the beat decode is a 4-to-1 select of one bit.

## 4 Valid Bits

The cache valid bits were first 512 flip-flops. Their set decode and the 512-to-1 probe select took 991 LUT4, half of the slice, which put it well above its share of the LUT estimate. They are now 64 word flags in flip-flops and 64 words of 8 bits in distributed RAM. A line is valid when both its word flag and its bit are set, so a flush still clears every line in one cycle by clearing the 64 flags. An install rewrites its whole word and drops any bits that a flush left behind in it. The change saved 720 LUT4 and 447 flip-flops for 16 more TRELLIS_DPR16X4, and it did not move the critical path.

## 5 Remaining Path

The worst path starts at the stamp RAM output, which shows a clock-to-output delay of 4.26 ns, and runs through the head select into the low-water or head register. Its 5.16 ns of logic and 2.85 ns of routing leave 1.3 ns of slack at 107 MHz. For grade 7 the read-ahead stamp can be taken into a register before the head select, at the cost of one more bypass case.

## 6 Bus Input Register and the Pipeline Model

The slice registers every bus input before use, so it takes each beat, flushes and idle epochs included, one cycle after the hub bus output. This keeps the bus fanout across the die off the stamp loop. To the slice it is the same as a bus latency of five instead of four. A copy of the pipeline model with BUS_LATENCY set to 5 was run with rumur on two threads and found no error in 8,771,844 states (335 s). The model in the project still uses four.

## 7 Not Checked

- Hold time was not reported by these runs, and only two seeds were run, both on grade 8.
- The wrapper registers are placed next to the slice, so the routes from the key table bus, the movers and the SRAM controller in the full design are not represented.
- Grade 7 was not run.
