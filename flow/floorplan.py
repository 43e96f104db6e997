# =============================================================================
# floorplan.py : placement regions for the I/O clock domains
# =============================================================================
# Run by nextpnr-ecp5 before placement when make pnr is given FLOORPLAN=1.
# The host link receive logic, the host link transmit logic and each MAC's
# receive and transmit logic run on clocks from their own pins, but the
# placer spread them over the die toward the core units they talk to (run 4
# put the receive link layer 90 columns from its pins). Each group is kept
# in a region beside its bank. A group that matches no cell stops the run,
# so a renamed unit cannot leave a region empty without notice. The regions
# are off by default, because with them the static placer never finished
# its strict legalisation on seed 1 of run 6, and seed 2 was no faster.
import os
import re

# Columns 0 to 126 and rows 0 to 95 on the LFE5U-85F, row 0 at the top
LEFT_LINK   = (1, 1, 36, 48)
RIGHT_LINK  = (90, 1, 125, 48)
LEFT_PORTS  = (1, 44, 30, 92)
RIGHT_PORTS = (96, 44, 125, 92)

GROUPS = [
    ("host_link_rx", LEFT_LINK,
     r"^core\.link\.(link\.(rx_train|rx_link|rx_fifo)|rx_phy)\."),
    ("host_link_tx", RIGHT_LINK,
     r"^core\.link\.(link\.(tx_link|tx_fifo)|tx_phy)\."),
    ("ports_0_1", LEFT_PORTS,
     r"^core\.g_port\[[01]\]\.(mac\.(receiver|transmitter|rx_fifo|tx_fifo|rx_clock_monitor)|rx_reset)"),
    ("ports_2_3", RIGHT_PORTS,
     r"^core\.g_port\[[23]\]\.(mac\.(receiver|transmitter|rx_fifo|tx_fifo|rx_clock_monitor)|rx_reset)"),
]

# Only logic cells move. The I/O registers, delays and clock dividers of
# these units have fixed sites at the die edge, outside any region.
LOGIC_CELLS = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}

lines = []
failed = []
for name, (x0, y0, x1, y1), pattern in GROUPS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    matcher = re.compile(pattern)
    count = 0
    for cell_name, cell in ctx.cells:
        if matcher.match(cell_name) and cell.type in LOGIC_CELLS and cell.bel is None:
            ctx.constrainCellToRegion(cell_name, name)
            count += 1
    lines.append("%-14s x %3d-%3d y %3d-%3d  %6d cells" % (name, x0, x1, y0, y1, count))
    if count == 0:
        failed.append(name)

lines.append("%d regions, %d empty" % (len(GROUPS), len(failed)))
output = os.environ.get("FLOORPLAN_OUT")
if output:
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failed:
    raise RuntimeError("floorplan: no cell matches region " + ", ".join(failed))
