"""Bad case of the per-layer GDS compare: a copy of a layout with one cell moved.

python3 tests/cases/gds_move_cell.py IN.gds OUT.gds [--dx um]
The first placement of a standard cell (by name order of the cell, then position) in the
top cell is moved by --dx (one placement site, 0.054 um, by default) and the layout is
written again. Prints the placement that moved.
"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--dx", type=float, default=0.054)
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.source)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        sys.exit(f"gds_move_cell: {args.source} has {len(tops)} top cells")
    top = tops[0]
    found = []
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if "_ASAP7_75t_" in name and not inst.is_regular_array():
            found.append((name, inst.trans.disp.x, inst.trans.disp.y, inst))
    if not found:
        sys.exit(f"gds_move_cell: no standard cell placed in {top.name}")
    name, x, y, inst = sorted(found, key=lambda item: item[:3])[0]
    shift = int(round(args.dx / layout.dbu))
    inst.transform(db.Trans(shift, 0))
    layout.write(args.target)
    print(f"gds_move_cell: {name} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) moved by {shift * layout.dbu:.3f} um")


if __name__ == "__main__":
    main()
