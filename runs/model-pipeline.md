# Pipeline Model of the Hub, Bus, Slices and Fence

## 1 Model

model/pipeline.m is a Murphi model of the key table hub, the broadcast bus, two translation slices and the fence tree, advanced one core cycle per firing of its clock rule. It holds every table that the pipeline reads and later writes: the key contexts (valid, generation, quarantine), the pending bits, the translation entries, each slice's cache line, flush flags, stamp FIFO and abort generation, and the fence's sample, distance and pending queue registers. Inputs (lookups, host invalidates and registrations) are held until the hub takes them, and aborts are pulses.

The latencies are those of the RTL. They are listed below.

| Step | Cycle |
|---|---|
| Hub slot: grant, context and pending-bit read | t |
| Beat at every slice input, carrying the E of slot t | t+4 |
| Read-modify-write decision | t+3 |
| Write slot: context write, E incremented, flush beat, inval_issued with the old E | t+4 |
| Next read-modify-write slot | t+5 |
| Stamp push at the slice | cycle the lookup beat is accepted |
| Low-water mark register, loaded from next-state values (FIFO bypass) | one cycle after the change |
| Fence: sample of E_s and low-water marks, then maximum distance D | two register stages |
| pending_clear at the hub | one cycle after the retire |

The sizes are the smallest at which requests collide: two slices, two keys with one page each, a 3-bit epoch that wraps, a pending queue of two, two lookups outstanding per slice and one cache line that both keys share. The model checks five properties. Ownership: when an invalidate retires, no DMA, lookup beat or fill of the registration that it cut off is live, and no registration of an index is accepted while a DMA of its last registration is live. Data: a fill or a hit returns the entry of its own key and registration, and no translation of an invalidated registration is still cached when that invalidate retires. Order: each beat's epoch equals the last one or is one higher. Deadlock: a quiet state with an invalidate still pending can only move back to itself, and the checker stops on it as a stuttering deadlock. Wrap: every slice distance and pending distance stays below half the epoch range.

## 2 Rules Decided

Writing the model required the rules below. Each is a constant of the model, and setting it to false makes the checker stop on the counterexample named in the table. Rules 1, 3 and 5 are not in the architecture and must be added to the specification.

| # | Rule | Constant | Counterexample |
|---|---|---|---|
| 1 | An invalidate of an index whose pending bit is set waits until that bit clears. | HOLD_PENDING_INVAL | model_pipeline_1 |
| 2 | A fill is installed only if no flush has reached the slice since its lookup beat, and a flush in the same cycle wins. | FILL_FLUSH_RULE | model_pipeline_2 |
| 3 | The flush record of an outstanding lookup cannot wrap. The model uses a sticky flag per outstanding lookup; a 1-bit flush count fails. | FLUSH_FLAG_STICKY | model_pipeline_3 |
| 4 | No lookup is granted in a write slot. | WRITE_SLOT_EXCLUSIVE | model_pipeline_4 |
| 5 | A slice does not reuse an abort generation value while a request carrying it is outstanding. | ABORT_REUSE_GUARD | model_pipeline_5 |
| 6 | Every beat, idle beats included, carries the E of its own slot (DR-01). | CARRY_SLOT_EPOCH | model_pipeline_6 |
| 7 | The stamp is pushed in the cycle the lookup beat is accepted (DR-02). | PUSH_AT_BEAT | model_pipeline_7 |
| 8 | E is sampled once and carried down the tree to the comparator (DR-03). | FENCE_SAMPLE_ONCE | model_pipeline_8 |

Other choices made while writing the model are listed below, because verification depends on them.

- One read-modify-write runs at a time (registration, invalidate, scrub), so no other context write can fall between its read and its write.
- Every entry that passes the retire condition retires in the same cycle, so the retired-through epoch moves to E_s - D - 1 in one step. The pending clears follow one per entry.
- The registration's refusal check reads the pending bit at the write slot in the model and at the read slot in the RTL. The RTL refuses in every case that the model refuses, and in more.
- Each DMA has one lookup, and fills return in order per slice.
- A retire is checked against the state at the start of its cycle, before the slices take that cycle's beat.

## 3 Runs

The model was run with rumur 2025.02.02 on two threads, and the checkers were compiled with `cc -O2 -mcx16`. The results are listed below. The default run is what `make model` runs. The counterexample runs set one rule to false and use the smallest budgets that reach the fault, on one thread so that the trace is repeatable. The budgets are lookups of slice 0 and slice 1, host operations and aborts.

