# Release Checks: Gate-Level Smoke Test, Four-State Run, Line Coverage

## 1 Design

Three release checks run outside CI from `flow/release.mk`, which the top
Makefile includes. The gate-level smoke test synthesizes rnic_top with
SIM_SHORT set, writes the flat netlist as Verilog and runs the top-level
testbench on it under Verilator, with the ECP5 cell models of `sim/gate/cells`
and the primitive models of `sim/ecp5`. The four-state run elaborates the RTL
in Icarus Verilog and checks every output pin and tristate enable of rnic_top
for unknown values after reset. The coverage run builds the top-level
testbench with line coverage, runs the CI scenario and every directed case,
merges the data and reports line coverage of `rtl/` against 90 % over the
passing runs.

The targets are listed below. Each one fails when its check fails or cannot
run, and its outputs go to `build/release/`.

| Target | Function |
|---|---|
| `make release-checks` | unit-faults, gate-cells, gate-sim, four-state and coverage in turn, with a count of passed and failed steps |
| `make gate-cells` | directed tests of the cell models in Icarus and Verilator, then the same tests on a planted CCU2C fault, which must fail |
| `make gate-sim` | synthesis with SIM_SHORT set, netlist, Verilator build at -O0 with the testbench, smoke test |
| `make four-state` | Icarus run of rnic_top for 5 us after the last domain reset falls |
| `make coverage` | Verilator build with `--coverage-line`, all runs, merge, `flow/coverage.py` against the target |

The runs recorded here were made on the `release` tree of commit f06216d
with the changes of this record, with Yosys 0.69, Verilator 5.046 and Icarus
Verilog 13. Every Verilator build used one job, and at most two simulations
ran at once.

## 2 Four-State Run

The testbench `sim/gate/four_state_tb.sv` holds the board reset for 1 us,
waits for the core, transmit, SRAM and reference domain resets to fall and
then samples every 0.25 ns for 5 us. Every output pin must be 0 or 1, and
every enable of sram_dq and mdio must be known.

On this tree `sim/gate/icarus_rtl.py` stopped at the first compile. The
explicit-cast errors at rtl/transport_tx.sv line 680 and rtl/hlink_tx_link.sv
line 464 are the enum assignments that the script rewrites, but the script
fails when any other error is present, and Icarus also refused the whole
unpacked-array assignment `ahead <= ahead_next` at rtl/key_table.sv line 279
(a type that does not match its context). That assignment now copies the
array row by row in a loop, which is the same logic, and the script rewrote
the two cast lines.

The run then failed on htx_data alone, which was unknown for 96 samples
from 3.092 us to 3.116 us. The cause was traced as follows. Until the first
core clock edge, htx_div_reset is unknown, and the CLKDIVF model runs the
transmit divider on an unknown reset from 260 ns. The two-flop synchronizer
of the transmit link reset samples an unknown link_reset on those edges.
When the divider restarts after training begins, the transmit link therefore
sees an unknown reset for two htx_sclk edges, its output register takes the
unreset pipeline, and the ODDRX2F gearing takes its first word from a
register that had never been clocked. Three power-up values close the gap,
listed below in the order of that path. With any one of them left out the
run still failed, with 64, 64 and 32 unknown samples respectively.

| File | Change | Effect in the device |
|---|---|---|
| rtl/hlink_link.sv | `initial htx_div_reset = 1'b1` | none, the flop resets to 1 and its REGSET is SET already |
| rtl/sync_bit.sv, rtl/hlink_link.sv | INIT parameter, set to 1 on htx_reset_sync | the transmit link reset starts asserted, so its first words are idles |
| rtl/hlink_tx_link.sv | `initial symbol = IDLE_WORD` | none, every bit starts at its reset value |

The results before and after are given below.

| Run | Compile | Unknown samples | Result |
|---|---|---|---|
| Previous record (older tree) | 2 cast lines rewritten | sram_addr 20,000, rgmii_txd 20,000, htx_data 96 | failed |
| This tree, as found | stopped on key_table.sv | | failed |
| This tree, key_table loop | 2 cast lines rewritten | htx_data 96, from 3.092 to 3.116 us | failed |
| This tree, power-up values | 2 cast lines rewritten | none | 1,780,000 passed, 0 failed |

