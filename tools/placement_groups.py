#!/usr/bin/env python3
"""Render the placed cells of a routed seed as a small PNG, coloured by floorplan group.

usage: placement_groups.py ROUTED_JSON OUT_PNG
"""
import json
import re
import struct
import sys
import zlib

ZOOM = 3
WIDTH, HEIGHT = 127, 96

# first match wins, the rest of the design is drawn grey
GROUPS = [
    (r"^core\.u_scorer\.group\[[0-8]\]\.", None),
    (r"^core\.u_scorer\.u_binning\.", (200, 40, 40)),
    (r"^core\.u_scorer\.u_adder\.", (0, 0, 0)),
    (r"^core\.u_feature_engine\.", (230, 150, 0)),
    (r"^core\.u_(book|scheduler)\.", (140, 90, 40)),
    (r"^core\.u_arbiter\.", (120, 0, 160)),
    (r"^core\.u_order_builder\.", (0, 150, 150)),
    (r"^port_c\.", (255, 0, 255)),
]

# lane groups alternate between two blues and two greens, so neighbours differ
LANE_COLOURS = [(40, 70, 200), (90, 160, 255), (20, 120, 40), (120, 210, 110)]
OTHER = (190, 190, 190)
EMPTY = (255, 255, 255)


def colour_of(name):
    for pattern, colour in GROUPS:
        match = re.match(pattern, name)
        if match is None:
            continue
        if colour is None:
            group = int(re.search(r"group\[(\d)\]", name).group(1))
            return LANE_COLOURS[group % len(LANE_COLOURS)]
        return colour
    return OTHER


def main(arguments):
    if len(arguments) != 2:
        sys.exit(__doc__)
    with open(arguments[0]) as handle:
        cells = json.load(handle)["cells"]

    # the most common colour of each tile wins
    tiles = {}
    for name, cell in cells.items():
        bel = cell.get("bel") or ""
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match is None or cell["type"] == "TRELLIS_IO":
            continue
        tile = (int(match.group(1)), int(match.group(2)))
        votes = tiles.setdefault(tile, {})
        colour = colour_of(name)
        weight = 12 if cell["type"] == "DP16KD" else 1
        votes[colour] = votes.get(colour, 0) + weight

    rows = []
    for y in range(HEIGHT):
        line = bytearray()
        for x in range(WIDTH):
            votes = tiles.get((x, y))
            colour = max(votes, key=votes.get) if votes else EMPTY
            line += bytes(colour) * ZOOM
        rows.extend([bytes(line)] * ZOOM)
    raw = b"".join(b"\x00" + row for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = (b"\x89PNG\r\n\x1a\n"
           + chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH * ZOOM, HEIGHT * ZOOM, 8, 2, 0, 0, 0))
           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    with open(arguments[1], "wb") as handle:
        handle.write(png)
    print(f"placement_groups.py: {len(tiles)} tiles drawn, {WIDTH * ZOOM} x {HEIGHT * ZOOM} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
