# Full Place and Route, Grade 8, Run 4

## 1 Run

`make pnr SEED=1` ran on commit 1c93809 with the timing edits that landed in
2f3461a (all but the single driver of the transmit renumbering count), on
speed grade 8 with router2, the static placer and the pre-route global
ordering script. It placed and routed in about 35 minutes and wrote its
report, netlist and picture (runs/pnr-grade8-run4.png, colours as in run 3).
It failed timing and three crossings, so no bitstream was packed. The logic
filled 72,671 of 83,640 cells (86 %) and 114 of 208 EBRs.

## 2 Clock Networks

Every clock reached a global network, and the clock routing check passed for
the first time on a run of the Makefile flow. The assignment is given below.

```
$glbnet$ref_clk_global global 0      $glbnet$core_clk global 7
$glbnet$rgmii_rxc[3..0] global 1..4  $glbnet$clocks.osc_clk global 8
$glbnet$gtx_clk global 5             $glbnet$sram_clk_shift global 9
$glbnet$core.link.htx_sclk global 6  $glbnet$sram_clk global 10
                                     $glbnet$core.link.hrx_sclk global 11
12 global clocks, 8 with fabric pins, 0 failures
31 clock nets, 0 failures
```

## 3 Timing

The routed maximum frequencies are listed below. nextpnr printed no hold
analysis.

| Clock | Target (MHz) | Routed (MHz) | Result |
|---|---|---|---|
| core_clk | 80 | 47.70 | fail |
| gtx_clk | 125 | 138.60 | pass |
| rx_clk ports 0 to 3 | 125 | 169.87, 120.54, 150.11, 158.65 | port 1 fails |
| htx_sclk | 125 | 106.17 | fail |
| hrx_sclk | 125 | 103.31 | fail |
| sram_clk | 100 | 137.55 | pass |
| sram_clk_shift | 100 | 124.50 | pass |

The crossing check failed three of 26 pairs, all from core_clk into a
receive clock (8.77, 9.27 and 8.14 ns against 8.0 ns for ports 1, 2 and 3).
The MACs sit in the lower corners next to their pins while the core logic
that feeds their crossings is spread over the die, so these first
synchronizer stages need their sources placed near them or a register stage
in the receive domain's placement region.
