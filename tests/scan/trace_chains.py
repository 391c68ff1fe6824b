#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import netlist  # noqa: E402


class Aliases:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


# CELL ROLES
# Buffers and inverters pass the chain on, with their polarity. A scan flop is a
# flip-flop with SI and SE inputs whose next state follows SI (or its inverse) at SE = 1.
def buffer_polarity(cell):
    inputs, outputs = cell.inputs(), cell.outputs()
    if len(inputs) != 1 or len(outputs) != 1 or "function" not in cell.pins[outputs[0]]:
        return None
    tree = liberty.parse_function(cell.pins[outputs[0]]["function"])
    if liberty.names_in(tree) != {inputs[0]}:
        return None
    low, high = (liberty.evaluate(tree, {inputs[0]: value}) for value in (0, 1))
    return None if low == high else low


def scan_polarity(cell):
    if len(cell.flops) != 1 or not {"SI", "SE"} <= set(cell.inputs()):
        return None
    group = cell.flops[0]
    state, inverse = (group["states"] + ["", ""])[:2]
    tree = liberty.parse_function(group["next_state"])
    clock = liberty.names_in(liberty.parse_function(group["clocked_on"]))
    others = sorted(liberty.names_in(tree) - {"SI", "SE"} - clock)
    polarity = set()
    for combination in range(1 << len(others)):
        values = {name: (combination >> index) & 1 for index, name in enumerate(others)}
        values["SE"] = 1
        low = liberty.evaluate(tree, dict(values, SI=0))
        high = liberty.evaluate(tree, dict(values, SI=1))
        if low == high:
            return None
        polarity.add(low)
    if len(polarity) != 1:
        return None
    flip = polarity.pop()
    outputs = {}
    for pin in cell.outputs():
        function = cell.pins[pin].get("function")
        if function is None:
            continue
        output = liberty.parse_function(function)
        if liberty.names_in(output) <= {state, inverse}:
            outputs[pin] = liberty.evaluate(output, {state: 0, inverse: 1}) ^ flip
    return outputs or None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="sched")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lengths", default="",
                        help="the chain lengths that the database must have, comma-separated, chain 0 first")
    parser.add_argument("--unscanned", default="",
                        help="regular expression for the only registers that may stay outside the chains")
    args = parser.parse_args()

    design = netlist.top_module(netlist.Netlist(args.netlist), args.top)
    masters = {master for master, _, _ in design.instances}
    cells = liberty.read_cells(args.liberty, masters)

    buffers, scan_flops, plain_flops = {}, {}, set()
    for name, cell in cells.items():
        polarity = buffer_polarity(cell)
        if polarity is not None:
            buffers[name] = (cell.inputs()[0], cell.outputs()[0], polarity)
            continue
        outputs = scan_polarity(cell)
        if outputs:
            scan_flops[name] = outputs
        elif cell.flops:
            plain_flops.add(name)

    # NETS
    aliases = Aliases()
    for left, right in design.assigns:
        for target, source in zip(left, right):
            aliases.join(target, source)
    loads = {}
    for index, (master, name, connections) in enumerate(design.instances):
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, bits in connections.items():
            if len(bits) == 1 and cell.pins.get(pin, {}).get("direction") == "input":
                loads.setdefault(aliases.find(bits[0]), []).append((index, pin))
    ports = {}
    for bit, direction in design.ports.items():
        if direction == "output":
            ports.setdefault(aliases.find(bit), []).append(bit)

    def reach(net, parity, seen, between=0):
        net = aliases.find(net)
        if net in seen:
            return []
        seen.add(net)
        found = [("port", bit, parity, between) for bit in ports.get(net, []) if bit.startswith(args.scan_out + "[")]
        for index, pin in loads.get(net, []):
            master, _, connections = design.instances[index]
            if master in buffers and pin == buffers[master][0]:
                output = connections.get(buffers[master][1], [])
                if len(output) == 1:
                    found += reach(output[0], parity ^ buffers[master][2], seen, between + 1)
            elif master in scan_flops and pin == "SI":
                found.append(("flop", index, parity, between))
        return found

    # TRACE
    inputs = sorted((bit for bit, direction in design.ports.items()
                     if direction == "input" and re.fullmatch(re.escape(args.scan_in) + r"\[\d+\]", bit)),
                    key=lambda bit: int(bit.split("[")[1][:-1]))
    if [bit for bit in inputs] != [f"{args.scan_in}[{index}]" for index in range(len(inputs))]:
        sys.exit(f"trace_chains: {args.netlist} has no {args.scan_in}[0] upwards")

    chains, errors, placed = [], [], {}
    for index, start in enumerate(inputs):
        wanted = f"{args.scan_out}[{index}]"
        members, parity, net_list = [], 0, [(start, 0)]
        between = 0
        problem = None
        while problem is None:
            seen, found = set(), []
            for net, polarity in net_list:
                found += reach(net, parity ^ polarity, seen)
            where = f"after {design.instances[members[-1]][1]} (flop {len(members)})" if members else f"at {start}"
            if not found:
                problem = f"the path ends {where}: no scan input or {args.scan_out} follows"
            elif len(found) > 1:
                names = [design.instances[target][1] if kind == "flop" else target for kind, target, _, _ in found]
                problem = f"the path branches {where} to {', '.join(names[:4])}"
            else:
                kind, target, parity, cells = found[0]
                between += cells
                if kind == "port":
                    if target != wanted:
                        problem = f"the path from {start} ends at {target}"
                    break
                if target in placed:
                    problem = f"{design.instances[target][1]} is reached again (it is on chain {placed[target]})"
                    break
                placed[target] = index
                members.append(target)
                master, _, connections = design.instances[target]
                net_list = [(connections[pin][0], polarity) for pin, polarity in scan_flops[master].items()
                            if len(connections.get(pin, [])) == 1]
        if problem:
            errors.append(f"chain {index}: {problem}")
        chains.append((index, members, parity, problem, between))

    all_scan = [i for i, (master, _, _) in enumerate(design.instances) if master in scan_flops]
    orphans = [design.instances[i][1] for i in all_scan if i not in placed]
    plain = [name for master, name, _ in design.instances if master in plain_flops]
    if orphans:
        errors.append(f"{len(orphans)} scan flops are on no chain, such as {', '.join(orphans[:3])}")
    if args.unscanned:
        outside = [name for name in plain if not re.match(args.unscanned, name)]
        if outside:
            errors.append(f"{len(outside)} registers have no scan input, such as {', '.join(outside[:4])}")
    if args.lengths:
        wanted = [int(item) for item in args.lengths.split(",")]
        found = [len(members) if not problem else None for _, members, _, problem, _ in chains]
        if found != wanted:
            errors.append(f"chain lengths {found} are not the database's {wanted}")
        else:
            print(f"trace: chain lengths are the database's: {args.lengths}")

    # REPORT
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.txt"), "w") as report:
        report.write(f"# {args.netlist}\n# chain length inverting first last\n")
        for index, members, parity, problem, _ in chains:
            if problem:
                report.write(f"{index} - - - - {problem}\n")
            else:
                first = design.instances[members[0]][1] if members else "-"
                last = design.instances[members[-1]][1] if members else "-"
                report.write(f"{index} {len(members)} {parity} {first} {last}\n")
    for index, members, parity, problem, between in chains:
        if not problem:
            print(f"trace: chain {index:2d}: {len(members)} flops and {between} buffers or inverters, "
                  f"{'inverting' if parity else 'not inverting'}")
    print(f"trace: {len(placed)} of {len(all_scan)} scan flops on {len(chains)} chains; "
          f"{len(plain)} flops without a scan input left out ({', '.join(plain[:4])})")
    if errors:
        for error in errors:
            print(f"trace: FAIL {error}")
        sys.exit(1)

    with open(os.path.join(args.out, "scan_chains.svh"), "w") as header:
        lengths = ", ".join(str(len(members)) for _, members, _, _, _ in chains)
        inverts = ", ".join(str(parity) for _, _, parity, _, _ in chains)
        header.write(f"localparam int CHAINS = {len(chains)};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        header.write(f"localparam bit CHAIN_INVERT [CHAINS] = '{{{inverts}}};\n")


if __name__ == "__main__":
    main()
