#!/usr/bin/env python3
"""Point a copy of the ECO's design.json at the speed grade's sources, clock and flow."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--prefix", required=True)
parser.add_argument("--period", type=float, required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--sdc", required=True)
args = parser.parse_args()

with open(args.source) as handle:
    design = json.load(handle)

for part in (design, design["bench"]):
    for key in ("files", "inc", "data"):
        part[key] = [f"{args.prefix}/{path}" for path in part.get(key) or []]
design["model"] = f"{args.prefix}/{design['model']}"

if len(design["clocks"]) != 1:
    raise SystemExit(f"expected one clock in {args.source}, found {len(design['clocks'])}")
design["clocks"][0]["period_ns"] = args.period
design["clocks"][0]["target_ns"] = args.period
design["flow"] = {"config": args.config, "sdc": [args.sdc]}

with open(args.target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
