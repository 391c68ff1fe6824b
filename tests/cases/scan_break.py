#!/usr/bin/env python3
import re
import sys

mode, source, target = sys.argv[1], sys.argv[2], sys.argv[3]

# A tied scan enable leaves the chain's wiring whole, so only the shift itself can find it.
pin = {"cut": "SI", "enable": "SE"}[mode]

text = open(source).read()
flops = list(re.finditer(r"^\s*SDF\w+_ASAP7_75t_\w+\s+(\\\S+\s|[\w$]+)\s*\(", text, re.M))
if not flops:
    sys.exit(f"scan_break: no scan flops in {source}")
flop = flops[len(flops) // 3 if mode == "cut" else 2 * len(flops) // 3]
end = text.index(";", flop.end())
statement = text[flop.start():end]

connection = re.compile(rf"\.{pin}\s*\(((?:\\\S+\s|[^()\\])*)\)")
if len(connection.findall(statement)) != 1:
    sys.exit(f"scan_break: {flop.group(1).strip()} has no single {pin} connection")
statement = connection.sub(f".{pin}(1'b0)", statement)
open(target, "w").write(text[:flop.start()] + statement + text[end:])
print(f"scan_break: {target} has {pin} of {flop.group(1).strip()} tied low")
