# Full Place and Route, Grade 8, Run 3

## 1 Run

`make pnr SEED=3` ran on commit 424a413 with the cut-through host link that
later landed in 91ac554 and some timing edits still uncommitted in the tree
(the queue limit was still 360 bytes), with router2 and the static placer on
speed grade 8. It placed and routed in about
35 minutes and wrote its report, netlist and placement picture
(runs/pnr-grade8-run3.png: orange transport engines, blue movers, green
slices, purple host link, magenta MACs, yellow key table, red fence, white
arbiter, router and register bridge). It failed timing, the clock routing
check and one crossing, so no bitstream was packed.

The routed maximum frequencies are listed below beside run 2.

| Clock | Target (MHz) | Run 2 (MHz) | Run 3 (MHz) |
|---|---|---|---|
| core_clk | 80 | 42.43 | 45.58 |
| gtx_clk | 125 | 113.69 | 130.80 |
| rx_clk ports 0 to 3 | 125 | 177.7, 119.1, 188.5, 178.2 | 185.4, 168.0, 162.7, 165.1 |
| htx_sclk | 125 | 103.07 | 102.06 |
| hrx_sclk | 125 | 101.16 | 109.11 |
| sram_clk | 100 | 112.54 | 121.83 |
| sram_clk_shift | 100 | 177.81 | 117.04 |

## 2 Checks

The clock routing check failed as in run 2, with core_clk, gtx_clk and
htx_sclk unrouted (runs/pnr-grade8-run2.md gives the cause). The crossing
check found 26 clock pairs and one failure, a core_clk to receive clock path
of port 2 at 8.27 ns against the 8.0 ns period of the faster clock. The
transfer from sram_clk_shift to sram_clk took 1.67 ns of its 4.5 ns.

```
FAIL $glbnet$core_clk: 35677 of 35677 clock pins have no routed wire
$glbnet$core_clk   $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN   8.27   8.00  FAIL
check_crossings: 26 clock pairs, 1 failures
```

nextpnr printed no hold analysis, and its report holds no minimum-delay
figures, so hold was not checked.

## 3 Next Step

The timing figures of core_clk, gtx_clk and htx_sclk are not meaningful while
their clock nets are unrouted, because nextpnr times them as if the global
network were in place. The global clock limit has to be solved first, and the
cross-unit paths of core_clk second.
