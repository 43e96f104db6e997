# hazelton-rnic

SystemVerilog image of a four-port gigabit RDMA adapter for the Lattice
LFE5U-85F in the CABGA756 package. The adapter moves data between controller
memory, reached over a source-synchronous LVDS link to the host bridge, and
four acquisition nodes on RGMII Ethernet, without a CPU copy. Memory keys are
checked against an ECC-protected key table, pages are translated through
tables in external synchronous SRAM, and deregistration is fenced by a global
epoch stamped on every DMA.

The design is described in `doc/specification.rst`, its ports, registers and
request collisions in `doc/interface.rst`, and the answers to the design
review in `doc/design_review.rst`.

## 1 Layout

| Folder | Contents |
|---|---|
| rtl/ | synthesizable units, `rnic_top` is the device top level |
| constraints/ | pin and clock constraints (LPF), written by `scripts/gen_lpf.py` |
| sim/ecp5/ | behavioural models of the ECP5 primitives that the design instantiates |
| sim/common/ | testbenches of the common modules, the clock unit and the primitive models |
| sim/gate/ | cell models for the gate-level smoke test |
| tb/ | top-level testbench: PHY and node models, host bridge, SRAM model, reference model |
| tests/unit/ | unit testbenches of the arbiter, router, register bridge, key table and fence |
| tests/ref/ | checks of the reference model on good and bad inputs |
| tests/cases/ | directed scenarios, model counterexamples, bad reports for the checkers |
| tests/pins/ | bad constraint files for the pin checker |
| model/ | Murphi models of the fence protocol, the hub-to-fence pipeline and the replay protocols |
| flow/ | post-route checks (clock networks, crossings, placement picture), lint waivers |
| scripts/ | generators, the pin checker, the planted-fault driver |
| runs/ | short records of the runs that decided something |

## 2 Build and Test

The tools are Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack,
Verilator 5.046, Icarus Verilog 13 and rumur 2025.02.02 (Debian package
`rumur`). `build/` holds every output and is never committed. Every staged
step is keyed by the hash of its inputs, not by file dates.

The test command is `make ci`, which CI runs through `.ci/run`. It lints
every unit, checks the pins against the package database, runs the common,
unit and top-level testbenches, plants the faults of `tests/faults.tsv` and
expects a check to catch each, synthesizes the whole design and packs it
against the LPF. Its last line counts the steps as `N passed, N failed`.

| Target | What it does |
|---|---|
| `make ci` | the CI set |
| `make lint` | Verilator -Wall on every module |
| `make pins` | pin plan check against the package database |
| `make unit` | unit testbenches |
| `make faults` | planted faults, each must be caught |
| `make sim` | top-level testbench, CI scenario |
| `make model` | Murphi models, outside CI |
| `make synth` | Yosys synthesis of `rnic_top` |
| `make pnr SEED=n SPEED=8` | nextpnr-ecp5 place and route with the LPF, clock-network and crossing checks, placement picture |
| `make pack` | bitstream |
| `make ooc UNIT=name` | one core unit out of context at 107 MHz |

## 3 Status

Each figure below names the run that made it. The place and route runs are
recorded in `runs/pnr-grade8-run2.md`, `runs/pnr-grade8-run3.md`,
`runs/pnr-closure-grade8.md` and `runs/global-clocks.md`, the unit timing in
the `runs/ooc-*.md` records, and the simulation results are those of `make ci`
on commit 2f3461a, with the seed 2 and 3 runs of the CI scenario after the
testbench capture fix.

| Target | State | Figure | Run |
|---|---|---|---|
| Every core unit closes at 107 MHz out of context, grade 8 | met before the closure edits of 2f3461a, not rerun since | key_table 115.7, fence_engine 116.4, xlate_slice 124.8, dma_mover 111.1, transport_engine 110.7, registration_engine 131.9 MHz (worst seed) | runs/ooc-*.md, runs/transport-fixes.md |
| Host link logic at 1.33 x 125 MHz out of context | open | htx_sclk 132.0, hrx_sclk 130.9 MHz against 166.7 | runs/host-link-throughput.md |
| Full design meets every clock on grade 8 | open | core_clk 47.7 MHz, htx_sclk 106.2, hrx_sclk 103.3, rx_clk port 1 120.5 MHz; gtx_clk and sram_clk met | runs/pnr-grade8-run4.md |
| Every clock on a global or edge network | met with flow/global_order.py | 31 clock nets, 0 failures | runs/pnr-grade8-run4.md, runs/global-clocks.md |
| Bitstream packs | open | no run has met timing | |
| Pins and I/O standards checked against the package database | met | 173 I/O, every port constrained | `make pins`, runs/top-bringup.md |
| Every clock crossing synchronized and bounded in routed delays | open | 23 of 26 pairs, core_clk to rx_clk ports 1 to 3 at up to 9.27 ns against 8.0 | runs/pnr-grade8-run4.md |
| SRAM capture transfer within its phase gap | met on run 3 | 1.67 of 4.5 ns | runs/pnr-grade8-run3.md |
| Protocol models pass | met | fence protocol 1.9 M states, pipeline 5.3 M, replay 7.6 M | runs/model-*.md |
| Reference model flags bad inputs | met | 9 of 9 | tests/ref |
| Top-level CI scenario passes | met | seeds 1, 2 and 3 pass (1147, 1189 and 1158 checks) | `make sim`, runs/mac-transmit-fault.md |
| Directed top-level cases pass | open | 20 of 22 | runs/transport-fixes.md |
| Line coverage of the RTL at least 90 % | open | 92.1 % over all runs, 89.7 % over the passing runs, measured before the transport fixes | runs/release-checks.md |
| No unknown control output after reset (Icarus) | met for control pins | host link data pins unknown for 24 ns after reset | `make four-state` |
| Link bytes per minimum frame about 85 of 105 | open | 93.6 device to host, 99.0 host to device | specification, section 12.1 |
| Line rate of 256-byte writes through the queue limit | met in the link bench | 95.0 % of the link at 450 bytes | runs/host-link-throughput.md |
| Retire within 2 us with one replay | open | 1,720 ns measured at a 190 ns NAK turnaround, about 1,930 ns estimated at the assumed 400 ns | runs/host-link-throughput.md |
| Grade 7 image, 2 MB pages | not started | | |

