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
| tb/ | top-level testbench: PHY and node models, host bridge, SRAM model, reference model, latency variation and stream hold checks |
| tests/unit/ | unit testbenches of the arbiter, router, register bridge, key table and fence, and of the translation entry code |
| tests/ref/ | checks of the reference model on good and bad inputs |
| tests/cases/ | directed scenarios, model counterexamples, bad reports for the checkers |
| tests/pins/ | bad constraint files for the pin checker |
| model/ | Murphi models of the fence protocol, the hub-to-fence pipeline, the replay protocols and the send window |
| flow/ | post-route checks (clock networks, crossings, placement picture), lint waivers |
| scripts/ | generators, the pin checker, the planted-fault driver |
| runs/ | short records of the runs that decided something |

## 2 Build and Test

The tools are Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack and
ecpmulti, Verilator 5.046, Icarus Verilog 13 and rumur 2025.02.02 (Debian
package `rumur`). `build/` holds every output and is never committed. Every
staged step is keyed by the hash of its inputs, not by file dates.

The test command is `make ci`, which CI runs through `.ci/run`. It lints
every unit, checks the pins against the package database, runs the hold log
check on its planted case, runs the common, unit and top-level testbenches,
plants the faults of `tests/faults.tsv` and expects a check to catch each,
builds a flash image from stand-in bitstreams, synthesizes the whole design
and packs it against the LPF. Its last line counts the steps as `N passed, N
failed`, and each step reports its time.

| Target | What it does |
|---|---|
| `make ci` | the CI set |
| `make lint` | Verilator -Wall on every module |
| `make pins` | pin plan check against the package database |
| `make unit` | unit testbenches |
| `make faults` | planted faults, each must be caught or be a listed miss |
| `make hold-cases` | hold log check on the planted hold case of tests/cases, its clean variant and a cut log |
| `make sim` | top-level testbench, CI scenario |
| `make model` | Murphi models, outside CI |
| `make synth` | Yosys synthesis of `rnic_top` |
| `make units` | every unit synthesized alone, cells against the unit budgets |
| `make pnr SEED=n SPEED=8` | nextpnr-ecp5 place and route with the LPF, clock-network, crossing and hold checks, placement picture |
| `make pack` | grade-8 bitstream |
| `make golden` | grade-7 bitstream for the golden slot (grade 7 not closed, so it fails today) |
| `make flash` | SPI flash image with the primary and golden images (specification, section 11.3) |
| `make flash-cases` | make flash on grade-8 and grade-7 stand-in bitstreams, a missing input and a wrong grade |
| `make ooc UNIT=name` | one core unit out of context at 107 MHz, parameters in OOC_PARAMS (`-G DIR=1`) |
| `make depth [UNIT=name]` | LUT levels between registers, whole design or one unit, fails above DEPTH_LIMIT (8) |
| `make depth-cases` | the depth check on four bad netlists (a path one level too deep, a cell of unknown timing, a loop, a registered multiplier), each must fail |
| `make link-budget` | host link load per frame size and retire path, against the specification's limits |
| `make -C tb tests` or `make directed` | every directed case of tests/cases |
| `make epoch-wrap` | epoch wrap at the pins, 67,584 invalidates, outside CI |
| `make port-checks-broken` | the port reset checks on a broken copy of the crossing FIFO, must fail to pass |
| `make -C tb waves [WAVES_SCOPE=tb_top.dut.core]` | testbench with VCD waveforms, window set by +waves_from_ns and +waves_to_ns |
| `make seeds FIRST=1 LAST=100 JITTER=1` | CI scenario on every seed of the range, JITTER=1 with varied internal latencies, outside CI |
| `make unit-faults` | the unit testbenches' own planted faults |
| `make release-checks` | unit faults, gate-level smoke test, four-state run, coverage |
| `make pnr FLOORPLAN=1` | place and route with the placement regions of flow/floorplan.py |
| `make pnr PNR_TIMEOUT=s` | stop a run after s seconds, the picture then drawn from the placement before routing |
| `make release` | four grade-8 seeds and a grade-7 run placed and routed side by side, pack, flash, rate runs, coverage, gate-level smoke test and four-state run, with a count of steps |
| `make results` | every result the documents quote, from committed files |
| `make rates` | full-length rate runs of tests/cases/rate_*, on a build with the device's full timers, outside CI |
| `make bounds [TIMERS=full]` | retire and abort bounds of tests/cases/bound_*, on the shortened or the full timers |

