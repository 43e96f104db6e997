# Top-Level Bring-Up

## 1 Design

The bring-up placed and routed rnic_top with clock_reset and a stand-in core that registers every pin through the same I/O cells that the units use: ODDRX2F and IDDRX2F with ECLKSYNCB and CLKDIVF on the host link, DELAYF on the receive lanes, IDDRX1F behind DELAYG and ODDRX1F on the RGMII pins, and ODDRX1F for the forwarded SRAM clock. The stand-in was written for this run only and is not part of the project. The real rnic_core could not be built yet, because key_table, fence_engine and xlate_slice did not exist.

The tools and options are listed below.

| Step | Tool | Options |
|---|---|---|
| Synthesis | Yosys 0.69 with read_slang | synth_ecp5 -nowidelut |
| Place and route | nextpnr-ecp5 0.11.1 | --85k --package CABGA756 --speed 8 --placer static --seed 1 |
| Bitstream | ecppack | --compress |

Synthesis took 2 s, place and route 25 s, and the bitstream packed (292 KB). The stand-in uses 310 LUT4 and 447 flip-flops, so only the pins, clocks and I/O cells are meaningful.

## 2 Pins per Bank

Every port of rnic_top has a LOCATE and an IO_TYPE, and check_pins.py passes on the LPF. The count per bank is given below, with both pins of each LVDS pair counted.

| Bank | Side | VCCIO | Contents | Arithmetic | Used | Plan | Pins |
|---|---|---|---|---|---|---|---|
| 0 | top | 3.3 V | sram_dq | 36 | 36 | 68 with bank 1 | 56 |
| 1 | top | 3.3 V | SRAM clock, address, byte writes, control | 1 + 20 + 4 + 4 | 29 | | 48 |
| 2 | right | 2.5 V | htx_data, htx_clk | (10 + 1) x 2 | 22 | 22 | 48 |
| 7 | left | 2.5 V | hrx_data, hrx_clk | (10 + 1) x 2 | 22 | 22 | 48 |
| 6 | left | 2.5 V | RGMII ports 0 and 1, ref_clk | 2 x 12 + 1 | 25 | 25 | 64 |
| 3 | right | 2.5 V | RGMII ports 2 and 3 | 2 x 12 | 24 | 24 | 64 |
| 4 | bottom | 2.5 V | MDC, MDIO, PHY resets and interrupts, board reset, LEDs | 2 + 4 + 4 + 1 + 4 | 15 | 15 | 24 |
| All | | | | | 173 | 176 | 365 |

The SRAM signal list (clock, 20 address, 36 data, 4 byte writes, 4 control) has 65 pins, three fewer than the 68 of the pin and bank plan. The difference is not explained by the plan and is left open.

## 3 Clocks

The PLLs were placed as planned after the fix of section 4.

| PLL | Site | Reference | Outputs |
|---|---|---|---|
| PLL_IO | EHXPLL_LL | ref_clk pin on LLC_GPLL0T_IN, dedicated | gtx_clk 125, sram_clk 100, sram_clk_shift 100 (+5 ns), ref copy 25 MHz |
| PLL_CORE | EHXPLL_UL | ref copy on a global network | core_clk 80 |
| PLL_HTX | EHXPLL_UR | ref copy on a global network | htx_pll_clk 250, to the bank 2 ECLKSYNCB |

nextpnr reported every clock met. The lines below are from the run.

```
Max frequency for clock '$glbnet$core_clk':   190.59 MHz (PASS at 80.00 MHz)
Max frequency for clock '$glbnet$gtx_clk':    272.41 MHz (PASS at 125.00 MHz)
Max frequency for clock '$glbnet$sram_clk':   293.26 MHz (PASS at 100.00 MHz)
Max frequency for clock '$glbnet$core.hrx_sclk': 272.48 MHz (PASS at 125.00 MHz)
Info: Promoted 'core.htx_eclk' to bank 2 ECLK0.
Info: Promoted 'core.hrx_eclk' to bank 7 ECLK0.
```

The edge and divided host link clocks got their constraints by derivation from hrx_clk (250 MHz) and htx_pll_clk through ECLKSYNCB and CLKDIVF.

## 4 Faults Found and Fixes