Reset ended at 3.02 us, and the compile and run take 12 s. The fence engine
prints one `$error` at 260 ns (invalidate epoch out of step), because its
check runs on the first core clock edge while the core reset is still
unknown. The message is not counted by the check. Icarus still reports that
constant selects in always_* processes are not fully supported, in
mac_crc32, rgmii_mac, transport_rx and transport_tx.

## 3 Gate-Level Smoke Test

The testbench has no smoke test, so `make gate-sim` runs the CI scenario with
two frames per port. On this tree the Verilator build of the netlist stopped
on undefined macros. The SRAM model of the testbench now watches the read
capture clock and a data enable of the controller (TB_SRAM_CAPTURE_CLOCK and
TB_SRAM_TRISTATE), which tb/Makefile sets to RTL paths, and the trace tests
name nets and parameters inside the link and the registration engine. The
gate build now gives the two SRAM paths under their flat names in the netlist
(`\clocks.sram_clk_shift` and `\core.sram.g_dq[0].g_fabric.dq_tristate`) and
stops when either name is missing, which was seen to fail on a wrong name. It
also sets TB_GATE_NETLIST, which leaves out the internal probes of the trace
tests, so a trace test that needs them fails in that build. The coverage
build lacked the SRAM paths as well and now takes them from tb/Makefile.

The figures of the previous record and of the two runs on this tree are
given below. The second run followed a change of blanks in sync_bit.sv and
the last testbench changes, and it is the run of the final tree.

| Step | Previous record | This tree, first | This tree, final |
|---|---|---|---|
| Yosys synthesis and write_verilog | 8 min 30 s, 94,958 cells | 8 min 26 s, 111,618 cells | 7 min 49 s, 111,551 cells, 62 MB of Verilog |
| Verilator front end and C++ at -O0, one job | 9 min 15 s | 7 min 42 s | 8 min 50 s |
| Simulation of the CI scenario with two frames | 313 us in 155 s | 319 us in 56 s | 319 us in 63 s |
| Result | 414 passed, 0 failed | 416 passed, 0 failed | 416 passed, 0 failed |

The netlist of the final run contains 49,358 LUT4, 53,104 TRELLIS_FF, 6,999
CCU2C, 1,831 TRELLIS_DPR16X4, 114 DP16KD, 2 MULT18X18D and 37 `$_TBUF_`
cells, with the same cell settings as before (SRMODE ASYNC or LSR_OVER_CE,
INJECT1 NO, RESETMODE ASYNC, READBEFOREWRITE on 44 block RAMs). The counts
of the two runs differ by a few cells although the logic is the same, which
was not investigated. `make gate-cells` passed
with 1,456 checks in Icarus and 1,453 in Verilator, and the planted CCU2C
fault gave 768 failures. The testbench summary of the gate-level run is
given below.

```
ref_model: 62 checks, 38 host accesses (22 untranslated), 12 DMAs, 6 invalidates, 0 errors
tb_top: port frames  sent/received  3/2 3/3 3/2 3/2
tb_top: host link    sessions 2, TLPs in 122 out 187, CRC errors seen 1, NAKs in 1 out 1, replays 1, retires 8
tb_top: SRAM         reads 18 writes 192, conflicts 0, window misses 0, OE# misses 0, undriven writes 0, setup or hold 0
416 passed, 0 failed
```

## 4 Line Coverage

`flow/coverage.py` counts a line as covered when every point on it was
reached in every parameter variant of its module, and checks its count
against the annotated sources. The gate is now the figure over the passing
runs. The figure over all runs is printed beside it. The gate used to be
piped into tee, whose exit status hid that of the script, so `make
coverage` could not fail on its figure. The summary now goes to a file
first. The script also writes the uncovered lines of each file, and it
leaves out the functions of `flow/coverage_exclude.txt`, which are called
only from localparam initializers and so run only during elaboration (53
lines in hlink_crc32, hlink_link, hlink_rx_class, hlink_rx_link,
hlink_tx_link and host_arbiter).
A listed function that is missing or whose lines were reached fails the run,
as do a malformed entry and a figure below the target. Each of these four
cases was run once on a bad input and failed.