## 3 Status

Each figure below names the run or the record that made it. Commit dfe4e14
is the tree that this landing tested at the pins: the directed set, the CI
scenario on seeds 1 to 100 with varied internal latencies and the bounds on
the shortened timers. transport_engine out of context, synthesis and the
protocol models ran on the same RTL and models (runs/probe-reply.md). The
rate runs, the epoch wrap, the link budget and the release checks ran on
commit 5310775 and were not rerun. Place and route ran on commit e972563
and was not rerun. The clean-clone CI runs are recorded in
runs/integration-checks.md.

| Target | State | Figure | Run |
|---|---|---|---|
| Full design meets every clock on grade 8, setup and hold | open | no routed run: run 10 placed four seeds at 89.7 % of the cells, core_clk 43.9 to 57.9 MHz after placement against 80, and router2 did not converge; last routed core_clk 43.6 MHz (run 5) | runs/pnr-grade8-run10.md |
| Grade-7 place and route of the same netlist | measured, not a target yet | placed, not routed: core_clk 45.0, gtx_clk 96.1, htx_sclk 59.3, hrx_sclk 98.6 MHz after placement | runs/pnr-grade8-run10.md |
| Packed design within about 80 % of the logic cells | missed | 75,014 TRELLIS_COMB (89.7 %) and 201 of 208 DP16KD on e972563; 85.4 % on the slice change alone before the last merges | runs/pnr-grade8-run10.md, runs/cells.md |
| Core paths within 8 LUT levels (`make depth`) | missed | 1,313 core_clk register inputs at 9 levels or more, worst 11.7 in the arbiter, on e972563 | runs/pnr-grade8-run10.md, runs/core-structure.md |
| Every core unit closes at 107 MHz out of context, grade 8 | met where rerun | transport_engine 119.57 MHz (seed 1) and 124.47 MHz (seed 2) on the RTL of dfe4e14, xlate_slice 153.35 and key_table 125.33 MHz on the entry-index change (seed 1); host_arbiter 112.3, reg_bridge 157.8, transmit dma_mover 147.3, fence_engine 155.0 MHz on the trees of their records | runs/probe-reply.md, runs/entry-index-and-clear.md, runs/core-structure.md |
| Host link logic at 1.33 x 125 MHz out of context | missed | htx_sclk 130.96, hrx_sclk 133.12 MHz against 166.7, worst of seeds 1 and 2 | runs/link-byte-budget.md |
| Every clock on a global or edge network | met on run 5 | 31 clock nets, 0 failures; not checked on run 10, which did not route | runs/pnr-grade8-run5.md |
| Every clock crossing bounded in routed delays | met on runs 5 and 6 | 26 of 26 pairs; not checked on run 10 | runs/pnr-grade8-run5.md |
| Bitstream packs, flash image with a grade-7 golden fallback | open | no run has met timing; `make flash` built and checked on stand-in images only | runs/flash-and-hold.md |
| Hold check of the flow | met on the planted case | fails on tests/cases/hold_skew (slack -4.02 ns); no full-design run has routed with it | runs/flash-and-hold.md |
| Pins and I/O standards checked against the package database | met | 173 I/O, every port constrained, 65 SRAM pins | `make pins`, runs/sram-model.md |
| Each external interface budgeted, assumed figures marked | open | every margin positive on assumed figures except the MDC period, 0.04 ns short with the reference 100 ppm fast | specification, sections 3.6 to 3.12 |
| Top-level CI scenario passes | met | seeds 1 to 100 with varied internal latencies, 100 of 100 on dfe4e14 | `make seeds FIRST=1 LAST=100 JITTER=1` |
| Directed top-level cases pass | met with listed failures | 106 of 109 pass on dfe4e14; send_range_tail and window_head_host_retrain fail on their listed checks only, window_head_random_state stops before reset (item 27) | `make directed` |
| Each domain reset alone, in mid-traffic, after its FIFO pointers wrapped | met on seed 1 | 10 of 10 reset cases, port reset checks at 175 ports, in the directed set of 5310775 | runs/reset-matrix.md |
| Fence across the wrap of E at the pins | met on seed 1 | 67,584 invalidates, 1,100,003 checks, 0 failed, 139 s, on 5310775 | `make epoch-wrap` |
| Line rate on every port both ways, 64-byte frames | missed | WRITEs in at line rate, sends out at 99.49 % on every port (the run wants line rate within one frame and 0.1 %), no ACK frame on the wire, on 5310775; a driver ring of 256 entries gives the same, and the cause is not traced (item 23) | runs/rates.md |
| Line rate on every port both ways, 1,518, 1,485, 1,455 and 1,323-byte frames | met | no pause, overrun, retransmission or replay; link from the host 91.82, 92.41, 92.44 and 92.36 %, to the host 90.53, 90.88, 90.02 and 90.59 %, 2 ms each after 400 us, on 5310775 | runs/rates.md, section 9 |
| 11.9 M lookups per second, every lookup missing | missed | 11.87 M lookups per second through the SRAM against 11.9, every lookup a miss, 23.75 M SRAM accesses per second, the sends at 99.49 %, on 5310775 | runs/rates.md |
| Link bytes at every frame size from 64 to 1,518 bytes | met in the budget and at the pins | 69.3 and 82.2 bytes of 105 at minimum frames, at most 92.4 % of the link at any size; the rate runs measure 92.44 % from the host at the budget's worst size (1,455 bytes) against 92.4 %, and 90.88 % to the host at its worst size (1,485) against 91.2 %, on 5310775 | `make link-budget`, runs/rates.md, section 9 |
| Retire within 2 us with one replay, host NAK at 400 ns | met at the pins | worst 1,258 ns over 100 positions of the invalidate, 69 of them with a replay of the last older write, NAK turnaround 393 ns, on dfe4e14; an invalidate behind a second invalidate of a just-retired index retires within 2 us (retire_after_reinvalidate, 6,632 ns before the clear change) | `make bounds`, runs/entry-index-and-clear.md |
| Abort and release within 100 us of a PHY or host link drop | met inside the device | every epoch released 0.15 to 3.92 us after the drop for the six causes, the link or port back without reconfiguration, on dfe4e14; bound_abort_host_retrain and bound_abort_pll_htx fail on bytes outside a frame at the bridge and bound_abort_rx_clock on a link watchdog during the case (item 6) | `make bounds`, runs/bounds.md |
| Protocol models pass | open at the default two threads | send window 1,264,359 states (53 s) and replay 3,575,328 (103 s) pass on dfe4e14; fence protocol and pipeline stop at the 300 s limit with two threads on this machine and pass with eight, 8,171,712 states in 269 s and 7,649,779 in 105 s (item 32) | `make model`, runs/probe-reply.md |
| Every planted fault caught by its check | open | 15 of 19 rows caught in the clean clone of 795762f with the build changes, F06, F07, F13 and F15 listed misses, F01 caught by its own check in 144 and 167 s | runs/ci-time.md, runs/planted-faults.md |
| Line coverage of the RTL at least 90 % | met on 5310775 | 94.8 % over the 86 passing runs, 95.5 % over all 113 | runs/release-checks.md, section 7 |
| No unknown control output after reset (Icarus) | met on 5310775 | 1,780,000 checks, 0 failed | `make four-state`, runs/release-checks.md, section 7 |
| Gate-level smoke test | met on 5310775 | 2,065 passed, 0 failed | `make gate-sim`, runs/release-checks.md, section 7 |
| Grade-7 closure, 2 MB pages | not started | | |

