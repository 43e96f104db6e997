# Global Clock Networks

## 1 Design

rnic_top has twelve clocks that nextpnr-ecp5 promotes to global networks.
Eight of them reach a pin that the global router of nextpnr-ecp5 0.11.1 does
not count as a clock pin, a DP16KD CLKA or CLKB or an EHXPLLL CLKI. Only
networks 0 to 7 reach such pins. The other four drive flip-flop, LUT RAM and
I/O register clocks only and can use any of the 16 networks. The clocks are
listed below with their clock pin counts from the clock routing check of
grade 8 run 2.

| Clock | Source | Clock pins | Block RAM or PLL pins |
|---|---|---|---|
| core_clk | PLL_CORE CLKOP | 34,896 | yes |
| core.link.hrx_sclk | CLKDIVF, bank 7 | 2,719 | no |
| core.link.htx_sclk | CLKDIVF, bank 2 | 2,145 | yes |
| gtx_clk | PLL_IO CLKOP | 1,053 | yes |
| sram_clk | PLL_IO CLKOS | 647 | no |
| rgmii_rxc port 0 to 3 | PCLKT pins | 464 each | yes |
| sram_clk_shift | PLL_IO CLKOS2 | 109 | no |
| ref_clk_global | PLL_IO CLKOS3 | 22 | yes (PLL_CORE, PLL_HTX) |
| clocks.osc_clk | OSCG | 13 | no |

Eight clocks that need networks 0 to 7 fit only if the four clock-only
clocks take networks 8 to 11.

## 2 Cause

The global router walks the DCCA cells in the order of its cell table and
gives each clock a network as it goes. A clock with block RAM or PLL pins
takes the lowest free network below 8 and is skipped when none is left. A
clock-only clock takes the lowest free network of all 16, which is below 8
while any of those is free. The promoted DCCA cells are walked in the
reverse order of promotion, so the clocks with the fewest clock pins come
first. In run 2, osc_clk, sram_clk_shift and sram_clk took three of the eight
low networks, and gtx_clk, htx_sclk and core_clk were skipped with no
message. nextpnr then left every clock pin of those three nets unrouted.

```
Info:     routing clock net $glbnet$clocks.osc_clk using global 0
Info:     routing clock net $glbnet$ref_clk_global using global 1
Info:     routing clock net $glbnet$sram_clk_shift using global 2
...
Info:     routing clock net $glbnet$sram_clk using global 7
Info:     routing clock net $glbnet$core.link.hrx_sclk using global 8
```

A change of load counts in the RTL cannot fix this. core_clk has the most
clock pins and is walked last, so it gets a network only when at most seven
clocks are walked before it, which would leave four clocks off the global
networks. Removing sram_clk_shift (capture on the falling edge of sram_clk)
frees one network only and fixes the read capture phase at 180 degrees,
which is still a placeholder until the SRAM read budget sets it. Explicit
DCCA instances were walked in an order unrelated to the netlist order in the
reproduction, so they give no control either.

## 3 Workaround

flow/global_order.py runs as the nextpnr pre-route script, after placement
and before the global router. It reads every DCCA cell in the router's walk
order, sorts the clocks so that those with block RAM or PLL pins come first,
and then moves each clock's CLKI and CLKO connections and its DCC site onto
the DCCA cell at its new position. Every clock keeps the DCC site that
nextpnr chose for it, so the DCC input routes stay dedicated. The script
writes the order and the network it expects for each clock to
global_order.txt, and it stops nextpnr with an error when more than eight
clocks have block RAM or PLL pins, when more than 16 DCCA cells exist or
when a DCSC is present. flow/clock_routes.py is unchanged and still fails any
clock net with an unrouted clock pin.

The pnr recipe of the Makefile must pass `--pre-route flow/global_order.py`
to nextpnr and set GLOBAL_ORDER_OUT to the pnr folder, and the script must
be part of the place and route key. Until then, `make pnr` runs without it.

## 4 Test Design

tests/cases/global_clocks.sv has twelve clocks. Clock 0 comes from the OSCG,
as osc_clk does, and clocks 1 to 11 enter on PCLKT pins placed by
tests/cases/global_clocks.lpf, which constrains every pin. Eight clocks drive
one DP16KD each, and four drive only flip-flops and an ODDRX1F, with clock
pin counts (14 to 302) in the same order as in rnic_top. The design was
synthesized with the project's synthesis command and placed and routed with
the project's nextpnr options, seed 1 and one thread. The clock routing check
gave the results below.

| Run | Networks used | Clock nets with unrouted pins | Check result |
|---|---|---|---|
| Without global_order.py | 9 (0 to 8) | 3 (clocks 9, 10 and 11, 202, 252 and 302 pins) | 24 clock nets, 3 failures |
| With global_order.py | 12 (0 to 11) | 0 | 24 clock nets, 0 failures |
| BLOCK_RAM = 12'hffe, with global_order.py | none | not routed | nextpnr stopped by the script, exit status 125 |

nextpnr exited with status 0 in the run without the script, as in run 2.
With the script, the block RAM clocks took networks 0 to 7 and the clock-only
clocks 8 to 11, exactly as global_order.txt predicted, and the SIOLOGIC
clock pins on networks 8 to 11 were reached without general routing. The
case with eleven block RAM clocks stopped with the line below.

```
FAIL 11 clocks drive fabric pins, only 8 networks reach them
```

