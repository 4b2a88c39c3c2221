#!/usr/bin/env python3
"""Virus IR maps: sign-off's static drop of one level drawn as a PNG heat map."""

import argparse
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path


def supply_voltage(folder):
    found = set()
    for script in Path(folder).glob("*.tcl"):
        for match in re.finditer(r'set ::so::volts "([0-9.]+)"', script.read_text()):
            found.add(float(match.group(1)))
    if len(found) != 1:
        sys.exit(f"ir_map: {folder} gives {len(found)} supply voltages in its scripts")
    return found.pop()


def read_drops(path, supply, ground):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            # Fill rows draw no current, as in sign-off's own worst case
            if row["Instance"].startswith("FILLER"):
                continue
            voltage = float(row["Voltage"])
            drop = voltage if ground else supply - voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"ir_map: no pin voltages in {path}")
    return points


# Blue through green and yellow to red
def colour(fraction):
    stops = [(0.0, (20, 30, 140)), (0.35, (0, 160, 200)), (0.6, (60, 190, 60)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder", help="sign-off's ir folder of one level")
    parser.add_argument("net", help="VDD or VSS")
    parser.add_argument("output", help="PNG file")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels, at most")
    parser.add_argument("--tile", type=float, default=10.0, help="tile edge in um")
    args = parser.parse_args()

    folder = Path(args.ir_folder)
    supply = supply_voltage(folder)
    points = read_drops(folder / f"{args.net}.voltage.csv", supply, args.net.upper() == "VSS")

    x_low = min(p[0] for p in points)
    x_high = max(p[0] for p in points)
    y_low = min(p[1] for p in points)
    y_high = max(p[1] for p in points)
    worst = max(p[2] for p in points)

    # Worst drop in each tile of the given size; tiles without a pin are grey
    columns = max(1, int(math.ceil((x_high - x_low) / args.tile)))
    rows = max(1, int(math.ceil((y_high - y_low) / args.tile)))
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column = min(columns - 1, int((x - x_low) / args.tile))
        row = min(rows - 1, int((y_high - y) / args.tile))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    scale = max(1, args.width // columns)
    width = columns * scale
    pixels = []
    for row in grid:
        line = []
        for value in row:
            rgb = (200, 200, 200) if value is None else colour(value / worst if worst > 0 else 0.0)
            line.extend([rgb] * scale)
        pixels.extend([line] * scale)
    for band in range(24):
        pixels.append([colour(column / (width - 1)) if band >= 6 else (255, 255, 255)
                       for column in range(width)])
    write_png(args.output, width, len(pixels), pixels)
    print(f"ir map {args.output}: {args.net} worst drop {worst * 1000:.2f} mV "
          f"({100 * worst / supply:.3f}% of {supply} V), colour scale 0 to that drop, "
          f"{args.tile:g} um tiles, "
          f"{len(points)} pins")


if __name__ == "__main__":
    main()