## 4 Known Issues

Each entry below is a missed target, a failing test, a part not yet built or
a weakness found by a run or by reasoning, with its cause.

1. **Full-design timing on grade 8.** Run 10 (commit e972563) placed the
   design on four seeds at 89.7 % of the logic cells, with core_clk
   estimated at 43.9 to 57.9 MHz after placement against 80 MHz, gtx_clk at
   89 to 113 MHz and both host link clocks below 125 MHz, and router2 did
   not converge on any seed. Runs 8 (94 %) and 9 (87 %, core_clk 57.8 MHz
   after placement) did not route either. The last routed figure is run 5
   (core_clk 43.6 MHz). No bitstream exists, so `make pack`, `make golden`
   and `make flash` stop on their missing inputs (runs/pnr-grade8-run8.md
   to run10.md).
2. **Logic cells.** The target is about 80 %. Two passes moved memories into
   block RAM and removed repeated register slices, from 93.7 to 86.6 % and
   then to 85.4 % (runs/cells.md), and the changes merged after them (page
   reads and completion reassembly, the compact link framing, the transport
   recovery rules) brought the design back to 89.7 %. Block RAM is 96.6 %
   used, so a third pass must take logic out of the units, and the units
   furthest over their estimates are the host link (179 %, the arbiter and
   register bridge coming on top), the transport engine (160 %) and the
   transmit mover (155 %) (specification, section 4). Mapping carry chains
   of 5 to 8 bits to LUTs would free about 1,400 cells but deepens the
   arbiter to 12.5 levels.
