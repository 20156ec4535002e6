#!/usr/bin/env python3
import csv
import os
import struct
import sys
import zlib

import numpy as np

USAGE = "usage: ir_map.py NET.voltage.csv SUPPLY_V vdd|vss OUTPUT.png [WIDTH [FULL_SCALE_PERCENT]]"


def column(header, start):
    for name in header:
        if name.lower().startswith(start):
            return name
    sys.exit(f"ir_map: no column starting with '{start}' in {header}")


def write_png(path, rgb):
    height, width, _ = rgb.shape
    rows = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (5, 6, 7):
        sys.exit(USAGE)
    voltage_path, supply, rail, png_path = sys.argv[1:5]
    width = int(sys.argv[5]) if len(sys.argv) >= 6 else 400
    full_scale = float(sys.argv[6]) if len(sys.argv) == 7 else None
    supply = float(supply)
    if rail not in ("vdd", "vss"):
        sys.exit(USAGE)
    if not os.path.isfile(voltage_path):
        sys.exit(f"ir_map: {voltage_path} is missing")

    with open(voltage_path) as stream:
        reader = csv.DictReader(stream)
        header = [name.strip() for name in reader.fieldnames or []]
        reader.fieldnames = header
        x_name = column(header, "x")
        y_name = column(header, "y")
        v_name = column(header, "voltage")
        points = np.array([(float(row[x_name]), float(row[y_name]), float(row[v_name])) for row in reader])
    if len(points) == 0:
        sys.exit(f"ir_map: {voltage_path} holds no voltages")

    # drop in percent of the supply, at each node
    if rail == "vdd":
        drop = (supply - points[:, 2]) / supply * 100.0
    else:
        drop = points[:, 2] / supply * 100.0

    # worst node in each pixel
    x0, x1 = points[:, 0].min(), points[:, 0].max()
    y0, y1 = points[:, 1].min(), points[:, 1].max()
    height = max(1, int(width * (y1 - y0) / max(x1 - x0, 1e-9)))
    column_index = np.minimum(((points[:, 0] - x0) / max(x1 - x0, 1e-9) * (width - 1)).astype(int), width - 1)
    row_index = np.minimum(((y1 - points[:, 1]) / max(y1 - y0, 1e-9) * (height - 1)).astype(int), height - 1)
    grid = np.full((height, width), np.nan)
    for row, col, value in zip(row_index, column_index, drop):
        if np.isnan(grid[row, col]) or value > grid[row, col]:
            grid[row, col] = value

    # blue at no drop to red at the worst node, or at the full scale given so
    # that a pair of maps shares one scale; white where no node lies
    worst = float(np.nanmax(grid))
    top = full_scale if full_scale else worst
    if top < worst:
        sys.exit(f"ir_map: worst drop {worst:.3f}% lies above the full scale of {top}%")
    scale = np.clip(grid / top, 0.0, 1.0) if top > 0 else np.zeros_like(grid)
    rgb = np.full((height, width, 3), 255, dtype=np.uint8)
    filled = ~np.isnan(grid)
    rgb[filled, 0] = (255 * scale[filled]).astype(np.uint8)
    rgb[filled, 1] = (64 * (1.0 - np.abs(2 * scale[filled] - 1.0))).astype(np.uint8)
    rgb[filled, 2] = (255 * (1.0 - scale[filled])).astype(np.uint8)
    write_png(png_path, rgb)
    print(f"ir_map: {rail} worst drop {worst:.3f}% of {supply} V (full scale {top:.3f}%) over {len(points)} nodes, "
          f"{(x1 - x0):.1f} x {(y1 - y0):.1f} um, written to {png_path}")


if __name__ == "__main__":
    main()
