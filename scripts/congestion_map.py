#!/usr/bin/env python3
# ==============================================================================
#  congestion_map.py  Global-route usage map from a route guide file
# ==============================================================================
"""Draws the share of routing tracks that the global routes take in each gcell.

Each guide box on a routing layer takes one track of that layer in every
gcell that it spans along the layer's direction. The share is the sum over
the signal layers of tracks taken over tracks offered, so it leaves out the
supply grid and the macros' obstructions, and reads low over macros."""

import argparse
import struct
import sys
import zlib
from collections import defaultdict

# ASAP7 signal layers: direction and track pitch in um
LAYERS = {"M2": ("H", 0.039), "M3": ("V", 0.036), "M4": ("H", 0.048),
          "M5": ("V", 0.048), "M6": ("H", 0.064), "M7": ("V", 0.064)}

# Colour scale: share of the tracks and its colour
SCALE = [(0.0, (16, 16, 64)), (0.25, (32, 96, 200)), (0.5, (40, 180, 80)),
         (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]


def read_guides(path, layers, units):
    boxes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[4] in layers:
                x1, y1, x2, y2 = (int(value) / units for value in fields[:4])
                boxes.append((x1, y1, x2, y2, fields[4]))
    if not boxes:
        sys.exit(f"congestion_map: no guide on {', '.join(layers)} in {path}")
    return boxes


def colour(share):
    share = max(0.0, min(share, 1.0))
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return SCALE[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guide", help="route guide file of the global route")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6")
    parser.add_argument("--units", type=int, default=1000, help="database units per um")
    parser.add_argument("--scale", type=int, default=3, help="pixels per gcell")
    args = parser.parse_args()

    layers = args.layers.split(",")
    unknown = [layer for layer in layers if layer not in LAYERS]
    if unknown:
        sys.exit(f"congestion_map: no track data for {', '.join(unknown)}")
    boxes = read_guides(args.guide, layers, args.units)

    # The smallest guide side is the gcell
    gcell = min(min(x2 - x1, y2 - y1) for x1, y1, x2, y2, _ in boxes)
    columns = round(max(box[2] for box in boxes) / gcell + 0.5)
    rows = round(max(box[3] for box in boxes) / gcell + 0.5)

    taken = defaultdict(float)
    for x1, y1, x2, y2, layer in boxes:
        first_column, last_column = int(x1 / gcell + 1e-6), max(int(x2 / gcell - 1e-6), int(x1 / gcell + 1e-6))
        first_row, last_row = int(y1 / gcell + 1e-6), max(int(y2 / gcell - 1e-6), int(y1 / gcell + 1e-6))
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                taken[(column, row)] += 1
    offered = sum(gcell / LAYERS[layer][1] for layer in layers)

    shares = {cell: value / offered for cell, value in taken.items()}
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            line.extend([colour(shares.get((column, row), 0.0))] * args.scale)
        pixels.extend([line] * args.scale)
    write_png(args.output, pixels, columns * args.scale, rows * args.scale)

    ordered = sorted(shares.values())
    print(f"congestion_map: {columns} x {rows} gcells of {gcell:.3f} um, "
          f"median {ordered[len(ordered) // 2]:.0%}, 99th percentile {ordered[int(0.99 * len(ordered))]:.0%}, "
          f"highest {ordered[-1]:.0%} of {offered:.0f} tracks a gcell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
