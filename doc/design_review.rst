..
   ============================================================================
   design_review.rst : review findings, fixes and covering tests
   ============================================================================

==========================================
Four-Port Gigabit RDMA Adapter
==========================================

-------------
Design Review
-------------

Before any design work the plan was read against the requirements by
reviewers who had no part in it and were given only the requirements and the
plan. Each took one kind of failure (ordinary operation, limits and errors,
budgets), worked concrete cases through the plan step by step, and
recomputed its rates, buffer depths, crossings, resources and pins. Only
faults that could be shown with a failing case were reported. The plan was
then fixed. The rows DR-01 to DR-30 are those faults, and the rows P1 to P8
are the points that the review left to the specification. Rows C1 to C4
settle four cases raised by a second reading of the plan. Rows M1 to M8 are
rules that the protocol models showed to be needed, and rows U1 to U7 are
faults that the unit testbenches found, since fixed. Rows S1 to S8 were
found when the specification's margins were derived from the RTL, S8 with
the cut-through link, and have not been through a review of their own. Rows
T1 to T3 are faults that the top-level CI scenario showed on some seeds,
T1 and T2 once the logic depth rework had moved the timing and T3 once the
internal latencies of the testbench were varied. T4 was shown by the core
reset test.
Rows L1 to L10 were found when the host link byte plan was read by a
reviewer who had no part in it (section 12). Rows T4 to T7 are a
testbench fault of a directed case and three transport corner cases
(section 13). Rows R1 and R2 are faults that the full-length rate runs
showed (section 14). Rows V1 to V13 are faults found by directed tests at
the pins that were written from the documents by engineers who had not
written the RTL under test (section 15).

Severity is high where a requirement fails, medium where it fails only in a
plausible corner or the margin is gone, and low otherwise. Tests are named
as in the testbench, and model runs by their counterexample traces
(model_pipeline_n, model_fence_protocol_n, model_replay_n). Every trace is
replayed at the pins by a directed test of the same number
(trace_pipeline_n, trace_fence_protocol_n, trace_replay_n), listed in
section 10, and a _bad or _broken case breaks a rule of the host bridge or
the node in the testbench to show that a check reports it. A test not yet
written or a run not yet made is stated as such. The specification and the
interface specification are cited by section.


1 Translation and Fencing
=========================

The findings on translation and fencing are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - Idle beats carried the current E while a lookup beat carried the E
       of its read, so an idle beat with E+1 overtook a lookup with E, the
       empty slices reported E+1 and the invalidate retired early.
     - high
     - Every beat carries the E of its own slot down the same pipeline
       (specification, section 9.2).
     - dr01_bus_epoch, model_pipeline_6
   * - DR-02
     - A stamp pushed when the translation returned, or an EBR FIFO whose
       empty flag lags, let the low-water mark show a newer epoch meanwhile.
     - high
     - Stamp pushed when the beat is accepted, mark formed from registers
       with a bypass (section 9.5).
     - dr02_stamp_push, model_pipeline_7
   * - DR-03
     - The tree result was three cycles old while the invalidate's own
       distance used the current E, and an invalidate newer than the sample
       got a distance near 65,535 and retired at once.
     - high
     - E sampled once with the marks and carried down the tree, retire rule
       with 0 < distance < 2^15 (section 9.6).
     - dr03_fence_sample, model_pipeline_8
   * - DR-04
     - A lookup between the read and the write of the invalidate's
       read-modify-write read the context valid and was stamped E+1.
     - high
     - E increments and the flush goes out in the write slot, and the write
       slot grants no lookup (section 9.3).
     - dr04_inval_rmw, model_pipeline_4
   * - DR-05
     - A fill requested after the flush but looked up before it was
       installed, and after retire and reuse a hit used the freed page.
     - high
     - Fill installed only if no flush since its lookup beat, same-cycle
       flush wins, tag holds the generation (section 9.4).
     - dr05_stale_fill, model_pipeline_2
   * - DR-06
     - A hit waiting behind an older miss read a line that the miss's fill
       had just overwritten.
     - medium
     - A hit takes its entry in the probe cycle (section 9.4).
     - pipeline model default run, no directed test yet
   * - DR-07
     - Late hub results, SRAM fills and completions of an aborted DMA
       pushed dead stamps or were taken by a new DMA, and a packet cut off
       at the arbiter stalled it.
     - high
     - Abort generations on every request, poisoned end for a started
       packet (sections 9.9 and 9.10).
     - dr07_abort_late, pipeline model default run, model_fence_protocol_6
   * - DR-08
     - A torn-down connection or a failed later lookup released no stamp,
       so every later invalidate hung.
     - medium
     - Every end of a DMA releases its stamp once (section 9.9).
     - dr07_abort_late for aborts, model_fence_protocol_7 and 9. A directed
       test of a failed later lookup and of a teardown is not yet written
   * - DR-09
     - An index was registered again as soon as its valid bit cleared, and
       a DMA on the old rkey wrote the new registration's pages.
     - high
     - Pending bit set by the invalidate refuses registration until the
       retired-through epoch covers the bit's epoch, and a region is reused
       only after the retire (section 9.8).
     - dr09_pending_reuse, model_pipeline_1, model_fence_protocol_13,
       key_table unit test (refused until retired)
   * - DR-10
     - An all-zero SRAM word is a valid SECDED codeword, and a word read
       one cycle off returned a neighbouring entry.
     - high
     - Valid bit, inverted check bits over the entry address, double error
       aborts the DMA, cached check bits checked on every hit
       (section 7.3).
     - not yet written


2 Host Link and Ordering
========================