3. **Logic depth.** `make depth` fails its limit of 8 levels: on e972563,
   1,313 core_clk register inputs lie at 9 levels or more, worst 11.7 in the
   arbiter's wire-byte count by packet type, which the link framing added.
   The per-slice abort, link and reset copies took the deep paths that
   crossed units from 221 to 35 (runs/core-structure.md), but several unit
   outputs are still decoded after their registers (specification, section
   12.6), so the out-of-context runs do not time them. A translation slice
   maps to 7 levels alone and to 10 in the full design, for a reason not
   found.
4. **Global clocks depend on an undocumented tool behaviour.** nextpnr-ecp5
   0.11.1 skips, without an error, a block RAM or PLL clock once global
   networks 0 to 7 are taken. flow/global_order.py reorders the DCCA cells
   before routing and stops the run when more than eight clocks need those
   networks. The design uses exactly eight, so there is no margin, and the
   hrx_sclk and sram_clk FIFOs stay in LUT RAM for that reason.
5. **Host link out of context.** htx_sclk and hrx_sclk reach 130.96 and
   133.12 MHz against 166.7 (runs/link-byte-budget.md). The placement
   regions of flow/floorplan.py raised both in run 6 but not to 125 MHz,
   and on one seed of two the placer never finished legalisation with them.
6. **Bounds at the pins.** The retire bound and the abort bound are met
   (section 3), but three bound cases fail on other checks. After a RETRAIN
   from the host or a loss of lock of PLL_HTX the bridge model reads 16
   bytes outside a frame before it takes the link down, because the
   device's restarted gearbox puts its training marks at a new word
   alignment (bound_abort_host_retrain, bound_abort_pll_htx). In
   bound_abort_rx_clock a link watchdog expired during the case on
   0f5925c, which it did not on the tree before the link framing change;
   the cause is not traced. After a host link drop the RETIRE reaches the
   host only after the retrain, 96.6 to 105.9 us after the drop with full
   timers, because training with 128 delay taps takes about 95 us, while
   the epochs are released inside the device within 3.92 us (runs/bounds.md).