Five directed cases were added in `tests/cases`, with their tests in
`tb/tb_cover_tests.svh`. Their results on seed 1 are given below.

| Case | What it exercises | Result |
|---|---|---|
| reg_access | STATUS bits after reset, read-only registers that ignore writes, write-only registers that read zero, unmapped addresses at 0x1400 and 0x1808 that must not alias a port block, the port blocks, COUNTERS of every port against the frames sent | 468 passed, 0 failed |
| reg_refusals | registrations refused at REG_GO (zero page count, table range past 512K entries, region end past 48 bits, misaligned and too wide list address), REG_GO while busy, a 2 MB page key on all eight slices | 447 passed, 0 failed |
| send_errors | sends whose first lookup fails on every port (index never registered, start past the region end, key without the read right), each port then sending a good send | 395 passed, 0 failed |
| send_range_tail | a send on every port whose last page lies past the end of its region | 538 passed, 12 failed |
| rx_errors | data without a preamble, a preamble cut short or with a wrong byte, RX_ER in a frame with a good FCS, a frame over 1518 bytes, none of them counted | 229 passed, 0 failed |

In send_range_tail the device sends the frames of the part that translates
and then completes the send in error, and the reference model finds no
wrong host access. The node model of the testbench accepts a send only as a
whole, so it reports the first frame as differing from the send and the next
two as matching no send. The specification does not state what a node
receives of a send that fails after its first page, so the case is listed in
`tests/known_failures.txt` and stays in.

The figures of this record are given below. The RTL changed between the
previous record and this one.

| Run | Runs | Failed | Lines | Covered, passing runs | Passing runs | All runs |
|---|---|---|---|---|---|---|
| Previous record (older tree) | 22 | 5 | 4,450 | | 89.7 % | 92.1 % |
| This tree, before the new cases | 53 | 2 | 4,943 | 4,562 | 92.3 % | 92.3 % |
| This tree, with the new cases | 58 | 3 | 4,943 | 4,618 | 93.4 % | 93.5 % |
| The same run, elaboration functions left out | 58 | 3 | 4,890 | 4,618 | 94.4 % | 94.6 % |

The last two rows come from the run before the final testbench changes. Two
runs on the final tree gave the same figures, line for line. In the first of
them the target was raised to 95 % on the command line, and `make coverage`
failed at the gate (94.4 % against 95 %).

The target of 90 % over the passing runs is met. The runs that failed were
send_range_tail, trace_fence_protocol_5 (a register completion with an
unknown tag) and trace_replay_1_broken (the planted violation is not
reported). The last line of the gate is given below.

```
Total                              4890     4618    94.4%        94.9%
coverage: ok 94.4% of RTL lines, target 90%
```

The new cases were also run on a copy of the RTL with four planted faults,
and each failed. reg_access failed when the port decode ignored address bits
11:10 (0x1400 and 0x1808 read back the written value), reg_refusals when
list alignment was not checked, send_errors when the slice ignored the read
right (the reference model flagged host reads that no live DMA translates)
and rx_errors when RX_ER did not spoil a frame (5 good frames counted, 4
sent).

The uncovered lines of the gate run are listed by unit below, with the
cause as read from the annotated sources. Units with fewer than seven
uncovered lines are left out.

| Unit | Lines | Not reached |
|---|---|---|
| mover_read | 48 | withdrawal at a host link drop, aborts in each issue and output state, short and stale completions, the skip after a later page fails (reached only by send_range_tail) |
| hlink_tx_link | 35 | padding of a packet whose end comes before its announced length, the drain state, an underrun that breaks a frame |
| phy_mgmt | 19 | the MDIO request port, tied off in rnic_core (9 lines), a PHY that reports link down (the PHY model has no MDIO registers, so every read returns the pull-up), an interrupt during the link read |
| rgmii_mac | 19 | a receive FIFO hold that cuts a frame and its error end, a transmit frame closed while open |
| hlink_rx_train | 18 | training restarts on a lane without an eye, on wrong mark spacing and on a time-out |
| transport_rx | 15 | a flush during parsing, payload rollback, an orphaned command |
| key_table | 14 | single and double ECC errors in a key context and the quarantine that follows |
| stream_slice | 11 | lines reached in some width variants only (every line in at least one) |
| transport_tx | 10 | a flush at the first header beat, an acknowledge that covers only part of a multi-frame send |
| xlate_slice | 10 | an uncorrectable key context, a first lookup of zero length, a 2 MB page bit in a translation entry, a flush of a slot in check or fill, a stamp parity error |
| hlink_link | 9 | training time-outs and clock or PLL loss while training |
| host_arbiter, mover_write, registration_engine, hlink_rx_class, hlink_rx_link | 7 or 8 each | aborts and link drops in the middle of a packet, receive buffer overflow |