The findings on the host link and ordering are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-11
     - A 1,492-byte write granted just before the retire took 2.35 us on
       the link, and a full 1,000-byte queue counted before framing made it
       4.0 us.
     - high
     - Writes cut at pages and to at most 160 bytes, admission by wire bytes
       within TX_QUEUE_LIMIT_BYTES (345), retire with strict priority,
       cut-through link sending (section 12.2). Line rate is S2 and the case with a
       replay is S3.
     - dr11_retire_bound, without a replay
   * - DR-12
     - The retire waited for posted credits and for a replay of the queue
       after one CRC error.
     - medium
     - Retire class with its own credit, and the arbiter admits a packet
       only with a credit of its class open, so nothing past it waits for
       a credit and a retire is never queued behind a posted write
       (sections 5 and 6.4). Queue limit derived over one replay with
       assumed host figures (section 12.2).
     - host_arbiter unit testbench for the credit admission,
       dr09_pending_reuse holds posted credits, replay case not yet
       written
   * - DR-13
     - A retire waiting in the replay buffer was lost with the link, and
       the driver blocked forever.
     - high
     - Retired-through epoch as state, sent first after every retrain and
       readable (section 9.7).
     - dr13_retire_drop, model_fence_protocol_3
   * - DR-14
     - A read completion (45 bytes) and a work request as four register
       writes (60 bytes) used all 105 link bytes of a minimum frame.
     - high
     - Work requests fetched from rings in batches, completions and acks
       coalesced. The design still misses the 85-byte target (S1).
     - section 12.1 arithmetic, full-length run not yet made
   * - DR-15
     - A full pending queue held the register class, a completion stuck
       behind it kept a stamp live and the fence never retired.
     - medium
     - No class waits behind another, per-class receive buffers, own
       invalidate credit (section 6.4).
     - ci exercises all classes. A directed test with a full pending queue
       not yet written
   * - DR-16
     - A work completion passed the writes it reports at the round-robin
       arbiter.
     - medium
     - A completion is posted only after its writes have passed the
       arbiter (interface specification, section 5).
     - ci, judged by the reference model, no directed test
   * - DR-17
     - A host that keeps its clock but stops returning credits, or a lost
       incremental credit update, was never declared a drop.
     - medium
     - Cumulative credits resent periodically, replay and credit watchdogs
       within the 100 us bound (section 12.3).
     - replay model rules 6 to 8 (default run 7,601,280 states, no
       error). A directed test is not yet written
   * - DR-18
     - The gearing sequencer stopped with the forwarded clock, so the
       link could not retrain.
     - medium
     - Sequencer in core_clk on every training, sequence numbers and
       credits restart at both ends, and completions of earlier sessions
       are dropped by count (sections 6.5 and 10).
     - ci, link_drop_replay, dr19_reset_unit


3 Resets and Clock Loss
=======================

The findings on resets and clock loss are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-19
     - A reset of one side of a crossing FIFO re-sent old packets after a
       retrain, re-executed register writes and corrupted the write
       acknowledge count.
     - high
     - Every crossing FIFO reset as one unit, writer held until both sides
       are out, sram_clk loss aborts all slices (section 11.1).
     - dr19_reset_unit, sram_reset_reg, cdc_fifo_tb in the common modules
       run
   * - DR-20
     - A PHY falling back to 25 or 2.5 MHz, or stretching its clock,
       tripped no stopped-clock detector.
     - medium
     - Port down when the receive clock leaves the 120 to 130 MHz window
       (section 11.2).
     - dr07_abort_late stops the clock, fallback frequency not yet
       written
   * - DR-21
     - An aborted slice with a frozen bus input kept an old low-water mark
       and blocked every fence while a cable was out.
     - medium
     - A slice whose port is down keeps following the bus (section 9.5).
     - dr07_abort_late (invalidate retires with the port down)
   * - DR-22
     - The monitors could not see ref_clk stop, a PLL_IO unlock left fills
       outstanding, and a core reset left stale keys and a restarted epoch.
     - medium
     - OSCG watches ref_clk, loss of lock resets the fed domains, core
       reset takes the link down and sweeps the keys (section 11).
     - clock_reset_tb in the common modules run, core reset in the top
       bench not yet written


4 Budgets and Grade 7
=====================

The findings on budgets and grade 7 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-23
     - A 2 KB MAC FIFO overflowed when four nodes' maximum frames aligned.
     - medium
     - 1,024 x 32 each way, 4 KB, derived in section 12.4.
     - section 12.4 arithmetic, full-length run not yet made
   * - DR-24
     - Timers in core cycles stretched when the core was slowed, and
       64 bits at 64 MHz could not carry the payload.
     - medium
     - Timers count the 1 us tick of ref_clk, the core is widened if
       slowed, the pipeline model is rerun for grade 7 (section 1).
     - grade-7 model rerun not yet made
   * - DR-25
     - A tag of key index and full virtual page needed 40 EBR against 32
       for the slices.
     - medium
     - Cache indexed and tagged by index, generation and page in the
       registration, with a page-size bit (section 9.4).
     - synthesis of the slices not yet made
   * - DR-26
     - The RGMII and SRAM input budgets used data-sheet figures of delay
       modes that nextpnr ignores.
     - medium
     - Explicit DEL_VALUE on every RGMII capture register, insertion delay
       marked as assumed (section 2). The SRAM capture needs no delay
       (section 3.8).
     - RGMII receive budget (section 3.6), DEL_VALUE 68 from it
   * - DR-27
     - With the clock forwarded in phase, the SRAM address could change
       0.10 ns before the clock edge at worst, against about 0.5 ns of
       hold.
     - medium
     - Clock forwarded inverted, read data captured on a shifted sram_clk
       (section 2.1, C3).
     - SRAM budgets (sections 3.8 and 3.9), SRAM model checks in every
       top-level run
   * - DR-28
     - Polling four PHYs over MDIO took 204.8 us, beyond the abort bound.
     - medium
     - Abort on the PHY interrupt or in-band status, MDIO only for the
       cause (section 11.2).
     - dr07_abort_late
   * - DR-29
     - ref_clk reached two PLLs over about 60 general routing segments.
     - low
     - PLL references from the PLL_IO copy on a global network, checked in
       the routed design (section 2).
     - top-level bring-up run, clock_routes.py reports no general wire
   * - DR-30
     - Place and route did not finish in CI time, so a constraint fault
       could not be caught there.
     - medium
     - CI runs synthesis and packing beside the testbench and checks the
       constraints statically against the pin and clock plans.
     - check_pins.py fails on each of the 11 bad files in tests/pins


5 Points Left to the Specification
==================================

The points that the review left to the specification are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 7 30 23

   * - Row
     - Point
     - Severity
     - Where settled
     - Covered by
   * - P1
     - The retired-through epoch is 32 bits at the host interface.
     - low
     - Sections 9.7 and 8, RETIRED register.
     - ci (final check of RETIRED), dr13_retire_drop
   * - P2
     - E increments exactly once per accepted invalidate.
     - low
     - Section 9.3.
     - ci (final check of EPOCH against the invalidates sent)
   * - P3
     - Every Ethernet retransmission is a new DMA with a fresh lookup.
     - low
     - Section 5.
     - ci (FCS errors force retransmissions), no directed test
   * - P4
     - The host bridge never accepts a packet out of sequence.
     - low
     - Section 10 and interface specification, section 4.
     - retire_overtake shows that the model catches a bridge that breaks
       ordering
   * - P5
     - Translation fills have priority over registration writes.
     - low
     - Section 9.4.
     - dr05_stale_fill
   * - P6
     - A stamp entry is reserved before the hub request.
     - low
     - Section 9.4.
     - not yet written
   * - P7
     - Stamp FIFOs carry parity.
     - low
     - Section 9.5, STATUS bit 6.
     - not yet written
   * - P8
     - The golden image is a grade-7 build.
     - low
     - Section 1.
     - grade-7 build not yet made


6 Cases Settled in the Specification
====================================

