# Host Address Boundaries, REG_RESULT Reset and Reads Offered Across a Drop

## 1 Design

Three faults seen at the host link were fixed in transport_host and registration_engine. The work-request fetch could cross a 4 KB host address boundary, REG_RESULT did not read 0 after a reset, and a page-list read on offer at a link drop was sent poisoned in the next session. Every other read and write kind was checked against the 4 KB rule, and every arbiter source against the withdrawal rule, by reading the RTL. The transport engine's fetch reads and completion writes had the third fault as well and were fixed with it. The rules are those of the specification (sections 6.2 and 9.9) and of the interface specification (sections 3 and 5).

The reproductions used a copy of the testbench with extra trace steps, kept in the build folder and not committed: `sq_ring` sets the size and page offset of a send ring, `send_batch` posts 3 to 8 sends with one SQ_DOORBELL, `board_reset` and `expect_result` reset the board and read REG_RESULT, and `register_marks` starts a registration and has the host send training marks a set time later. A probe on the arbiter inputs counts every packet whose first beat was on offer when link_down pulsed and which the arbiter took later without its source having dropped it, and the host bridge prints every poisoned TLP. The copy was built once on the base RTL of commit 84d9884 and once on the changed RTL. Every run used Verilator 5.046.

## 2 Work-Request Fetch Across 4 KB

transport_host sized a fetch by the requests available, the free cache slots and the ring end. A ring of more than 128 entries, or one that does not start on a multiple of its own size within a page, has entries on both sides of a 4 KB boundary, and a fetch of up to eight entries could span it. With a 256-entry ring at 0x7000_0000 the bench saw the line below.

```
FAIL 350703000: host link: MRD 0x000070000f60+256 crosses 4 KB
```

A fourth clamp now stops a batch at the next 4 KB boundary. It takes the entry position within the page from bits 11:5 of the ring base plus the ring position, so it needs no wide adder, and it is registered beside the ring-end clamp, so the fetch waits no longer than before. The four clamps are combined as two pairs and a final compare, the same depth as the three before. The ring bases are now used without their low bits (SQ_BASE bits 4:0, CQ_BASE bits 3:0), so a ring entry and a completion entry always lie within one page, whatever the driver writes.

## 3 REG_RESULT After a Reset

The rkey field of REG_RESULT is formed from the registration's key index, and that register had no reset. After a registration of index 0x468 and a board reset the bench read 0x234000, the index in bits 21:11. The key index register is now cleared with the rest of the engine's state, so every field reads 0 after any reset of the core domain. A host link drop or an SRAM abort does not clear REG_RESULT. After power-up the bench read 0 on the base RTL as well, because Verilator starts every flop at 0 unless asked to randomize, and a randomized start fails the bench elsewhere. A run that forced 0x151 into the key register before the first reset also read 0 on the base RTL, so the power-up case was not reproduced. The reset that clears the register after a board reset is the one asserted at power-up.

## 4 Reads and Writes Offered Across a Link Drop

The registration engine kept a page-list read that it had offered open across link_down and only marked it poisoned. The arbiter starts nothing while link_up is low, so the read was taken in the next session and reached the host poisoned, spending a non-posted credit there. In the sweep case below (seed 1) the probe and the host bridge printed the lines below.

```
312248000: repro: source 12: packet offered at link_down taken after the drop, header 0x0000000000404501, link_up 1
312471000: host bridge: poisoned TLP type 1 tag 0x45 length 64 address 0x000072258100, 2335 ns after link up
324023000: repro: source 8: packet offered at link_down taken after the drop, header 0x0000000000402701, link_up 1
```

The third line is the same fault in transport_host. A fetch read, or a completion write, that had not started stayed in its send state across the drop and was sent as a good packet in the next session. The fetch is a stale read whose completion the engine then drops, since its tag no longer matches. Both engines now drop such a packet. The registration engine does it in the cycle of link_down, when its first beat has not been taken. The transport engine does it one cycle later, from its registered copy of link_down, which the specification allows because link_up is already low. A withdrawn completion entry stays in the store and is written after the resume, and the send ring is read again from the same index. A packet already started is finished as before.

## 5 Audit

Each read and write kind was checked against the 4 KB rule by reading the RTL of the changed tree. The lines are those of that tree.

