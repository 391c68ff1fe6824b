#!/usr/bin/env python3
import re
import sys

mode, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
pattern = re.compile(sys.argv[4]) if len(sys.argv) > 4 else None

text = open(source).read()
flops = list(re.finditer(r"^\s*SDF\w+_ASAP7_75t_\w+\s+(\\\S+\s|[\w$]+)\s*\(", text, re.M))
if not flops:
    sys.exit(f"scan_break: no scan flops in {source}")


def connection(pin):
    return re.compile(rf"\.{pin}\s*\(((?:\\\S+\s|[^()\\])*)\)")


def statement_of(flop):
    return flop.start(), text.index(";", flop.end())


def single(flop, pin):
    start, end = statement_of(flop)
    found = connection(pin).findall(text[start:end])
    if len(found) != 1:
        sys.exit(f"scan_break: {flop.group(1).strip()} has no single {pin} connection")
    return found[0]


# tied SI or SE
if mode in ("cut", "enable"):
    # A tied scan enable leaves the chain's wiring whole, so only the shift itself can find it.
    pin = {"cut": "SI", "enable": "SE"}[mode]
    flop = flops[len(flops) // 3 if mode == "cut" else 2 * len(flops) // 3]
    single(flop, pin)
    start, end = statement_of(flop)
    statement = connection(pin).sub(f".{pin}(1'b0)", text[start:end])
    open(target, "w").write(text[:start] + statement + text[end:])
    print(f"scan_break: {target} has {pin} of {flop.group(1).strip()} tied low")
# register without scan pins
elif mode == "plain":
    if pattern is None:
        sys.exit("scan_break: plain needs a pattern for the registers")
    chosen = [flop for flop in flops if pattern.search(flop.group(1))]
    if not chosen:
        sys.exit(f"scan_break: no scan flop matches {pattern.pattern} in {source}")
    flop = chosen[0]
    start, end = statement_of(flop)
    statement = re.sub(r"SDFHx\d_ASAP7_75t_(\w+)", r"DFFHQNx1_ASAP7_75t_\1", text[start:end], count=1)
    for pin in ("SI", "SE"):
        statement = re.sub(rf",?\s*\.{pin}\s*\(((?:\\\S+\s|[^()\\])*)\)", "", statement, count=1)
    if statement.count("(") - 1 != 3:
        sys.exit(f"scan_break: {flop.group(1).strip()} did not keep three pins")
    open(target, "w").write(text[:start] + statement + text[end:])
    print(f"scan_break: {target} has {flop.group(1).strip()} without scan pins")
# open or exchanged SI
elif mode in ("open", "swap"):
    if pattern is None:
        sys.exit(f"scan_break: {mode} needs a pattern for the registers")
    chosen = [flop for flop in flops if pattern.search(flop.group(1))]
    if len(chosen) < (1 if mode == "open" else 2):
        sys.exit(f"scan_break: too few scan flops match {pattern.pattern} in {source}")
    if mode == "open":
        flop = chosen[0]
        single(flop, "SI")
        start, end = statement_of(flop)
        statement = connection("SI").sub(".SI()", text[start:end])
        open(target, "w").write(text[:start] + statement + text[end:])
        print(f"scan_break: {target} has SI of {flop.group(1).strip()} left open")
    else:
        first, last = chosen[0], chosen[-1]
        nets = {flop: single(flop, "SI") for flop in (first, last)}
        if nets[first] == nets[last]:
            sys.exit("scan_break: the two registers share their SI net")
        # The later statement is edited first, so that the earlier offsets stay valid.
        for flop, other in ((last, first), (first, last)):
            start, end = statement_of(flop)
            statement = connection("SI").sub(lambda _: f".SI({nets[other]})", text[start:end])
            text = text[:start] + statement + text[end:]
        open(target, "w").write(text)
        print(f"scan_break: {target} has the SI nets of {first.group(1).strip()} and {last.group(1).strip()} exchanged")
else:
    sys.exit(f"scan_break: unknown mode {mode}")
