# Release Checks: Gate-Level Smoke Test, Four-State Run, Line Coverage

## 1 Design

Three release checks run outside CI from `flow/release.mk`. The gate-level smoke test synthesizes rnic_top with the options of the synthesis target, writes the netlist as Verilog and runs the top-level testbench on it under Verilator, with behavioural models of the ECP5 cells in `sim/gate/cells`. The four-state run elaborates the RTL in Icarus Verilog with the primitive models of `sim/ecp5` and checks every output pin and tristate enable of rnic_top for unknown values after reset. The coverage run builds the top-level testbench with line coverage, runs the CI scenario and every directed test, merges the data and reports line coverage of `rtl/` per file and in total.

The targets are listed below. Each one fails when its check fails or cannot run. Outputs go to `build/release/`.

| Target | Function |
|---|---|
| `make release-checks` | the four targets below in turn, with a count of passed and failed steps |
| `make gate-cells` | directed tests of the cell models in Icarus and Verilator, then the same tests on a planted CCU2C fault, which must fail |
| `make gate-sim` | synthesis with SIM_SHORT set, netlist, Verilator build with the testbench, smoke test |
| `make four-state` | Icarus run of rnic_top for 5 us after the last domain reset falls |
| `make coverage` | Verilator build with `--coverage-line`, all runs, merge, `flow/coverage.py` against the 90 % target |

The top Makefile takes the fragment with the line `include flow/release.mk`. The runs recorded here used `make -f Makefile -f flow/release.mk <target>`, which works before that line is added.

The tools were Yosys 0.69 with read_slang, Verilator 5.046 and Icarus Verilog 13.0. Every build used at most two jobs.

## 2 Cell Models

The netlist of rnic_top in the last run contains the cells below. The I/O and clock primitives are simulated with the models of `sim/ecp5`, and the others with the models of `sim/gate/cells`. The behaviour of these models follows what the ECP5 family data sheet and the ECP5 memory usage guide describe (slice registers and carry chain, distributed RAM, the sysMEM modes, write modes, output register, chip select and byte enables), written from that description, because the documents themselves could not be retrieved during the work. Port and parameter names were taken from the Yosys ECP5 cell declarations, and the pin use of the 36-bit mode, of the byte enables and the INITVAL layout from the Yosys block RAM mapping file. The CCU2C INIT convention (propagate from the LUT4, generate from INIT bits 3 to 0) is that of the open ECP5 flow and was not taken from a document. Its check is the gate-level run, in which CCU2C cells carry every counter and comparison. No simulation model of Yosys or Lattice was used.

| Cell | Count | Model | Settings in the netlist |
|---|---|---|---|
| LUT4 | 43,401 | sim/gate | INIT |
| TRELLIS_FF | 42,851 | sim/gate | CEMUX 1, CE, INV; CLKMUX CLK, INV; SRMODE ASYNC, LSR_OVER_CE; REGSET RESET, SET |
| CCU2C | 6,752 | sim/gate | INJECT1 NO on both bits |
| TRELLIS_DPR16X4 | 1,695 | sim/gate | WCKMUX WCK, WREMUX WRE |
| DP16KD | 114 | sim/gate | widths 1, 9, 18 and 36, NOREG, RESETMODE ASYNC, READBEFOREWRITE on 44 |
| MULT18X18D | 2 | sim/gate | unregistered |
| $_TBUF_ | 37 | sim/gate | inferred tristates of sram_dq and mdio, folded into the pin buffers by nextpnr |
| EHXPLLL, CLKDIVF, ECLKSYNCB, DELAYF, DELAYG, IDDRX1F, IDDRX2F, ODDRX1F, ODDRX2F, OSCG | 104 | sim/ecp5 | as instantiated in the RTL |

PFUMX, L6MUX21 and TRELLIS_IO do not appear, because `-nowidelut` is set and sram_ctrl infers its tristates with PAD_BUFFERS at 0. Their models exist and pass their tests. A model refuses a setting that it does not model (INJECT1 YES, a registered MULT18X18D, an unknown SRMODE, DP16KD width or write mode) with a fatal error at time zero, so that such a netlist cannot pass.