7. **Link budget assumptions.** The budget of 345 queued wire bytes is taken
   to carry 95.0 % of the link from a backlog measured with 285-byte frames.
   The budget counts a work-request fetch of eight requests, which the
   transport engine now waits for, and a driver that writes SQ_DOORBELL for
   fewer requests costs more. The STATE term of the budget is about 0.2
   points high, because STATE frames leave about 1,120 ns apart. A
   completion's payload starts at byte 0 of its first beat, which disagrees
   with one sentence of the specification, section 6.2, and a one-word
   shortfall of a last completion with a non-zero offset would be written
   as the carry word without a bad flag (runs/link-byte-budget.md). The
   retire path measured at the pins did not reach the worst placement of
   section 12.2 (1,935 ns).
8. **Credit admission fairness.** A source waits behind at most 15 packets of
   its own class (specification, section 6.4), shown in the arbiter's unit
   testbench only. The longest wait behind packets of all sources rose
   from 14 to 26 packets, against the testbench's 30.
9. **Transport corner cases.** A work-request fetch completed in error is
   read again only after the next SQ_DOORBELL write and is reported by no
   register. A send whose payload the host completes in error is taken as
   an abort and sent again without limit. send_drop and double_drop pass on
   the RTL before their fixes too, so the aborted-send and second-drop
   paths are fixed by reasoning and one failing seed only
   (runs/transport-fixes.md, sections 7 and 8).
10. **Pending clears.** The clears of a batch of 512 invalidates trail its
    retire by up to 2,560 cycles (32 us) and are written only while the
    pending bit holds their own epoch, so nothing waits for them. The check
    that a registration is refused while a second invalidate of its index
    is pending runs in the key table's unit testbench only. The pipeline
    model now takes 268 s of its 300 s limit and the fence protocol model
    245 s (runs/entry-index-and-clear.md).
11. **Model traces at the pins.** Two link drops inside one fill cannot be
    made at the pins, the 32-bit wrap of the driver's retired-through compare
    is not reached, the repeated replays of the replay model's last
    counterexample are not reached with the shortened simulation watchdogs,
    and in trace_fence_protocol_4 and 5 only probes inside the device, not
    the pin checks, caught the removed rules (doc/design_review.rst, section
    10).
12. **Model cuts.** Each model is cut down to finish within five minutes, and
    each run record lists what it leaves out (scrub, sweep, parity, more than
    three host operations, one connection in the replay model).
13. **Registration before the refusal check.** The registration engine writes
    the translation entries before the hub checks the index, so a refused
    registration has already overwritten its table region. The driver must
    reuse a region only after the retire of the key that held it. A REGRD
    of REG_RESULT that finishes in the cycle after a REG_GO write could
    return the previous registration's result, found by reading the RTL and
    not seen in a run (runs/release-checks.md, section 6).
14. **SRAM.** The part is taken to be a pipelined ZBT SRAM (read latency 2,
    late write) whose figures are assumed, and the device drives 65 of its
    pins (specification, sections 3.2 and 3.4). The SRAM read setup margin is
    0.5 ns, no test puts a read within about 1.7 us of a write, and the CI
    scenario makes only about 40 SRAM reads a seed (runs/sram-model.md).
15. **Release checks.** Coverage, the gate-level smoke test and the
    four-state run had stopped building after commit c52268c (a stale
    coverage exclusion, a missing SRAM side reset path and hierarchical
    probes in the gate-level bench, and an inside expression that Icarus
    does not take). They pass on 5310775 with those mends
    (runs/release-checks.md, section 7). In the coverage build
    link_done_clock_stop fails on the first RETIRE of the next session,
    for a cause not traced. send_range_tail fails on its listed checks,
    because the device sends the frames of the pages that translate
    before it completes the send in error, and the node model accepts a
    send only whole; the specification does not say what a node receives
    of such a send (runs/release-checks.md).
