#!/usr/bin/env python3
"""Congestion picture

Draws the router's congestion map, as dumped by gui::dump_heatmap, to a PNG:
white where a routing cell is empty, through yellow and orange to red at
full use, and purple where it overflows.
"""
import csv
import struct
import sys
import zlib


def colour(value):
    if value > 100.0:
        return (128, 0, 160)
    stops = [(0.0, (255, 255, 255)), (50.0, (255, 224, 102)), (80.0, (255, 153, 51)), (100.0, (255, 0, 0))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        cells = [(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]), float(row["value (%)"]))
                 for row in csv.DictReader(handle)]
    if not cells:
        sys.exit(f"heatmap: {source} holds no routing cell")
    step = min(x1 - x0 for x0, _, x1, _, _ in cells)
    left = min(cell[0] for cell in cells)
    bottom = min(cell[1] for cell in cells)
    columns = round((max(cell[2] for cell in cells) - left) / step)
    rows = round((max(cell[3] for cell in cells) - bottom) / step)
    scale = max(1, 800 // max(columns, rows))
    image = [[255] * (3 * columns * scale) for _ in range(rows * scale)]
    for x0, y0, x1, y1, value in cells:
        red, green, blue = colour(value)
        for row in range(round((y0 - bottom) / step) * scale, round((y1 - bottom) / step) * scale):
            line = image[rows * scale - 1 - row]
            for column in range(round((x0 - left) / step) * scale, round((x1 - left) / step) * scale):
                line[3 * column:3 * column + 3] = (red, green, blue)
    write_png(target, columns * scale, rows * scale, image)
    worst = max(cell[4] for cell in cells)
    print(f"heatmap: {len(cells)} routing cells, worst {worst:.0f}%, written to {target}")


if __name__ == "__main__":
    main()
