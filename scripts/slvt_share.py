#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STANDARD = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KINDS = {"TAPCELL": "tap", "FILLER": "fill", "DECAP": "decap"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def verilog_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    masters = []
    for statement in re.split(r";", re.sub(r"\\\S+\s", " NAME ", text)):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?[A-Za-z_][\w$]*\s*\(", statement, re.S)
        if match and match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    return masters


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        return None
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        sys.exit(f"slvt_share: the COMPONENTS section declares {section.group(1)} and holds {len(masters)}")
    return masters


def share(path, limit):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print(f"slvt_share: FAIL {path} is missing or empty")
        return False
    text = open(path, errors="replace").read()
    masters = def_masters(text) if path.endswith(".def") else verilog_masters(text)
    if masters is None:
        print(f"slvt_share: FAIL {path} has no COMPONENTS section")
        return False

    flavours, physical, other = Counter(), Counter(), Counter()
    for master in masters:
        standard = STANDARD.match(master)
        if standard and PHYSICAL.match(master):
            physical[KINDS[PHYSICAL.match(master).group(1)]] += 1
        elif standard:
            flavours[FLAVOURS[standard.group(2)]] += 1
        else:
            other[master] += 1

    total = sum(flavours.values())
    print(f"{path}")
    left_out = [f"{count} {name}" for name, count in sorted(physical.items())]
    left_out += [f"{count} {name} (not a kit standard cell)" for name, count in sorted(other.items())]
    print(f"  counted: every standard cell of the kit, {total} instances; "
          f"left out: {', '.join(left_out) if left_out else 'nothing'}")
    if total == 0:
        print("slvt_share: FAIL no standard cells found")
        return False
    for name in ("RVT", "LVT", "SLVT"):
        print(f"  {name:5s} {flavours[name]:7d}  {100.0 * flavours[name] / total:5.1f}%")
    slvt = 100.0 * flavours["SLVT"] / total
    verdict = "pass" if slvt <= limit else "FAIL"
    print(f"slvt_share: {verdict} SLVT is {slvt:.1f}% of {total} cells, limit {limit:.0f}%")
    return slvt <= limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", nargs="+", help="Verilog netlists or DEF files")
    parser.add_argument("--limit", type=float, default=25.0, help="percent")
    args = parser.parse_args()
    results = [share(path, args.limit) for path in args.designs]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
