#!/usr/bin/env python3
# =============================================================================
# placement_png.py : picture of a placed design, coloured by unit
# =============================================================================
import json
import re
import struct
import sys
import zlib

UNITS = [
    ("transport",    (230, 120,  40)),
    ("mover",        ( 60, 160, 230)),
    ("slice",        ( 40, 190,  90)),
    ("mac",          (200,  60, 160)),
    ("hub",          (240, 210,  40)),
    ("fence",        (250,  60,  60)),
    ("link",         (130,  90, 220)),
    ("sram",         (120, 120, 120)),
    ("registration", ( 40, 200, 200)),
    ("arbiter",      (255, 255, 255)),
    ("router",       (255, 255, 255)),
    ("bridge",       (255, 255, 255)),
    ("management",   (160, 160,  80)),
    ("clocks",       (255, 160, 160)),
]
OTHER = (90, 90, 90)
EMPTY = (16, 16, 24)
SCALE = 4


COLOURS = dict(UNITS)


def unit_of(name):
    for part in name.split("."):
        colour = COLOURS.get(re.sub(r"\[.*", "", part))
        if colour:
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py routed.json out.png")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    top = next(module for module in design["modules"].values()
               if module.get("attributes", {}).get("top") not in (None, "0", 0, "00000000000000000000000000000000"))
    tiles = {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        tiles.setdefault((x, y), []).append(unit_of(name))
    if not tiles:
        sys.exit("placement_png.py: no placed cells in %s" % sys.argv[1])
    width = (max(x for x, _ in tiles) + 1) * SCALE
    height = (max(y for _, y in tiles) + 1) * SCALE
    pixels = [[0] * (width * 3) for _ in range(height)]
    for row in pixels:
        for column in range(width):
            row[3 * column:3 * column + 3] = EMPTY
    for (x, y), colours in tiles.items():
        colour = max(set(colours), key=colours.count)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                row = pixels[y * SCALE + dy]
                column = x * SCALE + dx
                row[3 * column:3 * column + 3] = colour
    write_png(sys.argv[2], width, height, pixels)
    print("placement_png.py: %d tiles, %dx%d pixels" % (len(tiles), width, height))


if __name__ == "__main__":
    main()
