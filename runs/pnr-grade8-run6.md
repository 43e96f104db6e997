# Full Place and Route, Grade 8, Run 6

## 1 Run

Two seeds of `make pnr` ran side by side on the tree of commit 6ae4ef4
with the htx_sclk credit compare registered (landed after this record) and
with flow/floorplan.py before placement, which kept the host link receive
logic (6,043 cells), the host link transmit logic (5,619) and the MAC
logic of ports 0 and 1 (4,937) and 2 and 3 (4,980) in regions beside their
banks. The first version of the script also gave the regions the host
link's and MACs' I/O registers, delays and clock dividers, which have fixed
sites at the die edge outside every region, and that run stayed in strict
legalisation for over 20 minutes before it was stopped. The script now
moves logic cells only.

Seed 1 still stayed in strict legalisation for over 20 minutes and was
stopped. Seed 2 placed and routed in about 15 minutes after synthesis. It
failed timing, so no bitstream was packed. Every clock reached a global
network (31 clock nets, 0 failures) and every crossing passed (26 pairs).
Its picture is runs/pnr-grade8-run6.png, coloured as in run 3.

| Clock | Target (MHz) | Run 5 (MHz) | Run 6, seed 2 (MHz) |
|---|---|---|---|
| core_clk | 80 | 43.61 | 40.41 |
| gtx_clk | 125 | 131.18 | 150.47 |
| rx_clk ports 0 to 3 | 125 | 136.7, 149.7, 157.1, 135.2 | 153.4, 175.1, 154.4, 114.1 |
| htx_sclk | 125 | 82.58 | 96.74 |
| hrx_sclk | 125 | 94.28 | 109.63 |
| sram_clk | 100 | 131.86 | 119.02 |
| sram_clk_shift | 100 | 136.91 | 136.17 |

## 2 Outcome

The regions raised both host link clocks, but not to 125 MHz, and cost
port 3's receive clock, whose FIFO control now reaches a block RAM column
at the region's edge. The htx_sclk path is the link layer's own credit
margin (a 16-bit subtraction and a zero test, 5.8 ns of its 10.3 ns in two
routes). The hrx_sclk path starts at hrx_mode_up, a register of the link's
top level that the regions do not cover, 3.5 ns from the receive link
layer. core_clk's worst path again runs from link_down through a slice
abort, now into the link's receive class buffer, 24.1 ns.

Because one seed in two never left legalisation, the regions are off by
default and taken only with `make pnr FLOORPLAN=1`. The next runs go after
the core_clk logic depth instead.