16. **Hold.** nextpnr-ecp5 0.11.1 prints its hold count only when it is above
    zero. flow/check_hold.py counts a missing line as zero only when the
    post-route timing report reached its clock summary, and it fails on the
    planted case of `make hold-cases`. No full-design run has routed, so
    hold is unchecked on the design.
17. **Flash image and golden fallback.** The golden image is the grade-7
    build, which does not exist until grade 7 closes. ecpmulti 1.4-12 aborts
    when the golden image is given without a further input, so the golden
    image is written twice and the flash carries a spare slot
    (specification, section 11.3). The flash size of 128 Mbit is assumed,
    and the fallback has not been tried on a board.
18. **Planted faults missed.** F06, F07, F13 and F15 of `tests/faults.tsv`
    are listed misses. F15 (the slice's fill fire negated) was caught before
    the slice's hit and fill words moved into block RAM and is missed on
    0f5925c, for a cause not traced. The CI scenario does not check that a WRITE with a live
    key is executed (F06), nor the slice's stamp pushes for back-to-back
    requests (F07), and the fence engine's unit testbench has no case at the
    2^15 distance (F13). F10 and F16 are caught only by the fence engine's
    own assertion (runs/planted-faults.md).
19. **Device-side drops seen late by the host.** After a core reset, a
    board reset or a PLL_HTX loss of lock the device sends no RETRAIN and
    its forwarded clock stops for less than the host's 2 us, so a host sees
    unaligned symbols until its own 32 us watchdog. After a loss of the
    forwarded receive clock the device sends RETRAIN, 1 to 2 us after the
    last edge (specification, section 11.2).
20. **Limits of ack coalescing.** A node acknowledgement waits up to
    ACK_DELAY_US (16 us) for a send on its own connection. With the sends on
    other connections, a port's ACK frames would take 4.2 % of its transmit
    wire per acknowledged connection at minimum frames, 16.8 % with four,
    and more than four connections in flight on one port defeat the
    coalescing. Neither case has been run (specification, section 12.7).
21. **Latency variation and hold checks.** The testbench varies latencies
    and checks beat holding at the arbiter inputs, the router, the
    registration engine and the transport streams, not on the streams inside
    the movers and translation slices (runs/lost-write-race.md). The
    directed cases of the lost-write faults reproduce them through one
    seed's timing only.
22. **Connection reopen.** A frame judged before a CONN_CTRL write is still
    delivered and acknowledged with the psn from before the reopen, and a
    write queued for the host before the CONN_CTRL write is rewound at a
    drop to its own psn, which can move a reopened entry back
    (runs/reset-matrix.md, section 9).
23. **Line rate at minimum frames.** On 5310775 the sends of every port reach
    99.49 % of line rate at 64-byte frames and under the all-miss load,
    below the rate run's limit of line rate within one frame and 0.1 %, so
    rate_64 fails and the all-miss load serves 11.87 M lookups per second
    against 11.9. No ACK frame is on the wire and no frame is dropped or
    sent again, and a driver ring of 256 entries gives the same figure, so
    the driver's ring is not the limit. On the tree of the ack rule the
    sends reached 99.99 %. The cause is not traced (runs/rates.md).
24. **Not started.** Grade-7 closure and 2 MB pages.
25. **CI time.** The CI set aims at twenty minutes and took 4,564 s in a
    clean clone of 795762f with the build changes of runs/ci-time.md and
    3,442 s in the clean clone of 905921b (both 15 passed, 0 failed),
    against 10,580 s before (runs/integration-checks.md, section 7). The shared planted-fault
    build had failed because Verilator 5.046 merged the whole bench into one
    C++ unit for its single compile job, and gcc did not finish it within
    the 1,500 s row time-out. The bench is now compiled one file at a time,
    the evaluation at -O1 and the test sequence and start-up code at -O0,
    which takes its build from 4,292 to 1,151 s with two jobs at the same
    scenario run time. The rest is bound by CPU on two jobs: three bench
    builds take about 5,700 s of CPU and synthesis 1,400 s. Running the CI
    scenario on the shared fault build would save one bench build, but the
    scenario would then run on the instrumented copy and not on the
    committed RTL, so it is not done.
26. **Send window after renumbering.** A frame built under psns that a
    failed send then gives back is dropped at the MAC once the numbering
    has moved on, but one emitted before the renumbering can still reach
    the node, so a gap and a NAK remain possible with fast following frames
    (runs/transport-window.md). The send window cases run only on the seed
    each one pins, and window_line_rate now runs as rate_window_1518 on the
    full timers, because the shortened timers' rates are not specified.
27. **Random initial values.** window_head_random_state starts every
    register that has no reset at a random value, and the fence engine's
    assertions and the SRAM model's setup checks fire before reset ends, so
    the case stops at 260 ns. The device takes its initial values from the
    configuration, and window_head_power_up, which deposits a random head
    connection before reset, passes.
28. **Testbench limits found with the new cases.** The node model without
    the window checks NAKs every frame of a gap and puts the asked-for psn
    in a NAK's ack field rather than the psn 32 below it, and matches a
    send to a single frame, so multi-frame sends are checked only by the
    window checks. The reference model counts host reads by sends after
    their completion was polled (7 to 100 a run) without failing on them.
    REG_RESULT's power-up value of 0x0A8800 was not reproduced, because the
    bench starts every register at its initial value.
29. **Failed resend of a frame that left.** Such a request ends on the
    node's reply to a probe (specification, section 5), and every node must
    answer every probe (interface specification, section 6). A node that
    does not leaves the request and its port's window waiting. The reply
    rule runs at the pins only in the directed cases, because the CI
    scenario sends no probe. A reply that arrives while another is judged
    costs one more time-out, a probe of a second connection in the same
    window and a reply of an older probe have not been run, and a stale
    reply is told from a current one by its 8-bit tag, which wraps after 256
    probes (51 ms at the full timers) (runs/probe-reply.md).
30. **Block RAM.** The table of sent psns adds four block RAMs, so synthesis
    of the RTL of this landing uses 205 of the 208 DP16KD (50,953 LUT4,
    7,806 CCU2C, runs/probe-reply.md).
31. **Completions of earlier link sessions.** The router drops them by the
    count of reads that the host accepted before each drop and has not yet
    answered. This holds only while the host bridge answers every read it
    accepted, across retrains too, in request order per requester id, and
    never poisons a completion (interface specification, section 4). A
    bridge that drops one owed completion leaves every later completion of
    that requester dropped. The owed count holds eight unanswered reads of
    a requester over 31 retrains, and a read must be answered within 32,768
    packets at the arbiter.
32. **Protocol models.** The fence protocol and pipeline models have the
    state counts of 5310775 but stop at the five-minute limit of `make
    model` with its default two threads on the machine of this landing,
    where the replay model also takes 103 s against 47 s before. With eight
    threads they pass in 269 s and 105 s, so the fence protocol model is
    within 31 s of its limit and is not cut down yet. The send window model
    (specification, section 13.4) holds one connection, two requests of
    three frames in all and a tag counted modulo 3. A second connection
    sharing the window, aborts (done status 7), CONN_CTRL and a mover stage
    between the DMA and the MAC are left out, because a version with three
    requests and the mover stage did not finish within the limit. In that
    model the check that no copy left since the probe, the probe only for
    the head frame and the closing of stale frames are not needed, and the
    RTL keeps them.

## 5 Runs

The records in `runs/` are short: what ran, the figures, the cause of each
failure and the fix that followed. The planted faults of CI are listed in
`tests/faults.tsv`, and checks that fail on the design as it stands in
`tests/known_failures.txt`.
