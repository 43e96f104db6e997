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

The figures below come from the runs named in each row. Place and route
figures are from `runs/pnr-grade8-run2.md` (commit df456bc), unit timing from
the `runs/ooc-*.md` records, and simulation results from the commit that
carries this README.

| Target | State | Figure | Run |
|---|---|---|---|
| Every unit closes at 107 MHz out of context, grade 8 | met for every core unit except the host link | key_table 115.7, fence_engine 116.4, xlate_slice 124.8, dma_mover 111.1, transport_engine 115.1, registration_engine 131.9 MHz | runs/ooc-*.md |
| Host link logic at 1.33 x 125 MHz out of context | open | htx_sclk 129.9, hrx_sclk 112.0 MHz worst seed | runs/ooc-host_link.md |
| Full design meets every clock on grade 8 | open | core_clk 42.4 MHz, gtx_clk 113.7, htx_sclk 103.1, hrx_sclk 101.2, rx_clk port 1 119.1 MHz | runs/pnr-grade8-run2.md |
| Every clock on a global or edge network | open | core_clk, gtx_clk and htx_sclk left unrouted by nextpnr | runs/pnr-grade8-run2.md |
| Bitstream packs | open | not packed, because no run passed | |
| Pins and I/O standards checked against the package database | met | 173 I/O, every port constrained | `make pins`, runs/top-bringup.md |
| Every clock crossing synchronized and bounded in routed delays | open | 26 pairs and no failure on the trial placement, none on a clean run | runs/pnr-grade8-run1.md |
| Protocol models pass | met | fence protocol 1.9 M states, pipeline 5.3 M, replay 7.6 M states | runs/model-*.md |
| Reference model flags bad accesses | met | 9 of 9 bad inputs flagged | tests/ref |
| Top-level testbench passes the CI scenario | open | see the known issues | `make sim` |
| Line coverage of the RTL at least 90 % | open | 92.1 % over all runs, 89.7 % over the passing runs | runs/release-checks.md |
| No unknown control output after reset (Icarus) | met for control pins | data pins of the host link unknown for 24 ns after reset | runs/release-checks.md |
| Link bytes per minimum frame about 85 of 105 | open | 93.6 device to host, 99.0 host to device | specification, section 12 |
| Retire within 2 us with one replay | open | 1,720 ns measured at a 190 ns NAK turnaround, about 1,930 ns estimated at the assumed 400 ns | runs/host-link-throughput.md |
| Line rate of 256-byte writes through the queue limit | met in the link bench | 95.0 % of the link at 450 bytes | runs/host-link-throughput.md |
| Grade 7 image, 2 MB pages | not started | | |

## 4 Known Issues

Each entry below is a missed target, a failing test, a part not yet built or
a weakness found by a run or by reasoning, with its cause.

1. **Global clocks lost in place and route.** nextpnr-ecp5 0.11.1 leaves
   core_clk, gtx_clk and htx_sclk without any routed clock wire and reports no
   error, because only eight global networks can reach block RAM clock pins
   and clocks that need none of them take them first
   (`runs/pnr-grade8-run2.md`). flow/clock_routes.py fails the run on it.
2. **Full-design timing on grade 8.** core_clk routes at 42.4 MHz against 80
   MHz. The worst paths cross unit boundaries (arbiter grant into a source's
   ready, the fence and a slice's stamp RAM), where out-of-context runs time
   nothing. gtx_clk, htx_sclk, hrx_sclk and one receive clock also miss 125
   MHz. The design packs into 85 % of the logic cells.
3. **Host link out of context.** htx_sclk and hrx_sclk miss 1.33 x 125 MHz
   (`runs/ooc-host_link.md`).
4. **Link byte budget.** At minimum frames the link carries 93.6 bytes device
   to host and 99.0 host to device of the 105 available, against about 85,
   and at maximum frames the device-to-host direction needs 103.5 % of the
   link, because ACK and credit frames go every 64 cycles (specification,
   section 12.1, review row S1).
5. **Retire bound with one replay.** With cut-through sending and a queue
   limit of 450 wire bytes, the link bench measured 1,720 ns with one replay
   at a 190 ns NAK turnaround. At the assumed 400 ns turnaround the path is
   only estimated, at about 1,930 ns, and a late NAK can wait for one more
   frame, so the 2 us bound is not shown (review rows S2, S3 and S8).
6. **Top-level CI scenario.** Posted sends stop completing on a port after a
   send whose key was invalidated, because a send whose DMA fails is retried
   forever (`tests/README.md`).
7. **dr09_pending_reuse and trace_pipeline_1 fail.** With posted credits held
   by the host, the device retires the invalidate once the older writes have
   passed the arbiter, which is where the architecture places a DMA's touch
   of host memory, while the writes are still held in the link. The case's
   driver then registers the index again before the RETIRE reaches it, which
   the device accepts and the reference model flags. The specification allows
   the device's behaviour, and the case expects a refusal.
8. **dr19_reset_unit fails.** After retrains in traffic, WRITEs are
   acknowledged to the node with no error completion while their data never
   reached host memory, and the sends of port 2 stop completing.
9. **link_drop_replay fails.** A send completion lost with the link is not
   posted again after the retrain (second-reading case 2).
10. **Fence unit checks.** queue_full is asserted at 511 pending invalidates,
    one entry being kept for the invalidate in the hub's write slot, where the
    unit testbench expects 512, and the retired-through epoch moves before
    the pending bits of the batch are cleared (one every 3 cycles), so a
    registration made right after a RETIRE of a large batch can be refused for
    up to about 19 us and must be retried. Both are listed in
    `tests/known_failures.txt`.
11. **Model counterexamples.** The pipeline model's eight counterexamples are
    replayed by the testbench (`trace_pipeline_*`), but those of the fence
    protocol and replay models are kept as scenario files only and have no
    directed test yet.
12. **Model cuts.** Each model is cut down to finish within five minutes, and
    each run record lists what it leaves out (scrub, sweep, parity, more than
    three host operations, one connection in the replay model).
13. **Registration before the refusal check.** The registration engine writes
    the translation entries before the hub checks the index, so a refused
    registration has already overwritten its table region. The driver must
    reuse a region only after the retire of the key that held it.
14. **Resources.** The movers pack 24 % and 51 % over their estimates, the
    host link about twice its estimate, the transport engine about 55 % over
    it, and the key table uses 17 EBRs against 16.
15. **SRAM pins.** The SRAM signal list has 65 pins against 68 in the bank
    plan, and the SRAM part, and with it the read capture phase, is assumed.
16. **Four-state run.** The host link data pins are unknown for 24 ns after
    reset. Control pins and enables stay known.
17. **Coverage.** 89.7 % over the passing runs against 90 %.
18. **Not started.** Grade-7 closure, 2 MB pages, full-length rate runs in
    Verilator, seeds 3 and 4 on a clean design, and the golden image.