A first version of the test put all twelve clocks on PCLKT pins and ran with
`--lpf-allow-unconstrained` and `--timing-allow-fail`. The clock on PCLKT1_1
(E17) then reached its DCC over general routing, 3 wires without the script
and 4 with it, which failed the clock routing check in both runs. The test
now takes clock 0 from the oscillator and leaves PCLKT1_1 unused. The
PCLKT1_1 route is an open miss (section 6). rnic_top does not use that pin.

The proposed `global-cases` target of the Makefile synthesizes and runs the
good and the bad case, and it passed in 63 s with a copy of the Makefile.

## 5 Full Design

The full design was placed and routed with the netlist of run 2 (commit
df456bc), so that only the global network order differs. nextpnr ran with
the options of the pnr recipe, seed 4, one thread, and
`--pre-route flow/global_order.py`, outside the Makefile.

The first attempt stopped in the script after placement (18 minutes). That
version did not count a TRELLIS_COMB WCK (LUT RAM write clock) as a clock
pin, so it found ten clocks with fabric pins, sram_clk and hrx_sclk among
them, and failed as it should for more than eight.

```
FAIL 10 clocks drive fabric pins, only 8 networks reach them
```

nextpnr does count WCK as a clock pin. In run 2 it gave hrx_sclk, which
drives LUT RAM and I/O registers, network 8 after networks 0 to 7 were
taken, which it does only for a clock-only net. The script was corrected,
and a run of it before placement on the same netlist found eight clocks with
fabric pins and no failure.

The second attempt passed the script, and nextpnr's global router gave
every clock a network, as global_order.txt had predicted. The networks
before and after are compared below.

| Clock | Run 2 | Seed 4 with global_order.py |
|---|---|---|
| ref_clk_global | 1 | 0 |
| rgmii_rxc port 3, 1, 0, 2 | 3, 4, 5, 6 | 1, 2, 3, 4 |
| gtx_clk | none | 5 |
| core.link.htx_sclk | none | 6 |
| core_clk | none | 7 |
| clocks.osc_clk | 0 | 8 |
| sram_clk_shift | 2 | 9 |
| sram_clk | 7 | 10 |
| core.link.hrx_sclk | 8 | 11 |

Routing converged after 181 router2 iterations with no overused wire, and
the clock routing check passed on every clock net.

```
$glbnet$core_clk                             DCCA            34896       0       0         0
$glbnet$gtx_clk                              DCCA             1053       0       0         0  IOLOGIC.CLK
$glbnet$core.link.htx_sclk                   DCCA             2145       0       0         0  IOLOGIC.CLK
31 clock nets, 0 failures
```

nextpnr exited with status 1 because timing failed, as in run 2. The routed
maximum frequencies are listed below. They concern the timing work on the
RTL and not the clock networks.

| Clock | Target (MHz) | Seed 4 (MHz) | Result |
|---|---|---|---|
| core_clk | 80 | 41.70 | fail |
| gtx_clk | 125 | 108.64 | fail |
| htx_sclk | 125 | 103.27 | fail |
| hrx_sclk | 125 | 100.87 | fail |
| rx_clk port 0, 1, 2, 3 | 125 | 182.72, 171.00, 172.32, 190.73 | pass |
| sram_clk | 100 | 130.82 | pass |
| sram_clk_shift | 100 | 123.67 | pass |
| ref_clk_global | 25 | 339.33 | pass |

flow/check_crossings.py found 26 clock pairs and 2 failures, the core_clk to
rx_clk paths of ports 2 and 3 (10.48 ns and 10.76 ns against 8.00 ns). The
placement picture and the bitstream were not made.

## 6 Weaknesses and Unchecked Items

- The script depends on two undocumented properties of nextpnr-ecp5 0.11.1:
  the global router walks DCCA cells in the order of the cell table, and a
  pre-route script can move connections among placed DCCA cells. A nextpnr
  update can break either. clock_routes.py then fails the run, and the
  networks in global_order.txt no longer match the `routing clock net` lines
  of the log.
- The set of pins that the script counts as clock pins was taken from the
  nextpnr source as read, not from the installed binary. Flip-flop, LUT RAM
  write and IOLOGIC clocks and DP16KD clocks agree with the network choices
  in the logs, and so do SIOLOGIC clocks in the test design. DCUA clocks
  were not confirmed. A clock that the script counts as clock-only but
  nextpnr does not would be caught by clock_routes.py, not by the script.
- The DCCA cell names no longer match their clocks after the script
  (`$gbuf$clocks.osc_clk` drives ref_clk_global in the full design). Net
  names and clock constraints are unchanged.
- Exactly eight clocks use networks 0 to 7, so one more block RAM or PLL
  clock will fail the script. Removing sram_clk_shift would not help, because
  it is a clock-only clock.
- The full design ran once, at seed 4, with the netlist of run 2 and outside
  the Makefile, because the Makefile does not yet pass the script. The
  current RTL and `make pnr` with the change were not run. The global-cases
  target was run with a copy of the Makefile only.
- A clock on PCLKT1_1 reached its DCC over general routing in the first
  version of the test design, with and without the script. The cause was not
  examined.
- Explicit DCCA instances with `--no-promote-globals` were not pursued. In an
  earlier reproduction with twelve explicit DCCA cells, whose log was read but
  not rerun here, a DP16KD clock arc failed to route from its DCC output. A
  likely cause is that the placer, not the global promotion, then places the
  DCC cells, without its check of the DCC site and the PCLKCIB it needs. This
  was not confirmed. The walk order of explicit cells is also not under the
  RTL's control.