The four cases raised by a second reading of the plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A host bridge that delivers a retire, or a RETIRED read, before a
       write ahead of it has executed (for example a write accepted before
       a retrain and still queued) lets that write land after the retire.
     - high
     - The host bridge delivers either only after every memory request
       ahead of it in link order has executed, and the testbench judges
       accesses at host memory (section 9.7).
     - retire_overtake, dr13_retire_drop, link_drop_replay, model_fence_protocol_1, 2 and 11
   * - C2
     - After a host link drop the device cannot tell which of its packets
       the host executed, so it either skips a write or posts a completion
       twice.
     - high
     - The host reports its last accepted packet in TRAIN_DONE. Packets up
       to it count as acknowledged, later completions are posted again,
       and each connection is rewound to its first write the host did not
       accept (section 10). rnic_core converts the report to the arbiter's
       count as the count at the start of the old session plus the
       reported sequence number plus one, and the transport engines use it.
     - model_replay_3, link_drop_replay, trace_replay_3 (a write accepted
       with its ACK held when the link drops) and trace_replay_3_broken
   * - C3
     - The read data transfer from sram_clk_shift to sram_clk is bounded
       by the generic crossing check at 10 ns, although only the 5 ns phase
       gap is available, so a path of 6 ns would pass the check and fail
       in the device.
     - medium
     - Listed as a synchronous transfer between related clocks.
       check_crossings.py bounds the worst routed path of each direction by
       the 5 ns phase gap less 0.5 ns of assumed skew, and the release fails
       if it is missed (section 2.1). The hold relation is not computed, and
       the skew is not taken from the routed design.
     - crossing_phase_gap_bad (make crossing-cases), a report whose 4.94
       ns path fails against 4.50 ns. No full routed design has yet been
       checked with it
   * - C4
     - An SRAM domain reset or sram_clk loss during a registration can let
       a key context be written over entries that never reached the SRAM,
       or let an old acknowledge count toward the next registration.
     - high
     - The abort fails the registration without writing its context, and
       both sides of the acknowledge count restart together (section 9.8).
     - sram_reset_reg, model_fence_protocol_4 and 5


7 Points Found by the Protocol Models
=====================================

The rules that the protocol models showed to be needed are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - A second invalidate of an index set the pending bit again, the
       retire of the first cleared it while the second was pending, and a
       registration of the index was accepted with a DMA of the cut-off
       registration still filling.
     - high
     - An invalidate of a pending index waits until the bit clears
       (section 9.3), also when the bit's invalidate has retired and only
       its clear is still on its way. The key table parks it.
     - model_pipeline_1, model_fence_protocol_13, and the pipeline model
       copy pipeline_hold_clear for the wait on a retired bit
   * - M2
     - With a 1-bit flush count, two flushes during one fill wrapped the
       count and a stale translation was installed.
     - high
     - The flush record of an outstanding lookup cannot wrap (section
       9.4).
     - model_pipeline_3. The translation slice keeps a sticky flag per
       lookup
   * - M3
     - With a 1-bit abort generation and two aborts while a lookup was in
       flight, an old beat matched a new request.
     - high
     - A generation value is not reused while a request carrying it is
       outstanding (section 9.10).
     - model_pipeline_5, model_fence_protocol_6
   * - M4
     - REG_RESULT of an aborted registration read done while its SRAM
       writes were still open, and the next registration counted their
       acknowledges.
     - high
     - REG_RESULT reads busy until the open writes are acknowledged
       (section 9.8).
     - model_fence_protocol_5, sram_reset_reg
   * - M5
     - A DMA torn down with a fill open released its stamp, and the fill
       later reached a lookup that was not waiting for it.
     - medium
     - The stamp is kept until the fill returns (section 9.9).
     - model_fence_protocol_7, trace_fence_protocol_7 (a probe in slice 0
       sees a fill open near the teardown in three passes per seed, which
       shows proximity rather than the exact collision)
   * - M6
     - An invalidate that the device accepted before a drop was sent again
       by the host after the retrain and executed twice.
     - medium
     - The device reports at training the last host packet it accepted,
       and the host resends only later ones (section 10).
     - model_fence_protocol_8, link_drop_replay, trace_fence_protocol_8
       and _8_bad. The case found that a frame judged after the clock came
       back, with the link no longer up, was executed without being
       counted in the DONE report. Fixed: the receive link layer writes
       such a frame to the class buffers as bad
   * - M7
     - A RETIRED read response reached the driver after a newer RETIRE,
       and the driver went back to the older value.
     - medium
     - The driver keeps the newest retired-through epoch (section 9.7).
     - model_fence_protocol_12, trace_fence_protocol_12 and _12_bad. The
       32-bit wrap of the compare is not reached at the pins
   * - M8
     - A transport NAK carried the expected psn, the node took it as a
       cumulative ack, and a frame whose write was still in the replay
       buffer was acknowledged and would have been lost in a drop.
     - high
     - The ack field of a NAK covers only frames whose writes the link has
       acknowledged (section 5).
     - model_replay_1, trace_replay_1 and trace_replay_1_broken. The
       testbench's node model keeps the rule in every test, and only the
       broken case takes a NAK's psn as a cumulative ack


8 Faults Found by the Unit Testbenches
======================================

The unit testbenches of the host path and fence units found the faults
below against rules of the specification. Each was fixed in the unit. The
checks were kept as written, except the key table's lookup latency check,
which now allows BUS_LATENCY + 2 cycles from the request handshake to the
beat, and the checks of the fence engine that the fixes of U6 changed. The
retire message check times each retired-through value from the cycle it was
reached, and the safety check of the retired-through epoch is made when it
moves. The check that the retired-through epoch never passes an uncleared
pending bit was replaced, when the key table began to judge a set bit
against the retired-through epoch, by checks that every clear follows its
retire within 2 x 512 + 8 cycles and that every epoch retires within six
cycles of being passed. The unit runs named below used seed 1.

