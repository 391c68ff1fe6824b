#!/usr/bin/env python3
"""Write the picker mutant in which hold_start has no reset.

With --rd-hold, rd_hold loses its reset as well, which gives a mutant that is not
equivalent and that the proof must reject.
"""

import argparse
import sys

# Each edit is (what, line in the built source, line in the mutant).
MODULE = ("module name", "module sched_picker", "module sched_picker_mutant")
HOLD_START = ("hold_start reset", "      hold_start <= 1'b0;", "      hold_start <= hold_load;")
RD_HOLD = (
    "rd_hold reset",
    "      rd_hold <= '0;",
    "      rd_hold <= hold_start ? later(count_down(rd_hold), rd_start) : count_down(rd_hold);",
)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="built sched_picker.sv")
    parser.add_argument("output", help="mutant to write")
    parser.add_argument("--rd-hold", action="store_true", help="drop the reset of rd_hold too")
    args = parser.parse_args()

    with open(args.source, encoding="utf-8") as handle:
        lines = handle.read().split("\n")

    edits = [MODULE, HOLD_START] + ([RD_HOLD] if args.rd_hold else [])
    for what, old, new in edits:
        found = [number for number, line in enumerate(lines) if line == old]
        if len(found) != 1:
            sys.exit(f"{args.source}: {what}: expected the line {old.strip()!r} exactly once, found {len(found)}")
        lines[found[0]] = new
        print(f"{args.source}:{found[0] + 1}: {what}: {old.strip()} -> {new.strip()}")

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