| Kind | Crosses 4 KB? | Why not |
|---|---|---|
| Work-request fetch (MRD) | did, fixed | page_clamp, transport_host.sv lines 119 and 142, stops a batch at the boundary, and the address is {SQ_BASE[47:5] + position, 5'd0} (line 298) |
| Completion write (MWR, 16 bytes) | could with a CQ_BASE not 16-byte aligned, fixed | address {CQ_BASE[47:4] + slot, 4'd0} (transport_host.sv line 299), so an entry is 16-byte aligned |
| Page-list read (MRD) | no | chunk_to_boundary (registration_engine.sv line 128) ends a read at the next 256-byte boundary, and REG_LIST must be 8-byte aligned (line 415) |
| Payload read (MRD) | no | mover_lookup.sv lines 63 and 99 cut the walk at every 4 KB boundary of the address, and mover_read.sv sends one read per part (read_len = p_left, line 253, address {p_frame, p_offset}, line 390) |
| Receive write (MWR) | no | the same page parts, cut into chunks of at most 160 bytes that never pass the part's end (mover_write.sv lines 320 and 323, address line 453) |

Each arbiter source was checked for a packet kept on offer across link_down.

| Source | Before | Now |
|---|---|---|
| Movers, both directions | withdrawn (mover_read.sv lines 300 to 316, mover_write.sv lines 355 to 371) | unchanged |
| Transport engine, fetch reads and completion writes | kept and sent in the next session | withdrawn while the first beat is untaken (transport_host.sv lines 460 and 474) |
| Registration engine, page-list reads | kept and sent poisoned | withdrawn while the first beat is untaken (registration_engine.sv line 161) |
| Register bridge, read responses | withdrawn while link_up is low (reg_bridge.sv line 234) | unchanged |
| Fence engine, retire | kept | kept, see below |

A retire on offer at the drop is kept (fence_engine.sv lines 274 to 284) and becomes the first packet of the next session. It holds the newest retired-through epoch, because a new value while it waits replaces the one in the packet, and the host needs exactly that packet first, so it is not stale. The fence engine then sends one more retire of the same value for the link up, which the host takes as a repeat. It was left as it is, because the fence engine's unit testbench requires a retire to stay on offer until it is taken, also across a drop.

## 6 Results

The cases below were run on the reproduction bench, seed 1 unless given.

| Case | Base RTL | Changed RTL |
|---|---|---|
| fault1_ring256, 256 entries at 0x7000_0000, batches of 3 to 8 | FAIL, 7109 passed, 1 failed, MRD 0x7000_0F60+256 | PASS, 7126 passed |
| fault1_ring256, seed 3 | FAIL, 6468 passed, 1 failed, MRD 0x7000_0FA0+192 | PASS, 6473 passed |
| fault1_ring256, seed 2 | PASS, 6814 passed, no read crossed with this seed | PASS, 6814 passed |
| fault1_offset, 16 entries at 0x7000_0F00 | FAIL, 3997 passed, 5 failed, five reads across 0x7000_1000 | PASS, 4060 passed |
| fault2_board_reset, index 0x468, board reset | FAIL, 953 passed, 1 failed, REG_RESULT 0x234000 | PASS, 954 passed, REG_RESULT 0 |
| fault2_core_reset, index 0x468, core reset | FAIL, 938 passed, 1 failed, REG_RESULT 0x234000 | PASS, 939 passed, REG_RESULT 0 |
| fault3_sweep, 17 registrations of 40 pages, training marks 0 to 3.2 us after REG_GO | FAIL, 5575 passed, 2 failed, 1 poisoned MRD, sources 8 and 12 carried | PASS, 5561 passed, none |
| fault3_sweep, seed 2 | FAIL, 5528 passed, 1 failed, source 8 carried | PASS, 5513 passed |
| fault3_sweep, seed 3 | FAIL, 5550 passed, 1 failed, source 8 carried | PASS, 5535 passed |

In fault3_sweep with seed 1 the registrations survive or abort in the same passes on both trees, which indicates that the drops meet the same offers. The host bridge counted one TLP fewer from the device on the changed RTL (497 against 498) and one host read fewer (133 against 134), the stale fetch. Two attempts to hold the packets at the arbiter with the host bridge's credit hold (non-posted, then posted) did not leave a transport or registration packet on offer at the drop and passed on the base RTL too, so they are not counted as reproductions.

The repository's checks were run on the changed tree with the repository's own testbench. Their results are listed below.

| Check | Result | Time |
|---|---|---|
| `make sim` | selftests 40 and 42 passed, CI scenario 4630 passed, 0 failed | 28 s |
| `make -C tb tests JOBS=2` | 77 passed, 0 failed, send_range_tail with its listed failures only (4562 passed, 12 failed), as in tests/known_failures.txt | 347 s |
| `make -C tb seeds FIRST=1 LAST=20 JITTER=1 JOBS=2` | 20 passed, 0 failed | 76 s |
| `make lint` | 47 modules, 0 failed | |

The directed set and the seeds were run twice, before and after a change to one comment in transport_host, with the same counts.

## 7 Not Run

The power-up case of REG_RESULT was not reproduced (section 3). The unit testbenches (`make unit`) were not run, because none of them covers a changed file. Synthesis, the out-of-context runs, `make depth` and place and route were not run, so the cost of the page clamp in cells and levels is not measured. The fence retire kept across a drop is described in section 5 and was not changed.