.. list-table::
   :header-rows: 1
   :widths: 7 33 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - U1
     - The arbiter admitted another source's packet in the cycle after
       link_up rose, before the first retire of the session, which broke
       the fix of DR-13. It also accepted headers for up to ten cycles
       after link_up fell.
     - high
     - No grant in the cycle of the link_up rise, and a grant whose first
       beat has not been taken is withdrawn when the link drops (section
       9.7).
     - host_arbiter unit test passes (retire first after link up, 1,540
       rises)
   * - U2
     - A retire waiting at a packet boundary was passed over by other
       headers for up to 14 cycles.
     - medium
     - A granted packet that has not started gives way to a retire that
       has arrived, and the round-robin pointer moves only when a packet
       starts (section 5).
     - host_arbiter unit test passes (retire at boundary, 322,288
       packets)
   * - U3
     - A REGCPL carried the tag and address of the next register request
       when that request arrived before the completion left.
     - high
     - Tag and address are captured with the read data (interface
       specification, section 3).
     - reg_bridge unit test passes (completion header, 10,603 reads)
   * - U4
     - Pending clears on consecutive cycles lost one, and the invalidate
       port then stopped.
     - low
     - Clears wait in a 16-entry queue in the key table, so they can come
       on consecutive cycles. The fence engine sends them on consecutive
       cycles, except in a cycle that issues an invalidate (section 9.6).
     - key_table unit test passes with unspaced clears
   * - U5
     - queue_full rose at 511 stored invalidates to leave room for the one
       the hub accepts in the cycle its previous one issues, and the unit
       testbench expected 512.
     - low
     - queue_full counts an issue in its own cycle and is asserted at 512,
       the figure of the distance bound (section 9.6). The testbench models
       the hub's held invalidate.
     - fence_engine unit test passes (fullest queue 512, queue within
       depth), failed before on queue full at depth
   * - U6
     - The retired-through epoch moved to the end of a batch in one step
       and the pending bits cleared one per three cycles after it, so a
       registration right after the RETIRE of a batch of 512 could be
       refused for about 19 us.
     - medium
     - The key table keeps the epoch of each pending bit and refuses a
       registration only while that epoch has not retired (section 9.8).
       The retired-through epoch moves for the whole batch in one step and
       the clears follow one per cycle (section 9.6). A first fix moved the
       retired-through epoch with each clear, which delayed the newest
       invalidate of a batch of n by n - 1 cycles.
     - fence_engine unit test passes (batch retires at once, retire
       latency) and key_table unit test passes (accepted once retired,
       pending compare across the wrap), and each of these checks failed on
       the first fix. retire_batch_reuse and retire_batch_reuse_many pass
   * - U7
     - A source whose class had no credit open was passed over, and when
       the host returned credits one at a time a source waited behind 624
       packets of its own class. credit_wait was high for one cycle after
       link up with every class open.
     - medium
     - The sources of a class take turns, the classes are served round
       robin, and credit_wait starts from the second cycle of a session
       (section 6.4).
     - host_arbiter unit test passes (wait behind own class, at most 8 of
       the bound of 15, and credit_wait at link up), failed before on both


9 Points Found in the Derivations
=================================

The points found when the margins were derived are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - At minimum frames the link needs 93.6 bytes device to host and 99.0
       host to device of 105, against about 85. At 1,518-byte frames the
       device-to-host direction needs 103.5 % of the link, because ACK and
       credit frames go every 64 cycles (9.4 %).
     - high
     - The link header carries only the header bits of its type, reads
       cover a page, and acknowledge and credit state moves in one 15-byte
       STATE frame at most every 1.024 us. The design needs 69.3 and 80.4
       bytes at minimum frames and at most 91.6 % of the link at any size
       (sections 6.3, 10 and 12.1). Open until the RTL follows it.
     - make link-budget, which also requires the parameters of the link
       before the change to fail. Full-length run not yet made
   * - S2
     - With the sent count moved at frame end and store-and-forward
       framing, a 285-byte write was admitted only after the previous one
       had left, so back-to-back 256-byte writes got 42.3 % of the link at
       TX_QUEUE_LIMIT_BYTES = 360.
     - high
     - The link sends cut-through from five buffered symbols, with the
       length from the header, and counts tx_bytes_sent per symbol. The
       limit of the design is 345 with 180-byte write frames, the 165-byte
       backlog at which 95.0 % was measured (section 12.2). Open until the
       rate with the new framing and a full-length run of the whole design
       are made.
     - arbiter and link simulation of section 12.2, measured 95.0 % at 450
       and 75.9 % at 360. Full-length run not yet made
   * - S3
     - A replay starts only when the frame on the wire ends. At the assumed
       400 ns NAK turnaround the retire left about 2,090 ns after the last
       older write passed the arbiter (derived for store-and-forward at
       360 bytes).
     - high
     - Cut-through sending shortens the path. With one replay at a 190 ns
       turnaround it is 1,720 ns at L = 450 and F = 7, measured, and 744
       ns without an error. At 400 ns it is about 1,930 ns, estimated by
       adding the 210 ns difference, and not a bound, because a later NAK
       can wait for one more 285-byte frame. The design's 160-byte writes
       and 345-byte limit bound the path at 1,911 ns with that wait
       included, against 2,439 ns for 285-byte frames at 450 (section
       12.2). Open until measured.
     - arbiter and link simulation of section 12.2. The 400 ns case did
       not train in that bench and is not measured. dr11_retire_bound
       injects no CRC error
   * - S4
     - A loss of lock of PLL_HTX while the link was up was not a drop
       cause, and a stopped transmit clock with nothing unacknowledged was
       caught only when the host bridge noticed and trained, so DMAs
       waiting at the arbiter kept their stamps until then.
     - medium
     - A loss of lock takes the link down as a loss of the forwarded clock
       does, while up and during training, without a RETRAIN frame, and
       training restarts once the PLL locks (sections 10 and 11.2).
     - link loopback testbench, lock loss of 2 us in mid-traffic, with and
       without wire errors. Not run against the design before the fix, and
       not in the top-level testbench
   * - S5
     - The SRAM pin list has 65 pins against the 68 of the bank plan.
     - low
     - The part is a pipelined ZBT SRAM whose clock enable, second and
       third chip enables, sleep and burst order inputs are tied on the
       board, so the plan is 65 and the total 173, within the requirements'
       figure of about 170 (sections 3.2 and 3.4).
     - check_pins.py counts per bank
   * - S6
     - The connection tables keep their contents through a core reset, so
       connections stay enabled with old psns until rewritten.
     - low
     - The driver writes CONN_CTRL for every connection after a core reset
       (interface specification, section 4).
     - not yet written
   * - S7
     - The fence engine latency F (7 cycles) was measured only in the fence
       engine's unit testbench, and the link figures of the retire path
       come from a simulation of the arbiter and link alone.
     - low
     - Writes are cut to 160 bytes and the queue limit to 345 bytes, which
       bounds the path with one replay at 1,911 ns with the NAK placed
       during the next longest frame, against 2,439 ns for the link before
       the change (section 12.2). The path is still to be measured in the
       full testbench with a CRC error injected.
     - make link-budget arithmetic, not yet measured
   * - S8
     - Cut-through sending assumes that a source delivers the beats of a
       packet back to back and that the core delivers at least the link
       rate. A pause longer than the lead of about eight symbols underruns
       the frame, which is then sent with a bad CRC and replayed.
     - medium
     - Not every source has been checked for pauses inside a packet. A
       grade-7 core keeps at least the link rate, 64 bits at 78 MHz or a
       wider path (section 12.2).
     - link loopback testbench, where a 62.5 MHz core replays most long
       frames, and the arbiter and link simulation, with no underrun.
       Underruns are not yet counted in the top-level testbench


10 Directed Tests of the Model Counterexamples
==============================================

