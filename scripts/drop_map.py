#!/usr/bin/env python3
"""Drop map: a PNG of the static drop from sign-off's ir/NET.voltage.csv.

Usage: drop_map.py VOLTAGE_CSV power|ground SUPPLY_V LIMIT_PCT WIDTH_UM HEIGHT_UM OUT_PNG

Each pixel is a 1 um square of the die, coloured by the largest drop of any
instance supply pin in it, as a share of the supply: dark blue at 0, through green
and yellow, to red at the limit and above. Squares without a pin stay black. A
macro's supply is one point of the CSV, so it is drawn as a square of 5 by 5 um.
The scale runs from 0 to the limit. The script reads the CSV only; it judges nothing.
"""
import csv
import struct
import sys
import zlib

SCALE = 4


def colour(share):
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 150, 200)), (0.6, (60, 190, 60)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    share = max(0.0, min(1.0, share))
    for (a, ca), (b, cb) in zip(stops, stops[1:]):
        if share <= b:
            t = (share - a) / (b - a)
            return tuple(int(ca[i] + t * (cb[i] - ca[i])) for i in range(3))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    path, net, supply, limit, width, height, out = sys.argv[1:]
    if net not in ("power", "ground"):
        sys.exit(f"NET is power or ground, not {net}")
    supply, limit = float(supply), float(limit)
    cols, lines = int(float(width)) + 1, int(float(height)) + 1
    worst = [[None] * cols for _ in range(lines)]
    pins = 0
    with open(path) as handle:
        for record in csv.DictReader(handle):
            volts = float(record["Voltage"])
            drop = supply - volts if net == "power" else volts
            x = int(float(record["X location"]))
            y = int(float(record["Y location"]))
            if not (0 <= x < cols and 0 <= y < lines):
                sys.exit(f"pin outside the die at {x} {y}")
            share = 100.0 * drop / supply / limit
            reach = 2 if record["Instance"].endswith("u_macro") else 0
            for yy in range(max(0, y - reach), min(lines, y + reach + 1)):
                for xx in range(max(0, x - reach), min(cols, x + reach + 1)):
                    if worst[yy][xx] is None or share > worst[yy][xx]:
                        worst[yy][xx] = share
            pins += 1
    if pins == 0:
        sys.exit(f"no pin read from {path}")
    rows = []
    for y in reversed(range(lines)):
        row = []
        for x in range(cols):
            pixel = (0, 0, 0) if worst[y][x] is None else colour(worst[y][x])
            row.extend(pixel * SCALE)
        for _ in range(SCALE):
            rows.append(row)
    write_png(out, cols * SCALE, lines * SCALE, rows)
    top = max(v for line in worst for v in line if v is not None)
    print(f"drop_map: {pins} pins, worst {top * limit:.2f}% of {supply} V, {out}")


if __name__ == "__main__":
    main()
