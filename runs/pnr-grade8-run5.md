# Full Place and Route, Grade 8, Run 5

## 1 Run

`make pnr SEED=1` ran on the tree of commit 693f346 before two of its edits
(the register slice had no flush input yet, and the receive reset requests
still came from the core reset input), with the credit admission of 1678c81
in place, router2, the static placer and the pre-route global ordering. Synthesis
took about 5 minutes and place and route about 18. The picture is
runs/pnr-grade8-run5.png, coloured as in run 3. The run failed timing, so no
bitstream was packed. Every clock reached a global network (31 clock nets,
0 failures) and every crossing passed (26 pairs, 0 failures). The logic
filled 73,250 of 83,640 cells (87 %), 45,020 flip-flops and 114 of 208 EBRs.

| Clock | Target (MHz) | Run 4 (MHz) | Run 5 (MHz) |
|---|---|---|---|
| core_clk | 80 | 47.70 | 43.61 |
| gtx_clk | 125 | 138.60 | 131.18 |
| rx_clk ports 0 to 3 | 125 | 169.9, 120.5, 150.1, 158.7 | 136.7, 149.7, 157.1, 135.2 |
| htx_sclk | 125 | 106.17 | 82.58 |
| hrx_sclk | 125 | 103.31 | 94.28 |
| sram_clk | 100 | 137.55 | 131.86 |
| sram_clk_shift | 100 | 124.50 | 136.91 |

## 2 Paths

The reset copies removed run 4's worst path, and the core-to-receive-clock
crossings fell from 8.1 to 9.3 ns to 3.1 to 3.3 ns, because core_rst now has
a handful of loads. core_clk got slower all the same. Its new worst path
runs from the link's link_down register through the SRAM abort into the
SRAM controller's fill pick, on into the registration engine's page-list
FIFO and its count adder, 18.8 ns of routing and 4.2 ns of logic over 19
LUT levels.

```
clk-to-q  0.40  0.40 Source core.link.link.link_down_TRELLIS_FF_Q.Q
routing   2.71  3.11 Net core.link_down (109,11) -> (69,20)
...
setup     0.00 22.93 Source core.registration.list_fifo.stored_TRELLIS_FF_Q_9.DI
4.15 ns logic, 18.78 ns routing
```

A path at a time is all nextpnr shows, so flow/logic_depth.py was written
after this run. On the same netlist it finds 3,697 core_clk register inputs
behind 11 or more LUT levels and 9,866 behind 9 or more, the worst at 20
levels in the arbiter's pick and grant. The htx_sclk path runs from the
crossing of the core's credit counts, 5.5 ns of routing, through a 48-bit
compare into credit_due. The hrx_sclk path stays inside the receive link
layer, which the placer put 90 columns from its pins.

## 3 Fixes That Followed

The htx_sclk compare is registered on its own. flow/floorplan.py keeps the
host link and MAC logic beside their banks. The core_clk paths are being
cut unit by unit against the depth report.