Each counterexample of the three protocol models is replayed at the pins by
the directed test below, with the rule that the model removed in place, so
the test checks the outcome that the counterexample's expect line states.
The results are those of `make -C tb tests` on seed 1 of the tree that
merged them, and the trace cases were also run on seeds 2 and 3 when they
were written.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Case
     - What it builds and checks
     - Result
   * - trace_pipeline_1
     - A second invalidate of a pending index while a DMA of its key waits
       for posted credits; registration refused until both retire (M1)
     - pass
   * - trace_pipeline_2
     - A fill returning after the flush that should block it, swept over
       the invalidate (DR-05)
     - pass
   * - trace_pipeline_3
     - Two flushes during one fill (M2)
     - pass
   * - trace_pipeline_4
     - A lookup granted in the write slot of an invalidate of its key
       (DR-04)
     - pass
   * - trace_pipeline_5
     - Two aborts of one port in quick succession with lookups in flight
       (M3)
     - pass
   * - trace_pipeline_6
     - Idle beats against a lookup beat of the same key (DR-01)
     - pass
   * - trace_pipeline_7
     - Stamp pushed at the lookup beat, not later (DR-02)
     - pass
   * - trace_pipeline_8
     - Fence comparator uses the E it sampled (DR-03)
     - pass
   * - trace_fence_protocol_1, _1_bad
     - A retire reaching the bridge behind a write still in its posted
       queue; the bad case delivers it first (C1)
     - pass
   * - trace_fence_protocol_2, _2_bad
     - A write held across a retrain, the retire lost and sent first after
       it, delivered after the old write (C1, DR-13)
     - pass
   * - trace_fence_protocol_3
     - A RETIRE lost in the replay buffer, no register polls, RETIRE first
       after the retrain (DR-13)
     - pass
   * - trace_fence_protocol_4
     - An aborted registration registered again on the same region; the
       context is asked for only after every entry is in the SRAM (C4). The
       pin checks did not catch the removed rule, the probes in the device
       did
     - pass
   * - trace_fence_protocol_5
     - REG_RESULT busy until the aborted registration's SRAM writes are
       acknowledged (M4), with the same limit as case 4
     - fails on seed 1 of commit cccac54 (a REGCPL with an unknown tag),
       passed on the tree that merged it
   * - trace_fence_protocol_6
     - Three aborts of slices 0 and 1 with fills in flight (M3, DR-07). Two
       link drops inside one fill cannot be made at the pins, because a
       retrain takes about 10 us, so a PHY drop comes between them
     - pass
   * - trace_fence_protocol_7
     - A connection torn down around a WRITE's lookup (M5)
     - pass
   * - trace_fence_protocol_8, _8_bad
     - An invalidate in flight at a link drop executed exactly once; the
       bad case resends the whole replay buffer (M6)
     - pass after the receive link layer fix, failed before
   * - trace_fence_protocol_9
     - The retire waits for the last packet of a six-packet DMA (DR-08)
     - pass
   * - trace_fence_protocol_10
     - The pending queue at its limit with posted credits held, the
       invalidate class back-pressured and nothing retired early (DR-15)
     - pass since the arbiter's credit admission, failed before
   * - trace_fence_protocol_11, _11_bad
     - A RETIRED read response ordered behind held writes (C1)
     - pass
   * - trace_fence_protocol_12, _12_bad
     - An older RETIRED delivered after a newer RETIRE (M7)
     - pass
   * - trace_fence_protocol_13
     - A second invalidate of a pending key taken at once, with the
       invalidate behind it (M1)
     - pass
   * - trace_replay_1, _1_broken
     - A NAK acknowledges nothing beyond its ack field; a lost frame's
       resend swept across the NAK with link ACKs held (M8)
     - pass. _1_broken failed from the logic depth rework on, because the
       broken node followed the NAK's new ack field and the NAK came after
       the link ACKs were released (row T4)
   * - trace_replay_2
     - A frame acknowledged only after the link acknowledged its last
       write (section 5)
     - pass
   * - trace_replay_3, _3_broken
     - Rewind by the host's report after a drop, with the write taken and
       its ACK held; no duplicate write (C2)
     - pass
   * - trace_replay_4, _4_broken
     - The host takes packets only in sequence after a corrupted one; the
       broken case executes the out-of-sequence packet (section 10)
     - pass
   * - trace_replay_5
     - A duplicate frame acknowledged again without a write (section 5)
     - pass
   * - trace_replay_6, _6_broken
     - A corrupted credit frame with one posted credit open; progress from
       the cumulative resend without a retrain. The broken case sends
       credit frames only on a change and expects the watchdog retrain
     - pass since the movers withdraw unstarted packets at a link drop;
       _6_broken failed before for the cause of trace_replay_7
   * - trace_replay_7
     - A host that stops returning credits: the credit watchdog takes the
       link down and the frame is written once after the retrain
     - pass since the movers withdraw unstarted packets at a link drop
       (specification, section 9.9). It failed from the arbiter's credit
       admission on: with one posted credit per session, each session
       spent it on the poisoned remainder of the DMA that the drop aborted
   * - trace_replay_8
     - A lane that corrupts every packet: the replay watchdog takes the
       link down. With the shortened simulation times the watchdog expires
       before the replay timer repeats, so the repeated replays of the
       counterexample are not reached
     - pass


11 Faults Found by the Top-Level Seeds
======================================

The faults below were found in the logs and waveforms of failing seeds of
the CI scenario and of trace_fence_protocol_5, and each was fixed in the
unit named. T1 and T2 predate the logic depth rework, and T3 came with it.
T8 was found by the reset tests.

.. list-table::
   :header-rows: 1
   :widths: 7 33 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - A WRITE whose payload ends on a full beat waits at its end for the
       mover to take the command before it. The receive parser wrote the
       closing payload word in every cycle of that wait, and the mover
       read the extra words as the payload of the next WRITEs, which were
       written to host memory with wrong data and acknowledged (CI
       scenario, seed 5).
     - high
     - transport_rx writes the closing word in the commit cycle only.
     - ci_seed5; CI scenario, seeds 1 to 100, with and without latency
       variation
   * - T2
     - A REGRD that the device took just before a link drop was answered
       in the next session, after the driver had asked again, so the
       driver received two responses with one tag
       (trace_fence_protocol_5).
     - medium
     - reg_bridge drops a response that has not started at the drop and
       does not answer a read taken while the link is down (interface
       specification, section 3).
     - trace_fence_protocol_5
   * - T3
     - A frame classified in the cycle before link_up rose was not taken as
       a WRITE, but the table write of the next cycle saw link_up high and
       moved the expected psn past it. The node's next frame was taken in
       order, and the lost WRITE was acknowledged with it (CI scenario,
       seed 79 with latency variation).
     - high
     - The table write and the NAK use link_up as it stood at the
       classification.
     - ci_jitter_seed79
   * - T8
     - A frame whose connection entry was read before a CONN_CTRL write
       and classified after it was judged against the old entry. After a
       core reset the entry still held the psn from before the reset, so
       the frame was a gap, and its NAK write replaced the reopened entry
       with the old psn and the NAK-sent flag. Every resend of the node
       was then dropped (reset_core_lock, 60 WRITEs of port 3 never
       acknowledged).
     - high
     - transport_rx replaces the held entry with the written one when a
       CONN_CTRL write hits the connection of the frame in flight, and
       the parser takes no beat until the write has landed. A cut of a
       frame judged before the write no longer writes the table.
     - conn_reopen_race, reset_core_lock


