#!/usr/bin/env python3
"""Render nextpnr's --placed-svg as a small PNG: the share of occupied bels per pixel.

usage: placement_png.py PLACED_SVG OUT_PNG [WIDTH]
"""
import re
import struct
import sys
import zlib

ZOOM = 3


def main(arguments):
    if len(arguments) < 2:
        sys.exit(__doc__)
    source, target = arguments[0], arguments[1]
    width = int(arguments[2]) if len(arguments) > 2 else 96
    text = open(source).read()
    box = re.search(r'viewBox="0 0 ([\d.]+) ([\d.]+)"', text)
    if not box:
        sys.exit("placement_png.py: no viewBox in the SVG")
    scale = width / float(box.group(1))
    height = int(float(box.group(2)) * scale) + 1
    rects = re.findall(r'<rect x="([\d.]+)" y="([\d.]+)" width="([\d.]+)" height="([\d.]+)" '
                       r'stroke="([^"]+)" fill="([^"]+)"', text)
    if not rects:
        sys.exit("placement_png.py: no placed cells found")

    # placed cells per pixel, shaded from white (empty) to black (full)
    placed = [[0] * width for _ in range(height)]
    sites = [[0] * width for _ in range(height)]
    for x, y, w, h, stroke, fill in rects:
        column = min(int((float(x) + float(w) / 2) * scale), width - 1)
        row = min(int((float(y) + float(h) / 2) * scale), height - 1)
        sites[row][column] += 1
        if fill not in ("none", "#fff"):
            placed[row][column] += 1
    pixels = []
    for row in range(height):
        line = []
        for column in range(width):
            total = sites[row][column]
            fraction = placed[row][column] / total if total else 0.0
            line.append(255 if not total else int(235 - 215 * fraction))
        pixels.append([value for value in line for _ in range(ZOOM)])
        for _ in range(ZOOM - 1):
            pixels.append(pixels[-1])
    cells = sum(map(sum, placed))
    width, height = width * ZOOM, height * ZOOM
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 0, 0, 0, 0))
           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    with open(target, "wb") as handle:
        handle.write(png)
    print(f"placement_png.py: {cells} placed cells drawn, {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
