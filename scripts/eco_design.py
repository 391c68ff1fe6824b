#!/usr/bin/env python3
"""Point a patched copy of design.json at the patched sources beside it."""
import json
import sys

source, target, prefix = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)

for part in (design, design["bench"]):
    for key in ("files", "inc", "data"):
        part[key] = [f"{prefix}/{path}" for path in part.get(key) or []]
design["model"] = f"{prefix}/{design['model']}"

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