12 Host Link Byte Plan
======================

The compact link header, page reads, 160-byte writes and STATE frames of the
specification (sections 5, 6.2 to 6.4, 9.7, 10 and 12.1 to 12.4) and the
host bridge rules of the interface specification (section 4) were read by a
reviewer who had no part in them. The loads of section 12.1 were recomputed
by hand and with a separate calculation, not with the link budget script,
for every frame size from 64 to 1,518 bytes, with payloads on a page, at
every start within the first 256 bytes of a page and at 2,000 random starts
per size. The retire path of section 12.2 was worked with the corrupted
frame at each place ahead of the retire, the NAK arriving just after a frame
has started, a retire offered just after a 160-byte write was granted, and
the STATE frames and credits around the replay. `make link-budget` was
run. It passes, and the parameters of the link before the change fail.

The following gave no fault. The wire bytes of every frame type and header
part match the formats of sections 6.2 and 6.3. The device-to-host loads
are 69.3 bytes at 64-byte frames, 91.2 % at the worst size of 1,485 bytes
and 91.6 % with random starts, and the host-to-device loads with payload on
a page are 80.4 bytes and 87.7 % at 1,327 bytes. The 2,439 ns of the link
before the change and the paths of the table of write lengths recompute as
given. With go-back-N the path past the queue is the NAK turnaround, one
frame on the wire and the corrupted frame sent again, wherever the corrupted
frame lies among the bytes ahead, so the form of the path holds. A retire offered just
after a 160-byte write was granted waits 22 core cycles at the arbiter while
the queue drains, and reaches the pins within 741 ns against the 791 ns of
the path without an error. The 12-bit counts cannot alias, because a count
moves by at most 32 between two STATE frames that arrive. The watchdogs keep
the 100 us abort bound, and at 64-byte frames 16 accepted TLPs take 1.19 us,
so the peer never nears its 62 open frames. Every class keeps its own count
in each STATE frame, so no class waits behind another on the link.

Not checked: the 95.0 % link rate with 180-byte frames and a 165-byte
backlog, which has not been simulated, the RTL and the host bridge model,
which do not follow the design yet, and the FIFO depths of section 12.4
other than the link transmit crossing. No testbench or link bench was run.