The first routed design had four clocking faults. All were found by flow/clock_routes.py, which nextpnr runs after routing (section 5).

The PLL feedback was taken from CLKOP through the CLKFB pin (FEEDBK_PATH "CLKOP"), and nextpnr routed it over two general routing wires on each PLL. Every PLL now uses internal feedback (FEEDBK_PATH "INT_OP", CLKFB from CLKINTFB).

The ref_clk pin sits on LLC_GPLL0T_IN, which has a dedicated path into PLL_IO but none to a global buffer. The route from the pin to the DCCA crossed ten general routing wires, mostly V06 segments over 40 rows, which is the jitter that design review finding DR-29 was meant to remove. PLL_IO now makes a 25 MHz copy of the reference (CLKOS3, VCO / 20), which reaches the other PLLs and the ref_clk domain over the PLL-to-DCC path and a global network.

The output of the DCCA instance in clock_reset was left unrouted with no error or warning from nextpnr. All 21 clock pins on it, the CLKI pins of PLL_CORE and PLL_HTX among them, had no wire, and the configuration of tile PLL0_UL had no CLKI arc. The timing report still listed the clock as met. The same DCCA was routed when it fed only flip-flops, and a DCCA feeding two PLLs was routed in a small test design, so the trigger was not found. The DCCA instance was removed, and nextpnr now inserts and routes the global buffer itself.

The LOC attribute on the PLL instances was ignored, and PLL_HTX was placed at the lower-right corner. The instances now carry BEL attributes (X1/Y4/EHXPLL_UL, X2/Y94/EHXPLL_LL, X125/Y4/EHXPLL_UR).

The result of the check before and after the fixes is given below.

| Net | Before | After |
|---|---|---|
| ref_clk pin to PLL reference inputs | 8 general wires | 0 (dedicated to PLL_IO) |
| ref_clk_global to PLL_CORE and PLL_HTX | 21 of 21 pins unrouted | 0 general wires, global 1 |
| htx_pll_clk to the bank 2 ECLKSYNCB | 2 general wires (feedback) | 0 |
| core_clk, gtx_clk feedback | 2 general wires each | 0 |
| PLL_HTX site | EHXPLL_LR (one run), EHXPLL_UR (another) | EHXPLL_UR |

A consequence of the fix is that a loss of lock of PLL_IO now resets every domain, because it feeds the other two PLLs.

## 5 Clock Routing Check

flow/clock_routes.py walks each clock pin back to its driver through the routed pips and counts the general routing wires (H00 to H06 and V00 to V06 segments) on the way. A path into an I/O register, a gearbox, an edge clock buffer, a DCC or a PLL reference must have none, and a clock pin without a routed wire fails. The last run reported 31 clock nets and no failure. The only general routing on a clock path is the 16-wire route from the ref_clk pin to the four flip-flops of the reference monitor, which is fabric logic counting the pin on purpose.

flow/check_crossings.py then compares the worst routed path of every pair of clocks in the nextpnr report with the period of the faster clock of the pair. All 16 pairs fit, the closest being the stand-in's oscillator to htx_sclk path at 6.99 ns against 8.00 ns. With the stand-in core these are not the real crossings of the design.

## 6 Bad Constraint Files

Eleven LPF files in tests/pins each carry one fault, and check_pins.py fails on every one with the expected message. Five of them were also given to nextpnr, with the results below.

| Case | check_pins.py | nextpnr --pack-only | nextpnr full run |
|---|---|---|---|
| unknown_pin | fails | fails | not run |
| missing_pin | fails | fails | not run |
| lvds_tx_b_pin | fails | passes | fails in placement |
| wrong_bank_voltage | fails | passes | fails in placement |
| missing_clock | fails | passes | not run |

The packer alone, which is all that CI can afford, misses three of the five, so the static check is needed in CI.

## 7 Not Checked

- The real rnic_core was not placed, so utilisation, timing and clock routing of the full design are open.
- nextpnr does not time I/O, and no I/O budget was made here. The default sram_clk_shift delay of 5 ns (180 degrees) is a placeholder until the SRAM read budget sets it.
- The added jitter of the cascaded PLL reference was not quantified.
- Only seed 1 and speed grade 8 were run.
