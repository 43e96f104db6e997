# Full Place and Route, Grade 8, Run 2

## 1 Run

`make pnr SEED=2` ran at commit df456bc with router2 and the static placer on
speed grade 8. Placement and routing finished (110 router iterations, one
wire overused near the end) and took about 25 minutes. The run failed its
timing and the clock routing check, so no bitstream was packed.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 71,227 | 83,640 | 85 % |
| TRELLIS_RAMW | 1,695 | 10,455 | 16 % |
| DP16KD | 114 | 208 | 54 % |
| TRELLIS_IO | 151 | 365 | 41 % |

The routed maximum frequencies are listed below.

| Clock | Target (MHz) | Routed (MHz) | Result |
|---|---|---|---|
| core_clk | 80 | 42.43 | fail |
| gtx_clk | 125 | 113.69 | fail |
| rx_clk port 0, 1, 2, 3 | 125 | 177.68, 119.12, 188.54, 178.22 | port 1 fails |
| htx_sclk | 125 | 103.07 | fail |
| hrx_sclk | 125 | 101.16 | fail |
| sram_clk | 100 | 112.54 | pass |
| sram_clk_shift | 100 | 177.81 | pass |
| ref_clk_global | 25 | 314.47 | pass |

The worst core_clk path ran from the arbiter's grant register through the
beat multiplexer and a source's ready into the fence and a slice's stamp RAM
(23.6 ns), which is again a path across unit boundaries.

## 2 Clock Networks

flow/clock_routes.py found three clock nets with no routed wire at all:

```
FAIL $glbnet$gtx_clk: 1053 of 1053 clock pins have no routed wire
FAIL $glbnet$core.link.htx_sclk: 2145 of 2145 clock pins have no routed wire
FAIL $glbnet$core_clk: 34896 of 34896 clock pins have no routed wire
31 clock nets, 3 failures
```

nextpnr reported no error for them, and its timing report still listed the
three clocks. The cause is in nextpnr-ecp5 0.11.1's global router. Only
global networks 0 to 7 are given to a clock that drives any pin other than a
slice or I/O clock pin (here a DP16KD clock or a PLL reference), and a clock
that drives only slice and I/O clock pins takes the lowest free network, which
is one of those eight while any is left. The globals are routed in the
reverse order of their promotion, so the clocks with the fewest loads go
first. Twelve clocks are promoted in this design, eight of which drive block
RAM or a PLL (core_clk, gtx_clk, htx_sclk, the four receive clocks and
ref_clk_global). The four clocks that drive only clock pins (osc_clk,
sram_clk_shift, sram_clk, hrx_sclk) took networks 0, 2, 7 and 8, and the three
largest block RAM clocks found no network left and were skipped without a
message. A twelve-clock test design with one block RAM per clock reproduces
the loss of four clocks, and instantiating DCCA cells with
--no-promote-globals changes the order but not the limit.

## 3 Not Checked

The crossing table, the placement picture and the bitstream were not made,
because the clock routing check stopped nextpnr before it wrote its netlist.
The pnr recipe now writes them before it fails. Only seed 2 finished.
