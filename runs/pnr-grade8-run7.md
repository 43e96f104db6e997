# Full Place and Route, Grade 8, Run 7

## 1 Run

Two seeds of `make pnr` ran side by side on the RTL of commit 3002908 (the
arbiter, SRAM controller, mover, slice, fence and hub depth rework), and one
seed ran on the tree with the MAC, transport, router and registration
reworks merged as well, before they were taken back. Synthesis took about
5 minutes. The logic filled 76,036 of 83,640 cells (90 %) with 49,550
flip-flops, against 73,250 (87 %) and 45,020 in run 5, and the tree with
every rework 78,357 (93 %).

Placement took about 17 minutes. Routing then did not converge: after 27
and 39 minutes the router still had 35,000 and 42,000 overused wires on
the landed tree, rising from iteration to iteration, and 78,000 after
about an hour on the fuller one. The runs were stopped, so there is no
routed report, crossing check or placement picture for this run. The figures below are nextpnr's estimates after placement, which ran
about a seventh below the routed figures in earlier runs.

| Clock | Target (MHz) | Run 5 after placement | Run 7 seed 1 | Run 7 seed 2 | Every rework, seed 1 |
|---|---|---|---|---|---|
| core_clk | 80 | 38.16 | 41.57 | 42.16 | 48.74 |
| gtx_clk | 125 | 119.40 | 108.25 | 81.84 | 112.79 |
| htx_sclk | 125 | | 122.47 | 121.89 | 96.76 |
| hrx_sclk | 125 | | 95.05 | 92.86 | 99.01 |
| sram_clk_shift | 100 | | 77.34 | 91.36 | 94.57 |

## 2 Outcome

The depth rework cut the worst core_clk logic from 20 to 14 LUT levels
(runs/logic-depth.md), but the estimate after placement rose only from
about 38 to 42 MHz on the landed tree, while the added flip-flops and
register slices pushed the design to 90 % of the logic cells and out of
what router2 routes within the hour. The next step is to win cells back
(the register slices that only repeat a register already present, the
duplicated state the rework added) before more depth is cut, and to read
the routed critical paths once the design routes again.
