# Full Place and Route, Grade 8, Run 1

## 1 Run

The first place and route of the whole design, `make pnr SEED=1` at commit
04d5201 (router2, static placer, speed grade 8), used the netlist below. It
was stopped by hand after 66 router iterations, because the overuse had
fallen to 631 wires by iteration 29 and then grew on every iteration, to 5,645
wires at iteration 66. An earlier trial of the design as it stood at 10:40,
run with the same options outside the Makefile, had converged in about 160
iterations with 8 to 30 wires overused near the end.

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT4 (synthesis) | 43,343 | | |
| CCU2C (synthesis) | 6,722 | | |
| TRELLIS_COMB after packing | 71,164 | 83,640 | 85 % |
| TRELLIS_FF | 42,333 | 83,640 | 50 % |
| TRELLIS_RAMW (distributed RAM) | 1,695 | 10,455 | 16 % |
| DP16KD | 114 | 208 | 54 % |
| TRELLIS_IO | 151 | 365 | 41 % |
| EHXPLLL | 3 | 4 | 75 % |

## 2 Timing after Placement

The placer's estimates are given below. The routed figures were never
reached.

```
Max frequency for clock '$glbnet$core_clk':            35.22 MHz (FAIL at 80.00 MHz)
Max frequency for clock '$glbnet$gtx_clk':             93.68 MHz (FAIL at 125.00 MHz)
Max frequency for clock '$glbnet$core.link.hrx_sclk':  101.64 MHz (FAIL at 125.00 MHz)
Max frequency for clock '$glbnet$core.link.htx_sclk':  113.11 MHz (FAIL at 125.00 MHz)
Max frequency for clock '$glbnet$rgmii_rxc[0]...':     123.81 MHz (FAIL at 125.00 MHz)
Max frequency for clock '$glbnet$sram_clk':            115.97 MHz (PASS at 100.00 MHz)
```

## 3 Cause and Next Step

The worst core_clk path of the earlier trial ran from the register bridge's
CQ base through the completion ring arithmetic of transport_host, across the
unit boundary, where no out-of-context run times it. Those registers are now
copied into transport_host (commit df456bc). The packed logic fills 85 % of
the cells, which leaves router2 little room, so the next runs use a second
seed and the cross-unit fixes. Nothing of this run was checked for clock
networks or crossings, and no bitstream was packed.

## 4 Trial Placement Before Run 1

A trial of the design as it stood at commit 16bc472 with the slice stubs
removed was placed and routed with the same options outside the Makefile. It
routed with core_clk at 37.5 MHz and converged in about 160 router
iterations. flow/check_crossings.py on its report found 26 clock pairs and no
failure, with the transfer from sram_clk_shift to sram_clk at 1.65 ns against
its 4.5 ns limit. Its clock networks were not checked, and the lost global
clocks of run 2 were very likely present there too.
