#!/usr/bin/env python3
"""Draw a rail's static drop from the pin voltages of a sign-off run as a PNG map.

Usage: ir_map.py VOLTAGE_CSV RAIL OUT.png [--scale-mv 16.8] [--nominal 0.7] [--um-per-pixel 1.0]

Each pixel takes the largest drop of the cell pins inside it. The colour runs from dark blue at no drop through
green and yellow to red at the scale, which defaults to the 2.4% limit of 0.7 V; a drop over the scale is white.
Pixels without a pin stay black. A strip under the map shows the scale from 0 to full.
"""
import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 120)), (0.35, (0, 160, 200)), (0.6, (40, 200, 40)), (0.8, (240, 220, 0)),
             (1.0, (230, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("rail", choices=["VDD", "VSS"])
    parser.add_argument("out")
    parser.add_argument("--scale-mv", type=float, default=16.8)
    parser.add_argument("--nominal", type=float, default=0.7)
    parser.add_argument("--um-per-pixel", type=float, default=1.0)
    args = parser.parse_args()

    points = []
    with open(args.csv) as f:
        reader = csv.DictReader(f)
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"ir_map: unreadable row in {args.csv}: {row}")
            drop = (args.nominal - volts) if args.rail == "VDD" else volts
            points.append((x, y, drop * 1000.0))
    if not points:
        sys.exit(f"ir_map: no pin voltages in {args.csv}")

    step = args.um_per_pixel
    width = int(max(p[0] for p in points) / step) + 2
    height = int(max(p[1] for p in points) / step) + 2
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column = int(x / step)
        line = height - 1 - int(y / step)
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop

    rows = []
    for line in worst:
        row = []
        for drop in line:
            row.extend((0, 0, 0) if drop is None else colour(max(drop, 0.0) / args.scale_mv))
        rows.append(row)
    for _ in range(4):
        rows.append([0, 0, 0] * width)
    for _ in range(8):
        rows.append([value for column in range(width) for value in colour(column / (width - 1))])
    write_png(args.out, width, len(rows), rows)

    peak = max(points, key=lambda p: p[2])
    print(f"ir_map: {args.rail} worst {peak[2]:.2f} mV ({100 * peak[2] / 1000 / args.nominal:.2f}%) "
          f"at ({peak[0]:.1f}, {peak[1]:.1f}) um, scale {args.scale_mv} mV, {len(points)} pins")


if __name__ == "__main__":
    main()