The full list by line is written to `build/release/coverage/uncovered.txt`.

## 5 Not Run or Not Checked

- `make release-checks` was not run as a whole. Its steps were run one by
  one, unit-faults among them (6 planted faults caught, 0 missed, in 3 min
  36 s).
- Only seed 1 was run for the coverage and the new cases, and the CI
  scenario was run on no other seed.
- The figures will change with the RTL that other branches change in
  parallel, so the integrator reruns them on the merged tree.
- The gate-level run has zero-delay cells, so it checks the netlist logic,
  not timing, and the cell and primitive models keep their own assumptions.
- Seven files have no coverage points (rnic_top, host_link, hlink_rx_phy,
  hlink_tx_phy, transport_engine and the two packages), because Verilator
  line coverage does not count instances and continuous assignments.

## 6 Registration Refused in Its Check Cycle

On the merged tree reg_refusals failed its five immediate refusals on seed 1, each with the line below.

```
registration with a zero page count: REG_RESULT 0x0000000000014001, expected done and refused
```

The value is busy set, done clear and key index 40. The registration engine registers the region and table ends at REG_GO and judges them in STATE_CHECK one cycle later, and REG_RESULT read busy in that cycle. The value shows that the REGRD of REG_RESULT ended its request in that cycle on this tree. The interface specification (section 3, Registers) requires such a refusal to read done and not ok without becoming busy, so the design is at fault and the case is unchanged. REG_RESULT now reads done and not busy in STATE_CHECK when the registered checks fail. The state sequence and the check itself are unchanged, and the added gates lie between the check registers and the read multiplexer of the register bridge.

The results on seed 1 are listed below. Before means the merged tree as it stands, and after means the same tree with this change and the transport_rx change of Transport Engine Faults Found by the Top-Level Testbench (section 8).

| Run | Before | After |
|---|---|---|
| reg_refusals, seed 1 | 1958 passed, 5 failed: REG_RESULT 0x0000000000014001 on each immediate refusal | 1963 passed, 0 failed |
| reg_refusals, seeds 2 and 3 | not run | 1954 passed, 0 failed on each |

The added gates were not timed, because `make depth` and synthesis were not run. The register bridge was read but not changed. It answers a REGRD with the value of REG_RESULT in the cycle of its request_done, and REG_GO reaches the engine through a register one cycle after the write's request_done. A REGRD whose request ends in the cycle after the REG_GO write would therefore read the result of the previous registration. No run showed this, and the interface specification does not say which result such a read returns.

## 7 Runs on Commit 5310775

The release checks were run again on commit 5310775, with the two build
mends of commit 0009f06 and the gate-level guard of commit 6ab0a20 applied,
because all three steps had stopped building since commit c52268c. The
coverage step failed on its own exclusion list, which named a function that
the receive link no longer has. The gate-level bench lacked the SRAM side
reset path that the SRAM model takes and reached the transport engines by
hierarchy. Icarus did not take the inside expression of the receive link's
start-of-frame decode.

| Step | Result |
|---|---|
| `make coverage` | 94.8 % of 5,127 RTL lines over the 86 passing runs, 95.5 % over all 113 |
| `make gate-sim` | smoke test on the synthesized netlist, 2,065 passed, 0 failed |
| `make four-state` | 1,780,000 checks passed, 0 failed, no unknown control output after reset |

Of the 27 runs that fail in the coverage build, the rate runs need the full
timers and the domain reset cases and conn_reopen_race need the port reset
checks, which the coverage build does not bind. link_done_clock_stop fails
in the coverage build on the first RETIRE of the next session (0xFFFFFFFF
with EPOCH 0 at its head) while it passes in the testbench build, and the
cause was not traced. `make unit-faults` was not run.