The directed tests in `sim/gate/cells_tb.sv` check each cell against reference functions written out in the testbench, not read from the cell parameters. The results are given below.

| Cell | Tests |
|---|---|
| LUT4 | AND4, OR4, XOR4, A, D and a multiplexer, all 16 inputs |
| PFUMX, L6MUX21 | all 8 inputs |
| TRELLIS_FF | start values, CE high and low, CEMUX INV, ASYNC acting before the edge, LSR_OVER_CE acting with CE low, CLKMUX INV, CEMUX 1 |
| CCU2C | 4-bit adder and subtracter of two chained slices, all 512 inputs |
| TRELLIS_DPR16X4 | INITVAL word order, 64 random writes, asynchronous read, write with WRE low |
| DP16KD | x18 byte enables, CE hold, NORMAL and WRITETHROUGH, synchronous RSTB, chip select decode, x9 write against x18 read, READBEFOREWRITE, INITVAL, x36 byte enables, OUTREG latency and OCE, x1 at 40 addresses, asynchronous RSTB |
| MULT18X18D | 200 products, each signed and unsigned operand combination, full-scale operands |
| TRELLIS_IO | INPUT, OUTPUT with T open, BIDIR driving, released and reading, unknown T (Icarus only) |

The first run of the tests showed three errors, all in the testbench: a LUT4 multiplexer INIT of 16'hCACA, which selects B when C is high, a subtracter reference that inverted the operand after widening it to five bits, and a race between the TRELLIS_FF stimulus and the falling edge of the inverted clock. After their fix the tests passed under Icarus with 1,414 checks and under Verilator with 1,411, because an undriven net reads as a level in Verilator and the three checks for Z are compiled only for Icarus. The x1 and asynchronous reset tests of DP16KD were added after the netlist showed RESETMODE ASYNC on every block RAM, which brought the counts to 1,456 under Icarus and 1,453 under Verilator.

The planted fault swaps the two inputs of the carry multiplexer of the first CCU2C bit in a copy of the models. The tests then fail with 768 failures, all of them CCU2C sums and differences.

## 3 Gate-Level Smoke Test

The netlist is synthesized with `read_slang -G SIM_SHORT=1` and `synth_ecp5 -nowidelut`, because the testbench instantiates rnic_top with SIM_SHORT set. A post-processing step gives the netlist module the SIM_SHORT parameter again, with a fatal error for any other value. The testbench file list and Verilator options are read from `tb/Makefile` at run time, so the gate build follows the testbench as it changes.

The testbench does not define a smoke test yet. Until it does, `make gate-sim` runs the CI scenario with two frames per port (`+test=ci +frames=2`), and it switches to `+test=smoke` when `tb/tb_tests.svh` defines one. The domain-reset paths of the testbench name RTL nets, which the flat netlist does not keep, so a test that forces a domain reset fails on the netlist.

The sizes and times of the first and the last run are given below. The RTL changed between the two.

| Step | First run | Last run |
|---|---|---|
| Yosys synthesis and write_verilog | 7 min 30 s, 93,932 cells | 8 min 30 s, 94,958 cells, 56 MB of Verilog |
| Verilator front end and C++ at -O0, one job | about 8 min | 9 min 15 s |
| Simulation of 313 us | 127 s | 155 s (2.0 us/s) |
| Result | 414 passed, 0 failed | 414 passed, 0 failed |

The C++ was first compiled at -O1. With one build job Verilator writes one compile unit for the whole model, and that unit had not finished after 6 min 30 s, so the flow uses -O0. In the first run the compile was stopped and finished by hand at -O0 in the same build folder, and the last run ran the target as it stands.

The CI scenario with two frames per port passed on the netlist in both runs. The testbench summary lines of the last run are given below.

