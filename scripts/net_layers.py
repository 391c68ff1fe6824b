#!/usr/bin/env python3
"""Routing layers of listed nets in a DEF, refused above a given layer."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("nets", help="file with one net name a line")
parser.add_argument("--top", default="M5", help="highest layer that the nets may use")
parser.add_argument("--new", default="meco_net_", help="prefix of nets that the edits created")
args = parser.parse_args()

wanted = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
limit = order.index(args.top)
layers = {}
current = None
section = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("NETS "):
            section = True
            continue
        if line.startswith("END NETS"):
            break
        if not section:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            name = match.group(1).replace("\\", "")
            current = name if name in wanted else None
            if current:
                layers.setdefault(current, set())
        if current:
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d)", line):
                layers[current].add(layer)

created = sorted(name for name in wanted - set(layers) if name.startswith(args.new))
missing = sorted(wanted - set(layers) - set(created))
if missing:
    sys.exit(f"net_layers: FAIL nets not in {args.def_file}: {', '.join(missing[:5])}")
high = sorted(name for name, used in layers.items() if any(order.index(layer) > limit for layer in used))
for name in sorted(layers):
    print(f"{name} {' '.join(sorted(layers[name])) or '-'}")
if high:
    sys.exit(f"net_layers: FAIL {len(high)} nets use layers above {args.top}: {', '.join(high[:10])}")
print(f"net_layers: {len(layers)} nets of the start, none above {args.top}, and {len(created)} new nets")