| Run | Rule removed | Budgets | States | Time | Result |
|---|---|---|---|---|---|
| default | none | 2, 1, 3, 1 | 5,327,335 | 162 s | no error |
| default through model/run_model.sh | none | 2, 1, 3, 1 | 5,327,335 | 206 s | pass |
| two aborts | none | 2, 0, 2, 2 | 119,234 | 3 s | no error |
| uncorrectable invalidate reads | none | 2, 0, 3, 1 | 973,012 | 29 s | no error |
| model_pipeline_1 | 1 | 2, 0, 5, 0 | 1,481,723 | 76 s | ownership: key registered again while a DMA of its last registration is live |
| model_pipeline_2 | 2 | 1, 0, 2, 0 | 2,977 | 0 s | data: invalidated translation still cached after retire |
| model_pipeline_3 | 3 | 1, 0, 3, 0 | 16,934 | 1 s | data: invalidated translation still cached after retire |
| model_pipeline_4 | 4 | 1, 0, 2, 0 | 3,071 | 0 s | ownership: retired with a DMA of the invalidated key live |
| model_pipeline_5 | 5 | 2, 0, 2, 2 | 5,457 | 0 s | bus beat matched no outstanding lookup |
| model_pipeline_6 | 6 | 1, 0, 2, 0 | 784 | 0 s | order: bus epoch went back or jumped |
| model_pipeline_7 | 7 | 1, 0, 2, 0 | 2,947 | 0 s | ownership: retired with a DMA of the invalidated key live |
| model_pipeline_8 | 8 | 1, 0, 3, 0 | 4,468 | 1 s | ownership: retired with a DMA of the invalidated key live |

With the default budgets, removing a rule is caught for six of the eight rules, which suits a mutant check that edits one line of the model. Rules 1 and 5 are not caught there, because their counterexamples need five host operations and two aborts. These runs are listed below.

| Rule removed | States | Time | Result |
|---|---|---|---|
| 2 | 1,156,337 | 31 s | data: invalidated translation still cached after retire |
| 3 | 1,441,555 | 37 s | data: invalidated translation still cached after retire |
| 4 | 118,067 | 3 s | ownership: retired with a DMA of the invalidated key live |
| 6 | 18,303 | 1 s | order: bus epoch went back or jumped |
| 7 | 1,093,718 | 29 s | ownership: retired with a DMA of the invalidated key live |
| 8 | 480,044 | 13 s | ownership: retired with a DMA of the invalidated key live |
| 1 | 7,016,808 | 237 s | no error (missed) |
| 5 | 5,327,335 | 171 s | no error (missed) |

Each counterexample is kept in tests/cases/model_pipeline_<n>.txt as one step per line. The first is the one that changed the design. A second invalidate of the same index set the pending bit again, the retire of the first cleared it while the second was still pending, and a registration of the index was then accepted with a DMA of the cut-off registration still filling from the table region that the registration rewrote.

## 4 Cuts and What Is Left Out

The first run, without budgets, had explored 164 million states after 15 minutes and was stopped. The model was then cut as follows, and every cut is exact or is listed here as a gap.

- Epochs are stored relative to E, which is exact because the design compares epochs only by modular differences.
- Budgets bound the lookups, host operations and aborts. Sequences longer than the budgets are not checked, in particular more than three invalidates and registrations in one run. Two aborts, which the abort rule needs, are checked only with slice 1 idle and two host operations.
- Uncorrectable errors on the invalidate read (quarantine) are off in the default run (DOUBLE_ERRORS) and checked only with slice 1 idle. With slice 1 active as well, an earlier version of the model with the write slot at t+3 did not finish in 300 s (10.5 million states).
- The mover asks for the generation that the key has when the DMA starts. A stale key reaches the hub only by waiting while its index is invalidated and registered again.
- Scrub, the core-reset sweep, stamp parity, later lookups of a DMA, the RETIRE packet and the link are not modelled. The fence tree has two stages instead of the five of the RTL. An older tree result is only more conservative, but the longer delay is not checked.
- Translation entries are written in the slot of the context write. The registration engine writes them before the hub request, so a region that the driver reuses before its retire is not protected by the hub refusal.

## 5 How to Run

The default run is `make model`, which runs every model in the model folder. A counterexample is reproduced by setting its rule and budgets in a copy of pipeline.m and running rumur with `--threads 1`.
