# Transport Engine Faults Found by the Top-Level Testbench

## 1 Design

The top-level testbench failed three cases on the transport engine with seed 1: `ci`, `dr19_reset_unit` and `link_drop_replay`. Two causes were found, both inside the engine, and both were fixed there. The frame format, the register map and the interfaces to the movers, the MAC and the arbiter are unchanged. The ring register copies at the top of transport_host are kept as they were.

## 2 Host Report Read After It Had Moved

rnic_core forms host_accepted_count as the session base plus the sequence number that the host reports in its DONE symbols plus one. The session base is the arbiter count taken at the rising edge of link_up, and it is moved to the new session in the first cycle of link_up. The count therefore describes the old session in that first cycle only. transport_host read it during the resume that follows, and transport_rx during the receive rewind, both after that cycle. The count was then too high by every packet of the old session, so completions and writes that the host had never accepted were taken as accepted.

The failures that follow from it are listed below.

| Case | Failure seen at the pins |
|---|---|
| `link_drop_replay` | a send completion lost with the link is released and never posted again |
| `ci` | the completions of port 2 that were unacknowledged at the retrain are lost, so its sends look stalled |
| `dr19_reset_unit` | WRITEs whose host writes were lost at a retrain are acknowledged to the node with no error completion |

Both units now sample the report into their own register in the first cycle of link_up and use that copy. In transport_rx the rewind judges an unacknowledged write against the report only once it has been taken (report_taken), where it used link_up before. The change to transport_host is the register and the two names in the resume.

## 3 Failed Send Retried Without End

A send whose DMA fails ends its frame with an error beat, and the MAC drops the frame. transport_tx ignored the failure. The node never acknowledged the frame, go-back-N resent it every 40 us (SIM_SHORT), and every later request of the port waited behind it. This is the stall of ports 0, 1 and 3 in `ci` after their transmit keys were invalidated.

The emitter now records the slot and psn of the earliest failed frame in the window, from the error beat. The slot index and a two-bit renumbering count are carried in each frame queue entry for this. When the head of the window stops on the failed frame with everything before it acknowledged, the steps below are taken.

1. The builder is held, and a slot that it is numbering is finished first.
2. Every started slot of the same connection is moved down by the psns that the failed request would still have used, one slot per cycle. The first such slot takes the psn of the failed frame.
3. The connection's next psn is moved down in the same way.
4. An error completion (kind 2) is posted, with the status of the mover's done and the bytes acknowledged before the failed frame. It is posted whether or not the request asked for a completion. The head then moves on and the port is rewound.

The node therefore sees no gap, and the next request goes out under the psn of the failed frame. Frames built before a renumbering still carry the old psns. They are sent, draw a NAK and are built again, and failures among them are not recorded.

## 4 Results

The cases were run before and after the changes with seed 1. The table below gives the final line of each run and the failed checks.

| Case | Before | After |
|---|---|---|
| `ci` | 2590 passed, 1 failed: 20 posted sends never completed (ports 0 to 3) | 1140 passed, 0 failed |
| `dr19_reset_unit` | 1593 passed, 6 failed: five acked WRITEs missing from host memory, 10 posted sends never completed | 1656 passed, 0 failed |
| `link_drop_replay` | 317 passed, 6 failed: one more send never completed after each of the six rounds | 353 passed, 0 failed |

The runs before the change wait for completions that never come, and the device resends the failed frames all the while, which is why they count more checks and host accesses. The after figures come from `make -C tb ci` and from `tb/run_case.sh` on the same build. Some lines of the `ci` run after the change are given below.

```
ref_model: 298 checks, 277 host accesses (132 untranslated), 194 DMAs, 6 invalidates, 0 errors
tb_top: nodes        WRITEs acked 96 checked 57, sends checked 25, completions 88 (46 in error)
1140 passed, 0 failed
```

The whole set of case files was then run with `make -C tb tests` on the final RTL. It ended with `tests: 20 passed, 2 failed`. The two failures are `dr09_pending_reuse` (251 passed, 7 failed) and `trace_pipeline_1` (267 passed, 3 failed), which are listed known failures whose cause is that the retire passes posted writes held by the host. Before the change `dr09_pending_reuse` gave the same figures and the same failed checks.

## 5 Timing

The engine was run out of context with `make ooc UNIT=transport_engine` on speed grade 8 at 107 MHz, with one thread. The first version wrote a renumbered psn in the cycle in which it read the slot. Its worst path on seed 1 ran from the cursor slot through the shared first-psn read port and the subtract into the RAM write data (8.86 ns, 112.80 MHz). The sweep was then split into a read cycle and a write cycle. The runs are listed below.

| Run | Fmax (MHz) | Worst path | Result |
|---|---|---|---|
| seed 1, first version | 112.80 | cursor slot, first-psn read, renumber subtract, first-psn write data | pass |
| seed 1 | 111.33 | head slot, fill minus head slot, builder control, load_word | pass |
| seed 2 | 110.69 | head psn, acknowledged psn compare, head psn enable | pass |
| seed 3 | 114.80 | frame psn, earliest-failure compare, fault status enable | pass |
| seed 4 | 110.83 | head psn, acknowledged psn compare, head psn enable | pass |

The final netlist meets 107 MHz on all four seeds, with about 0.3 ns to spare on seeds 2 and 4. Out-of-Context Timing: transport_engine (section 3) gives 115.06 to 127.53 MHz for the same seeds, so the margin is smaller than before. The seed 2 line of the run is given below.

```
Info: Max frequency for clock 'clk': 110.69 MHz (PASS at 107.00 MHz)
```

The final netlist has 2,686 LUT4, 528 CCU2C, 122 DPR16X4, 2,721 flip-flops and 6 DP16KD. These counts include the uncommitted timing changes to transport_host that were in the working tree, and no count of the tree without this work was made.

## 6 Open Points

The points below were not fixed or not checked. The weaknesses among them were found by reasoning and were not seen in a run.

* A work-request fetch whose completion returns an error status is still read again without end. No completion is defined for a request whose content was never read, and the testbench's host bridge never returns an error status, so the path cannot be exercised. Such a ring stalls its port.
* Every failed send DMA ends its request in error, a transient failure included (a completion that the mover flags, status 7). A send whose key is valid can then complete in error.
* If a resend of a frame fails while its first transmission is still on its way to the node, the request is ended in error although the node took the frame, and the next request reuses its psn. The node then takes that request's first frame as a duplicate and it is lost.
* A second host link drop before the receive rewind of the first has finished makes transport_rx judge the older writes against the newer report. transport_host has the same exposure for completions not yet sent again. A lost write or completion can then be taken as accepted.
* host_accepted_count from rnic_core is right only in the first cycle of link_up. Holding the old base in rnic_core would remove the need to sample it, but that unit was not changed.
* The out-of-context runs cover grade 8 only, with no hold report and no registered ports, as before.
* `ci` fails with seeds 2 and 3, before the change and after it. The device sends frames with a preamble of six bytes and with bad FCS on every port (52 and 43 failed checks after the change, 56 and 35 before). Seed 2 also has one reference-model error, identical before and after: a node WRITE on port 3 (DMA 33) wrote host memory after it had completed. The preamble is formed in the MAC, so the first fault lies outside the transport engine, and neither was investigated further. No posted send was left without a completion in these runs after the change, where the runs before it left 9 and 16.
* Apart from the two `ci` runs above, every run used seed 1 of the testbench. The working tree was also being changed in other units during these runs, so the results belong to the tree as it was at each build.