## 4 Known Issues

Each entry below is a missed target, a failing test, a part not yet built or
a weakness found by a run or by reasoning, with its cause.

1. **Full-design timing on grade 8.** core_clk reaches about 48 MHz against
   80 MHz. The worst paths cross unit boundaries, where out-of-context runs
   time nothing: the arbiter grant through a mover to a slice's stamp
   release, the core reset through a MAC's transmit ready into a read mover,
   and a mover's completion ready through the receive router to the link's
   credit return. htx_sclk and hrx_sclk miss 125 MHz on the link packer,
   unpacker and CRC. The design packs into 85 to 87 % of the logic cells.
2. **Global clocks depend on an undocumented tool behaviour.** nextpnr-ecp5
   0.11.1 skips, without an error, a block RAM or PLL clock once global
   networks 0 to 7 are taken. flow/global_order.py reorders the DCCA cells
   before routing and stops the run when more than eight clocks need those
   networks. The design uses exactly eight, so there is no margin. Two full
   runs (runs/global-clocks.md and runs/pnr-grade8-run4.md) have shown every
   clock routed.
3. **Crossings into the receive clocks.** Three core_clk to rx_clk paths take
   8.14 to 9.27 ns into their first synchronizer stage against the 8 ns
   period (run 4), because the MACs sit beside their pins in the lower
   corners while the core logic that feeds them is spread over the die.
4. **Host link out of context.** htx_sclk and hrx_sclk miss 1.33 x 125 MHz.
5. **Link byte budget.** At minimum frames the link carries 93.6 bytes device
   to host and 99.0 host to device of the 105 available, against about 85,
   and at maximum frames the device-to-host direction needs 103.5 % of the
   link while ACK and credit frames go every 64 cycles (specification,
   section 12.1, review row S1).
6. **Retire bound with one replay.** With cut-through sending and a queue
   limit of 450 wire bytes, the link bench measured 1,720 ns with one replay
   at a 190 ns NAK turnaround. At the assumed 400 ns turnaround the path is
   only estimated, at about 1,930 ns, and a late NAK can wait for one more
   frame, so the 2 us bound is not shown (review rows S2, S3 and S8). The
   cut-through start assumes that every source sends a packet's beats back to
   back.
7. **dr09_pending_reuse and trace_pipeline_1 fail.** With posted credits held
   by the host, the device retires the invalidate once the older writes have
   passed the arbiter, which is where the architecture places a DMA's touch
   of host memory, while the writes are still held in the link. The case's
   driver then registers the index again before the RETIRE reaches it, which
   the device accepts and the reference model flags. The specification allows
   the device's behaviour, and the case expects a refusal.
8. **Transport corner cases.** A work-request fetch that returns an error is
   read again for ever, any failed send DMA ends its request (a transient
   abort too), and a second link drop before the recovery from the first one
   has finished can misjudge what the host accepted (runs/transport-fixes.md).
9. **Fence unit checks.** queue_full is asserted at 511 pending invalidates,
   one entry being kept for the invalidate in the hub's write slot, where the
   unit testbench expects 512, and the retired-through epoch moves before the
   pending bits of the batch are cleared (one every 3 cycles), so a
   registration made right after a RETIRE of a large batch can be refused for
   up to about 19 us and must be retried. Both are listed in
   `tests/known_failures.txt`.
10. **Model counterexamples.** The pipeline model's eight counterexamples are
    replayed by the testbench (`trace_pipeline_*`), but those of the fence
    protocol and replay models are kept as scenario files only and have no
    directed test yet.
11. **Model cuts.** Each model is cut down to finish within five minutes, and
    each run record lists what it leaves out (scrub, sweep, parity, more than
    three host operations, one connection in the replay model).
12. **Registration before the refusal check.** The registration engine writes
    the translation entries before the hub checks the index, so a refused
    registration has already overwritten its table region. The driver must
    reuse a region only after the retire of the key that held it.
13. **Resources.** The movers pack 24 % and 51 % over their estimates, the
    host link about twice its estimate, the transport engine about 55 % over
    it, and the key table uses 17 EBRs against 16.
14. **SRAM.** The SRAM signal list has 65 pins against 68 in the bank plan,
    and the part, its read latency and with it the capture phase are
    assumed. The testbench's SRAM model follows the controller's timing.
15. **Four-state run.** The host link data pins are unknown for 24 ns after
    reset. Control pins and enables stay known.
16. **Coverage.** 89.7 % over the passing runs against 90 %, measured before
    the transport fixes.
17. **Hold.** nextpnr-ecp5 0.11.1 prints no hold analysis for this design
    and its report holds no minimum-delay figures, so hold is unchecked on
    every run.
18. **Not started.** Grade-7 closure, 2 MB pages, full-length rate runs in
    Verilator, seeds 2 to 4 on a clean design, and the golden image.

## 5 Runs

The records in `runs/` are short: what ran, the figures, the cause of each
failure and the fix that followed. The planted faults of CI are listed in
`tests/faults.tsv`, and checks that fail on the design as it stands in
`tests/known_failures.txt`.