```
ref_model: 62 checks, 38 host accesses (22 untranslated), 12 DMAs, 6 invalidates, 0 errors
tb_top: port frames  sent/received  3/2 3/3 3/2 3/2
tb_top: host link    sessions 2, TLPs in 121 out 186, CRC errors seen 1, NAKs in 1 out 1, replays 1, retires 8
tb_top: SRAM         reads 18 writes 192
414 passed, 0 failed
```

The netlist of the first run was then built with the planted CCU2C fault of section 2 in the cell models and run by hand with `+timeout_us=400`, so that the failure would not wait for the 6,000 us watchdog. The run failed as expected, with the lines below.

```
233500000: host link: no REGCPL for a read of 0x0000
233500000: ID register 0xdeaddeaddeaddead
400000000: time-out after 400 us
12 passed, 3 failed
```

## 4 Four-State Run

The testbench `sim/gate/four_state_tb.sv` holds the board reset for 1 us, then waits for core_rst, gtx_rst, sram_rst and ref_rst inside rnic_top to fall, with a limit of 200 us. From there it samples every 0.25 ns for 5 us, with ref_clk, the four receive clocks and the host forwarded clock running and the receive data toggling. Every output pin must be 0 or 1. Each bit of sram_dq and mdio must have a known enable (the dq_tristate register of sram_ctrl and mdio_oe of rnic_core), and a pin whose enable drives must be 0 or 1. Before the run the testbench checks its own check tasks against a known value, an unknown value, a driven Z and an unknown enable, and stops if they do not give the expected result.

Icarus refuses the assignment of a conditional expression of enum constants to an enum variable. `sim/gate/icarus_rtl.py` copies the RTL to the build folder, adds the cast to the declared type on each line that Icarus names, and lists the lines in `rewrites.txt`. The cast keeps an unknown condition unknown. The lines that Icarus refused are listed below, with the runs in which they appeared, because the RTL changed between runs.

| File and line | Statement | Runs |
|---|---|---|
| rtl/hlink_tx_link.sv:771 | `issue_kind = frame_is_tlp ? K_RAM : K_CONTROL;` | first |
| rtl/hlink_tx_link.sv:774 | `issue_kind = (train_phase == 3'd0) ? K_MARK : K_FILL;` | first |
| rtl/hlink_tx_link.sv:777 | `issue_kind = (train_phase == 3'd0) ? K_MARK : (train_phase == 3'd1) ? K_DONE : K_FILL;` | first |
| rtl/hlink_tx_link.sv:477 | `writer <= prep_eop ? W_TAIL : W_DRAIN;` | last |
| rtl/transport_tx.sv:579, later 585 | `emit_state <= pay_last ? EMIT_TAIL : EMIT_BODY;` | all |

Icarus also reports that constant selects in always_* processes are not fully supported, in mac_crc32, rgmii_mac, transport_rx and transport_tx. Such a process is then sensitive to the whole vector, which costs time and changes no value.

The run takes 17 s. Reset ended at 3.02 us in every run. Every run failed on the same three data outputs, while every control pin and every tristate enable stayed known. The results of the last run are given below.

| Pin | Unknown samples of 20,000 | Cause |
|---|---|---|
| sram_addr[19:0] | 20,000 | pin_addr in sram_ctrl is loaded every sram_clk from issue_addr, which has no reset value while the SRAM is deselected |
| rgmii_txd[15:0] | 20,000 | out_byte in rgmii_tx has no reset and is driven through ODDRX1F while TX_CTL is low |
| htx_data[9:0] | 96, from 3.092 us to 3.116 us | not traced |

In the device these registers start at their REGSET value, so the unknowns are an effect of four-state simulation. The check is not eased for data pins, so `make four-state` fails until the RTL gives these registers a known value.

## 5 Line Coverage

The coverage build uses the file list, Verilator options and reset paths of `tb/Makefile` with `--coverage-line`, and `sim/gate/coverage_main.cpp` as its main, which writes the coverage data from an exit callback as well. The main that Verilator writes saves the data only after a clean $finish, and in the first run the seven failed tests left no data. Each run gets its own folder, and `verilator_coverage` merges them and writes annotated sources.

