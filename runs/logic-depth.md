# Logic Depth of the Core Clock Paths

## 1 Method

flow/logic_depth.py counts LUT levels between core_clk registers on the
synthesized netlist (`make depth`), with a block RAM output as four levels
and a carry step as a tenth. Run 5 routed about 1.1 ns per level, so
80 MHz needs about 9 levels at most, register to register across units.
Out-of-context runs had missed these paths, because they do not time the
logic behind a unit's ports.

## 2 Work and Results

The units were reworked in three groups, each against the whole-design
report and its own unit alone, and each group passed lint, the unit
testbenches, the CI scenario on seeds 1 and 2 and the 22 directed cases of
its starting point on its own. The whole-design figures below come from the
synthesized netlists of the named trees.

| Tree | Inputs at 9 or more levels | At 10 or more | Worst (levels) |
|---|---|---|---|
| 693f346, before the rework (run 5's netlist) | 9,866 | 6,168 | 20.0 |
| movers, slices, fence and hub reworked | | 2,739 | 17.0 |
| 3002908, movers, slices, fence, hub, arbiter and SRAM controller (landed) | 4,175 | 2,238 | 14.0 |

Alone, every reworked unit stays within 8 levels: host_arbiter 20 to 8,
sram_ctrl 10 to 7, xlate_slice 9 to 7, mover_read 10 to 8, the receive
dma_mover 10 to 6.7, key_table and fence_engine 9 to 8. Out of context at
107 MHz, seed 1: xlate_slice 147.9 MHz, host_arbiter 118.5 MHz.

## 3 Changes Taken Back

The MAC and transport engine rework (worst path in those units 17.5 to
15.4 levels) and the router and registration engine rework were merged
and then taken back, because the merged tree failed tests that each group
passed alone. The CI scenario, run on seeds 1 to 20:

| Tree | Seeds failing |
|---|---|
| all three groups | 2, 5, 20 |
| arbiter group and MAC and transport | 4 |
| mover group and MAC and transport | none |
| arbiter group and mover group | none |
| the same without the arbiter itself | 7 |
| landed: arbiter and SRAM controller, mover group | none |

Every failure was a frame acknowledged to the node whose write reached
host memory neither correctly nor with an error completion. With the
router and registration engine rework, trace_fence_protocol_5 also failed
on a register completion with an unknown tag after a link drop. The
failures move with timing, so the cause may predate the rework, and it is
not found. The landed tree passes the directed set 50 of 52, the two
failures being the replay cases that the credit admission broke (see
runs/directed-traces.md).

## 4 Left

The deepest paths of the landed tree are the transport engine into the
MAC transmit input (14.0), the MAC's own transmit logic and clock monitor
(13.4), the transport's internal command and receive paths (13.0) and the
router into the link's class buffer (13.0).