The faults found are listed below, with the fixes made afterwards in the
specification, the interface specification, the link budget script and the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 33 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The host bridge cannot meet its 400 ns NAK turnaround, because a NAK
       waits for the host's own frame on the wire. The host starts a
       256-byte completion (275 wire bytes, 440 ns) one symbol before it
       finds a CRC error at the end of a device frame, so the NAK leaves
       432 ns plus its detection time later. With detection equal to the
       device's own 80 ns NAK path the turnaround is 520 ns and the retire
       path 1,911 - 400 + 520 = 2,031 ns. Any detection above 57 ns breaks
       2 us.
     - high
     - The interface's 400 ns now includes the host's own frame on the wire,
       and the host bridge answers reads with completions of 128 bytes (145
       wire bytes, 232 ns), which leaves 168 ns for detection. The host
       then needs 92.4 % of the link at its worst size (1,455-byte frames)
       and 78.3 % at minimum frames, and the retire path keeps its 400 ns
       term. The link budget script fails when the host's longest frame and
       80 ns of detection exceed 400 ns.
     - retire_replay_path (host model NAKs exactly 400 ns after the bad
       frame and holds back frames that would still be on the wire), worst
       1,626 ns in 8 rounds. The host model answers every read in 128-byte
       completions and checks the length, bytes to come and address of each
       one it sends. With +completion_bytes=256 the CI scenario fails on
       that check, and the transmit mover ends the affected sends in error.
   * - L2
     - A retire that waits for a retire credit is not in the path. The host
       grants 4 retire credits, and a freed entry reaches the device up to
       1.6 us later. Invalidates of five idle keys arrive 150 ns apart with
       the queue full of port writes. Retires 1 to 4 take the credits, retire
       1 reaches the host 0.79 us after X, and its credit is back at 2.39 us.
       The fifth retire, for an invalidate whose last DMA passed at 0.6 us,
       reaches the pins at about 3.09 us, 2.49 us after its X, without any
       error. With one replay any credit wait above 89 ns breaks 2 us.
     - high
     - The host bridge grants 80 retire credits. A retire credit is held for
       at most 1,848 ns to the host with one replay, 1.3 us at the host and
       1.6 us of return, 4,748 ns, in which R advances at most 76 times
       (specification, sections 6.4 and 12.2). The fence engine folds a
       newer R into a retire whose header has not been taken, so one retire
       waits at most. The script checks the grant against the loop.
     - make link-budget (76.0 needed of 80). The host model grants 80.
       dr11_retire_credit_burst is not written.
   * - L3
     - The link budget script drops the lead of a read that starts below
       its payload. A 22-byte transmit payload at page offset 255 is read
       from offset 248 as 29 bytes, so its completion is 16 + 29 -> 45 wire
       bytes, not 40. At 64-byte frames the host-to-device load is then
       85.4 of 105 bytes (81.3 %) for the worst start within 256 bytes,
       above the 80.0 % limit, and 83.6 bytes (79.6 %) with random starts.
       The script aligns the address in read_completion_bytes before it
       calls read_requests, so the lead is lost there but kept in
       core_beats. The 76.5 % of section 12.1 for those placements is
       wrong.
     - medium
     - Reads start at the first byte of the payload (specification, section
       6.2), and the script takes the read requests from the payload
       address, so a lower start would be counted. Minimum frames need 82.2
       bytes from the host (78.3 %).
     - make link-budget, which requires link_budget_read_lead (reads from the
       beat below) to fail at 64 bytes (83.1 %) and
       link_budget_reads_as_built to pass. The transmit mover issues one read
       per page part from the payload's first byte, and the as-built case
       gives the figures of the design (82.2 bytes, 78.3 %, from the host at
       64-byte frames with the worst start within 256 bytes).
   * - L4
     - With reads from the payload's first byte, a 256-byte completion
       whose first byte is at offset 3 of a beat spans 33 payload beats, 35
       beats in all. The completion buffer gives 15 credits of 34 beats,
       and 15 x 35 = 525 beats exceed its 512. With 1,476-byte payloads at
       offset 3 on four ports and the movers holding their completions
       while the MAC transmit FIFOs are full, the 15th completion finds 490
       beats stored and is dropped, and its read never completes.
     - medium
     - Completions of 128 bytes (L1) span at most 17 payload beats and two
       header beats, so the 15 credits need at most 285 of the 512 beats.
       The script checks the credits against the buffer, and hlink_rx_class
       stops elaboration when its completion credits of that size exceed
       its buffer.
     - make link-budget (285 of 512 beats, the present parameters need 525).
       make lint fails on hlink_rx_class with 256-byte completions (15
       credits of 35 beats). The receive link packs a completion's payload
       from byte 0 of its first payload beat, so a 128-byte completion is
       18 beats as built. No unit testbench of hlink_rx_class exists, and
       the case is not written.
   * - L5
     - The posted and non-posted grants of 16 cover only the return half of
       the credit loop. At 64-byte frames a class carries 1.125 packets per
       168 ns, 6.7 per microsecond (the table gives 6.1 for reads). A write
       admitted at the arbiter takes up to 0.68 us to reach the host (345
       bytes queued, the crossing and its frame), and its credit returns up
       to 1.6 us after it is freed, so 6.7 x 2.28 = 15.3 credits are in use
       before the host holds it at all. A host that holds a write or read
       for more than 0.1 us stalls the class, and the ports fall below line
       rate at 64-byte frames.
     - medium
     - The interface specification states a host hold of at most 1.3 us and
       a return within 1.6 us, and the grants are 24 posted and 24
       non-posted, 6.7 packets per microsecond over 0.672 + 1.3 + 1.6 =
       3.57 us being 23.9. The script checks both grants.
     - make link-budget (23.9 needed of 24). The host model grants 24 and
       24. link_credit_loop is not written, and no full-length run was
       made.
   * - L6
     - The path counts two STATE frames, but the 16-TLP rule adds more. The
       driver sends a batch of 16 invalidates and polls RETIRED with 16
       REGRD, and the host sends 15 completions of 16 bytes, 1,085 wire
       bytes in the 1.79 us from the retire's admission to its end. With 15
       TLPs counted before, the device sends STATE frames after the 1st,
       17th and 33rd of them, 3 x 24 = 72 ns against the 48 ns counted, and
       the path is 1,935 ns.
     - low
     - A STATE frame is due after 32 accepted TLPs instead of 16, so after
       the first STATE frame in the path each later one is at least 768 ns
       (32 REGRD of 15 bytes) or 1.024 us away, and at most three fall in
       the 1,810 ns after the grant. Section 12.2 counts three (72 ns), and
       the path is 1,935 ns. 32 TLPs and the 17 that can follow before the
       STATE frame reaches the peer stay below its 62 open frames.
     - make link-budget (three STATE frames). The host model checks that the
       device's STATE frames come at most 4.1 us apart, with 1 us for the
       frame boundary. dr11_retire_state_burst is not written.
   * - L7
     - The keepalive STATE interval equals the replay time-out. The device
       sends its last TLP, and the STATE that acknowledges it is corrupted.
       Nothing changes afterwards, so the host's next STATE comes 1,024
       cycles after the lost one, while the device's 1,024-cycle timer has
       been running since before it. The device replays every open frame
       with no TLP in error.
     - low
     - The unconditional STATE frame comes after 512 cycles (4.1 us), so a
       lost STATE that acknowledges the last TLP is followed by another
       within 640 cycles of the TLP, before the 1,024-cycle replay
       time-out. Section 12.1 still counts STATE frames at 128 cycles.
     - link_state_lost_idle (the acknowledging STATE frame after a register
       read is corrupted, four rounds): passes at 4,096 ns, and with the
       host's resend at 8,192 ns the link goes down in two rounds.
   * - L8
     - With 2 MB pages the cut at page boundaries no longer keeps reads and
       writes inside 4 KB. A 1,476-byte payload at offset 3,072 of a 4 KB
       block inside one 2 MB page is one page part, so it is read as one
       1,476-byte read that crosses 4 KB, and its write piece from offset
       4,032 does too, against the host bridge rule of the interface
       specification, section 4.
     - low
     - Writes and reads are cut at 4 KB host address boundaries whatever the
       page size of the translation (specification, sections 5 and 6.2, and
       the interface specification, section 4). The write mover takes the
       4 KB boundary from the low 12 address bits.
     - The host model checks every MWR and MRD against 4 KB in every directed
       case. 2 MB pages are not built, so the mover case is not written.
   * - L9
     - MRD, INVAL and RETIRE frames are 4 symbols and REGRD 3, so the rule
       that a frame starts once five of its symbols are buffered
       (START_SYMBOLS) cannot be met by them as section 10 states it, and a
       retire with nothing behind it would not start.
     - low
     - Section 10 states that a frame starts once five symbols or the whole
       frame are buffered. The link layer already let a committed frame of
       any length start.
     - Every session starts with a lone four-symbol RETIRE frame, and register
       reads arrive as three-symbol REGRD frames, in every directed case.
       The tree holds no link loopback testbench.
   * - L10
     - The interface specification, section 4, asks for at least 16 posted
       credits in the first STATE frame of every session and, in the next
       rule, for credits at the number of free entries after a retrain. A
       retrain with 10 posted writes still in a 16-entry host buffer meets
       only one of them.
     - low
     - The interface specification asks for the minimum grants after a reset
       of the host bridge and for the free entries of its buffers after a
       retrain, as section 6.4 of the specification does.
     - none, a wording fix

13 Transport Corner Cases
=========================

The rows below hold the directed case that stopped catching its planted
fault and the transport rules added to the specification (sections 5, 6.1
and 10). Each case was run on seed 1 on the RTL before and after the
change.

.. list-table::
   :header-rows: 1
   :widths: 7 33 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T4
     - trace_replay_1_broken passed its planted fault. Every NAK carries a
       valid ack field 32 psns behind its psn since the logic depth rework,
       the broken node model read that field in place of the psn, and the
       NAK reached the node after the case had released the link ACKs.
     - medium
     - The broken rule takes the NAK's psn whether or not the ack field is
       valid, and the case holds link ACKs for 3 us. The check is
       unchanged. The RTL is not at fault.
     - trace_replay_1_broken, trace_replay_1
   * - T5
     - A work-request fetch completed in error was read again at once, and
       again for as long as the host answered in error.
     - medium
     - transport_host reads the ring again only after the next
       SQ_DOORBELL write (interface specification, section 4).
     - fetch_error, which fails before the change because the ring is
       read a second time before the doorbell
   * - T6
     - A send DMA aborted by a drop ended its request with an error
       completion, and a frame of it built before the drop was sent to the
       node later (CI scenario, seed 59 with latency variation, before the
       pending-epoch merge).
     - high
     - transport_tx forgets a failure whose done reports an abort (status
       7), and go-back-N sends the frame again. The head ends a request
       only after the done of the failed frame.
     - send_drop, which aborts 28 send DMAs and passes before and after the
       change, so the failing path was not reached at the pins
   * - T7
     - A second link drop before the receive rewind or the completion
       resume of the first had ended made the second report judge entries
       of the first session, and a write or completion the host never took
       could be taken as accepted.
     - high
     - transport_rx and transport_host keep the first report until the
       rewind and the resume that use it have ended.
     - double_drop, which reaches an open rewind at the second drop in 4
       of 12 passes and passes before and after the change
   * - T8
     - A send whose frame left and was lost, with its lkey then
       invalidated, never ended when the node's one NAK of the gap was
       lost on the wire or refused by the NAK judge, and the port's window
       stopped at it.
     - high
     - The probe after a failed resend of the head frame draws a reply
       with the node's expected psn and the probe's tag, and a reply that
       gives the frame's own psn ends the request in error (sections 5
       and 6.1). The NAK judge is removed.
     - window_probe_answer_lost, window_probe_nak_lost,
       window_probe_replies_lost, the send window model (section 13.4)
   * - T9
     - A send whose frame the node took and whose ACK was lost was never
       acknowledged once its lkey was invalidated, since every resend
       failed and the probe drew nothing.
     - high
     - The reply's ack field acknowledges the frame, and the request
       completes normally.
     - window_probe_ack_lost, the send window model (section 13.4)

