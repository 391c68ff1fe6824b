#!/usr/bin/env python3
"""Congestion map: a PNG of global-route usage from flow/congestion.tcl's CSV.

Usage: congestion_map.py CONGESTION_CSV WINDOW_GCELLS OUT_PNG

The gcells are taken in square windows of WINDOW_GCELLS on a side. Each window is
coloured by the usage of its signal layers (M2 to M7 summed) over their capacity,
as the global router left both in the database: dark blue at 0, through green and
yellow, to red at 100% and above. Macros are outlined in white. The script prints
the fullest window and the share of windows above 80% and 90%; it judges nothing.
"""
import csv
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from drop_map import colour, write_png  # noqa: E402

PIXELS_PER_UM = 4


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    path, window, out = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    cells = {}
    macros = []
    die = None
    xs, ys = set(), set()
    with open(path) as handle:
        for record in csv.DictReader(handle):
            box = tuple(int(record[k]) for k in ("x0", "y0", "x1", "y1"))
            if record["kind"] == "gcell":
                entry = cells.setdefault(box, [0.0, 0.0])
                entry[0] += float(record["capacity"])
                entry[1] += float(record["usage"])
                xs.add(box[0])
                ys.add(box[1])
            elif record["kind"] == "macro":
                macros.append(box)
            elif record["kind"] == "die":
                die = box
            else:
                sys.exit(f"unknown row kind {record['kind']}")
    if not cells or die is None:
        sys.exit(f"no gcells or no die in {path}")
    xs, ys = sorted(xs), sorted(ys)
    xi = {x: i for i, x in enumerate(xs)}
    yi = {y: i for i, y in enumerate(ys)}
    windows = {}
    for box, (capacity, usage) in cells.items():
        key = (xi[box[0]] // window, yi[box[1]] // window)
        entry = windows.setdefault(key, [0.0, 0.0, box[0], box[1], box[2], box[3]])
        entry[0] += capacity
        entry[1] += usage
        entry[2], entry[3] = min(entry[2], box[0]), min(entry[3], box[1])
        entry[4], entry[5] = max(entry[4], box[2]), max(entry[5], box[3])
    dbu = 1000.0
    width = int(die[2] / dbu * PIXELS_PER_UM) + 1
    height = int(die[3] / dbu * PIXELS_PER_UM) + 1
    image = [[(0, 0, 0)] * width for _ in range(height)]
    shares = []
    for capacity, usage, x0, y0, x1, y1 in windows.values():
        share = usage / capacity if capacity > 0 else (1.0 if usage > 0 else 0.0)
        shares.append((share, x0, y0, x1, y1))
        pixel = colour(share)
        for py in range(int(y0 / dbu * PIXELS_PER_UM), min(height, int(y1 / dbu * PIXELS_PER_UM))):
            row = image[py]
            for px in range(int(x0 / dbu * PIXELS_PER_UM), min(width, int(x1 / dbu * PIXELS_PER_UM))):
                row[px] = pixel
    for x0, y0, x1, y1 in macros:
        left, right = int(x0 / dbu * PIXELS_PER_UM), min(width - 1, int(x1 / dbu * PIXELS_PER_UM))
        bottom, top = int(y0 / dbu * PIXELS_PER_UM), min(height - 1, int(y1 / dbu * PIXELS_PER_UM))
        for px in range(left, right + 1):
            image[bottom][px] = image[top][px] = (255, 255, 255)
        for py in range(bottom, top + 1):
            image[py][left] = image[py][right] = (255, 255, 255)
    rows = [[channel for pixel in image[py] for channel in pixel] for py in reversed(range(height))]
    write_png(out, width, height, rows)
    shares.sort(reverse=True)
    top = shares[0]
    over80 = 100.0 * sum(1 for s in shares if s[0] > 0.8) / len(shares)
    over90 = 100.0 * sum(1 for s in shares if s[0] > 0.9) / len(shares)
    print(f"congestion_map: {len(cells)} gcells in {len(shares)} windows of {window} x {window}; fullest window "
          f"({top[1] / dbu:.1f}, {top[2] / dbu:.1f}) ({top[3] / dbu:.1f}, {top[4] / dbu:.1f}) um at {100 * top[0]:.0f}%; "
          f"{over80:.1f}% of windows above 80%, {over90:.1f}% above 90%; {out}")


if __name__ == "__main__":
    main()