`flow/coverage.py` counts lines from the merged data. A point counts on its own line and on the lines it spans, and a line is covered when every point on it was reached in every parameter variant of its module. The script then counts the annotated sources, in which a line marked `~` is only partly covered, and fails if the two counts differ in any file. It also fails on a file that is not coverage data, on a line it does not understand and on a figure below the target. A second column gives the figure with the variants of a module summed. The first versions of the script disagreed with the annotated sources in 25 files, because the annotation adds a banner line, because counts above 999,999 take seven digits, and because an else point starts on the line of its if.

The results of the coverage runs are given below. The first run used the main that Verilator writes, so the seven failed runs left no data. The later runs kept the data of every run. The RTL and the testbench changed between runs, and the last run used the last RTL.

| Run | Runs with data | Failed runs | Lines | Covered | Percent | Any variant | Passing runs only |
|---|---|---|---|---|---|---|---|
| First | 15 of 22 | 7 | 4,337 | 3,911 | 90.2 % | 90.8 % | 90.2 % |
| Second | 22 of 22 | 9 | 4,350 | 4,009 | 92.2 % | 93.0 % | 91.1 % |
| Last | 22 of 22 | 5 | 4,450 | 4,098 | 92.1 % | 92.9 % | 89.7 % |

The target is met over all runs (92.1 %) and missed over the passing runs alone (89.7 %). The runs that failed in the last run were ci, dr09_pending_reuse, dr19_reset_unit, link_drop_replay and trace_pipeline_1. Their failures belong to the testbench and the RTL, and they are listed here because the figure includes the lines they reached.

The files with the lowest figures in the second run are listed below.

| File | Lines | Covered | Percent |
|---|---|---|---|
| rtl/mover_read.sv | 257 | 185 | 72.0 % |
| rtl/ram_sdp.sv | 5 | 4 | 80.0 % |
| rtl/rgmii_rx.sv | 117 | 95 | 81.2 % |
| rtl/phy_mgmt.sv | 119 | 100 | 84.0 % |
| rtl/rgmii_mac.sv | 151 | 134 | 88.7 % |

## 6 Known Issues

- The testbench has no smoke test yet, so the gate-level run uses the CI scenario with two frames.
- The four-state run fails on sram_addr, rgmii_txd and htx_data (section 4).
- Five of the 22 testbench runs failed in the last coverage run, and over the passing runs alone the coverage is 89.7 %, below the target (section 5).
- Icarus refuses the enum assignments at rtl/hlink_tx_link.sv line 477 and rtl/transport_tx.sv line 585, and the run uses a copy with the cast added on those lines.

## 7 Not Checked

- The cell models follow the documents as read. Behaviour the documents leave open is modelled as follows and is not checked against a device: a write on a DP16KD port during its own output reset goes ahead and is reported, the 1, 2 and 4-bit widths use the eight low bits of each 9-bit byte in order, and a PRLD register loads M only on the rising edge of LSR.
- The DP16KD tests cover the widths and modes in the netlist, not mixed 1, 2 or 4-bit against 9 or 18-bit ports, and not WRITETHROUGH on a 9-bit port.
- The gate-level run has no timing. It uses zero-delay cells, so it shows the netlist logic, not hold or setup behaviour, and the primitive models of `sim/ecp5` keep their own assumptions.
- The 18 lines of rtl/hlink_crc32.sv are counted as not covered, because they are the body of a function that runs only at elaboration. They are left in the figure.
- Seven files have no coverage points: rnic_top, dma_mover, host_link, hlink_rx_phy, hlink_tx_phy and the two packages. The five modules contain no always or initial block, and Verilator line coverage does not count instances and continuous assignments. Whether those assignments are exercised is not measured.
- `make release-checks` was not run as a whole. Its four steps were run separately, gate-sim and coverage side by side on one core each.