14 Faults Found by the Full-Length Rate Runs
============================================

The faults below were found in the 64-byte rate runs at the pins of the
whole device (run record Full-Length Rate Runs, sections 3 and 7).

.. list-table::
   :header-rows: 1
   :widths: 7 33 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With 64-byte frames in both directions the device sent a standalone
       ACK frame for most received WRITEs, because the node set the ack
       request flag on every WRITE, and the sends reached 14.8 to 31.1 % of
       line rate. The transmit lookups fell with them, to 7.21 M lookups
       per second in all against 11.9.
     - high
     - The rule for the ack request flag is stated for nodes, and the node
       model follows it. An owed ack waits up to ACK_DELAY_US, now 16 us,
       for a send on its connection (specification, sections 5 and 12.7,
       interface specification, section 6). More than four connections in
       flight on one port still defeat the coalescing.
     - rate_64 and rate_all_miss, with a check on the share of ACK and NAK
       frames, seen to fail with +node_ack_request_every. Connections other
       than the sends' own not run
   * - R2
     - A node's WRITE was acknowledged 46 to 47 us after it was sent at
       minimum frames, because the MAC transmit FIFO queued 64 frames
       (43 us) ahead of every header or ACK frame.
     - medium
     - The transmit token FIFO has four entries (specification, section
       12.4). The worst wait measured is 7.2 us.
     - rate_64 and rate_all_miss report the wait but do not check it. At
       large frames the wait rose by about 13 us with the 16 us ack delay


15 Faults Found by Directed Tests at the Pins
=============================================

Each fault below was first shown at the pins, and its directed test was
written from the documents before the fix and failed on the RTL before it
(commit 84d9884). The cases passed after the fix on the seed each pins on
commit 5310775 unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 7 33 7 30 23

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - When the head of the send window moved to a request on another
       connection, its psn was compared with the previous connection's
       acknowledged psn for one cycle, so a send completed before its
       payload was read, or the head stepped past frames never sent.
     - high
     - The head compare is used only from the cycle in which its three
       register stages hold the head's own connection.
     - window_head and its variants with two connections, a power-up
       head connection, RETRAIN, training marks, a stopped forwarded clock
       and a PHY interrupt. window_head_random_state stops before reset on
       random initial values, and window_head_host_retrain fails only on
       the bytes outside a frame of known issue 6
   * - V2
     - A node's NAK moved the connection's acknowledged psn 32 back, and a
       failed send was never ended.
     - high
     - A NAK gives no acknowledgement, and no acknowledgement moves the
       table back (section 5).
     - window_inval_renumber, which also found frames built under given-back
       psns reaching the node; the emitter now drops a frame whose
       numbering is out of date (passes on 6ab0a20)
   * - V3
     - A frame delivered once, whose key was then invalidated, failed on a
       go-back-N resend and its psn was given to another request's data.
     - high
     - A psn that has left the device keeps its frame unless a NAK from
       the node shows that the node never took it. The request ends in
       error from its first frame that never left or that such a NAK has
       given back (section 5).
     - window_rewind_dead_key, passing on 6ab0a20 once the node model took a
       late go-back-N duplicate of an ended request as the duplicate that
       section 5 allows
   * - V4
     - The resend time-out ran from the head load, so a node that
       acknowledged in time got duplicates and a port fell into repeated
       time-outs.
     - high
     - The timer counts from the head frame's departure and skips the
       time in which the receive path held node frames. The tolerated
       acknowledgement time is derived in section 12.7.
     - window_late_ack, window_single_loss, rate_window_1518 (four ports
       at 1,518 bytes on the full timers, no frame sent again)
   * - V5
     - A send whose last frame carried fewer than 22 bytes wrote zero
       padding past the request at the node, and a 0-byte send completed.
     - medium
     - The transport header carries a pad byte (section 6.1), and a
       0-byte send fails its lookup.
     - send_short_tail
   * - V6
     - A work-request fetch crossed a 4 KB host address boundary.
     - medium
     - A fetch stops at the boundary, and the low bits of SQ_BASE and
       CQ_BASE are ignored (section 6.2).
     - ring_fetch_4k
   * - V7
     - A translation entry read at another index was corrected into a
       valid translation of another key's page.
     - high
     - The entry stores its index, and a fill fails when the corrected
       stored index differs (section 7.3).
     - entry_wrong_index, the ecc_pkg unit testbench
   * - V8
     - REG_RESULT read the key index of the last registration after a
       reset.
     - low
     - The register is reset with the core domain.
     - reg_result_reset
   * - V9
     - No RETRAIN was sent after a drop for a stopped forwarded clock.
     - medium
     - RETRAIN is withheld only after the peer's retrain and a loss of
       lock of PLL_HTX (section 10).
     - link_retrain_clock_stop
   * - V10
     - A page-list read of an aborted registration, and fetches and
       completion writes, were sent in the next link session.
     - medium
     - A packet whose first beat has not been taken is withdrawn at
       link_down (section 9.9).
     - link_register_cut
   * - V11
     - After the forwarded clock stopped, DONE reported fewer packets than
       the device had executed, and the host's resends executed twice.
     - high
     - DONE counts packets as they leave the receive FIFO in core_clk
       (section 10).
     - link_done_clock_stop
   * - V12
     - Invalidates behind a second invalidate of a just-retired index
       waited for its pending clear, up to 8 us, against the 2 us bound.
     - high
     - A clear is written only while the bit holds its own epoch, and a
       second invalidate is taken at once (section 9.3).
     - retire_after_reinvalidate, trace_fence_protocol_13, the key table
       unit testbench
   * - V13
     - At large frames every work request came in a fetch of its own, so
       the link from the host carried 0.7 points more than its budget.
     - medium
     - A fetch waits until the free slots take the whole batch.
     - rate_1518, rate_1455, rate_1323, against make link-budget
