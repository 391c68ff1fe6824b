#!/usr/bin/env python3
"""Maps the changed cone of a resynthesized netlist onto free spare cells of a routed layout."""
import argparse
import json
import math
import os
import re
import sys

import eco_patch
from eco_patch import Design, MASK, WIDTH, liberty, netlist

SPARE = re.compile(r"^spare_\d+_\d+_[a-z]+\d+$")
# The synthesis of the cone maps registers to the plain twin of the spare flip-flop.
TWINS = {"DFFHQNx1_ASAP7_75t_R": "SDFHx1_ASAP7_75t_R"}
# A signature this close to a constant says too little to stand for a net.
LEAST_ONES = 64


def read_places(path):
    """Master and lower-left corner (um) of every placed component of a DEF."""
    places = {}
    units = 1000
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        sys.exit(f"spare_map: FAIL no placed components in {path}")
    return places


def read_high_nets(path, top):
    """Nets of a DEF with wiring on a routing layer above top, such as M5."""
    limit = int(top[1:])
    high = set()
    current = None
    section = False
    with open(path) as handle:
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
                current = match.group(1).replace("\\", "")
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+M(\d)", line):
                if int(layer) > limit:
                    high.add(current)
    return high


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (math.fsum(p[0] for p in points) / len(points), math.fsum(p[1] for p in points) / len(points))


# WIRE-LOAD MODEL
# Slow corner figures of the spare types, fitted to the sign-off paths of the spare-cell
# layout: delay in ps is the first figure plus the second times the load in fF.
DRIVES = {"INV": (18, 8), "BUF": (40, 4), "NAND2": (18, 8), "NOR2": (16, 7), "AOI22": (18, 8),
          "OAI21": (22, 7), "AO22": (42, 6.5), "XNOR2": (35, 9), "SDFH": (60, 8), "DFFHQN": (60, 8)}
WIRE_CAPACITANCE = 0.2
FLOP_D_CAPACITANCE = 0.51
# Nets within CRITICAL_SPAN ps of the worst slack weigh up to 1 + CRITICAL_WEIGHT times more.
CRITICAL_WEIGHT = 12.0
CRITICAL_SPAN = 150.0
TAP_SPAN = 24.0
TAP_NEAR = 10.0


def drive_of(master):
    return DRIVES.get(re.split(r"x\d|xp", master)[0], (30, 8))


def pin_capacitance(cells, master, pin):
    return float(cells[master].pins.get(pin, {}).get("capacitance", 0.6))


def half_perimeter(points):
    if len(points) < 2:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def describe(ref):
    if ref[0] == "new":
        return ref[1]
    if ref[0] == "spare_q":
        return f"{ref[1]}/QN"
    if ref[0] in ("pin", "net_of"):
        return f"{ref[1]}/{ref[2]}"
    return str(ref[1])


def group_by_place(readers, place_of, slack_of, first, size):
    """Readers in groups of nearby pins, the first around the most critical one."""
    left = sorted(readers, key=lambda reader: (slack_of(reader), str(reader)))
    groups = []
    while left:
        seed = left.pop(0)
        here = place_of(seed) or (0.0, 0.0)
        left.sort(key=lambda reader: (distance(place_of(reader) or here, here), str(reader)))
        count = (first if not groups else size) - 1
        groups.append([seed] + left[:count])
        left = sorted(left[count:], key=lambda reader: (slack_of(reader), str(reader)))
    return groups


def order_cone(cone):
    """The cone in the order of its nets, drivers first."""
    owner = {net: name for name, _, _, _, net in cone}
    by_name = {entry[0]: entry for entry in cone}
    ordered, done = [], set()
    for entry in list(cone):
        stack = [(entry[0], False)]
        while stack:
            current, expanded = stack.pop()
            if current in done:
                continue
            if expanded:
                done.add(current)
                ordered.append(by_name[current])
                continue
            stack.append((current, True))
            for ref in by_name[current][2].values():
                if ref[0] == "new" and owner[ref[1]] not in done:
                    stack.append((owner[ref[1]], False))
    cone[:] = ordered


# CONE AS A MODULE
def tcl_pin(text):
    return "{" + re.sub(r"([][])", r"\\\1", text) + "}"


def write_cone(folder, cone, next_states, cells, routed, places, free, anchor):
    """The cone as a module with a port for each input and next state, and the pins that feed them."""
    os.makedirs(folder, exist_ok=True)
    inputs = {}
    for _, _, refs, _, _ in cone:
        for ref in refs.values():
            if ref[0] not in ("new", "tie"):
                inputs.setdefault(ref, f"in_{len(inputs)}")
    for _, ref in next_states:
        if ref[0] not in ("new", "tie"):
            inputs.setdefault(ref, f"in_{len(inputs)}")
    outputs = [(f"out_{index}", name) for index, (name, _) in enumerate(next_states)]

    # A spare flip-flop's output is timed like that of the free spare flip-flop nearest the
    # changed registers, since which spare takes it is not known yet.
    flops = sorted(free.get("SDFHx1_ASAP7_75t_R", []), key=lambda name: (distance(places[name][1:], anchor), name))
    stand_in = f"{flops[0]}/QN" if flops else None

    def word(ref):
        if ref[0] == "new":
            return ref[1]
        if ref[0] == "tie":
            return f"1'b{ref[1]}"
        return inputs[ref]

    lines = ["module cone(" + ", ".join(list(inputs.values()) + [port for port, _ in outputs]) + ");"]
    lines += [f"  input {port};" for port in inputs.values()]
    lines += [f"  output {port};" for port, _ in outputs]
    lines += [f"  wire {net};" for _, _, _, _, net in cone]
    for _, master, refs, output, net in cone:
        tree = liberty.parse_function(cells[master].pins[output]["function"])
        text = liberty.verilog(rename(tree, {pin: word(ref) for pin, ref in refs.items()}))
        lines.append(f"  assign {net} = {text};")
    for (port, _), (_, ref) in zip(outputs, next_states):
        lines.append(f"  assign {port} = {word(ref)};")
    lines.append("endmodule")
    with open(os.path.join(folder, "cone.v"), "w") as handle:
        handle.write("// Generated by scripts/spare_map.py --write-cone from the spare-type synthesis.\n")
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "cone_ports.json"), "w") as handle:
        json.dump({"inputs": {port: list(ref) for ref, port in inputs.items()}, "outputs": outputs}, handle, indent=1)
    with open(os.path.join(folder, "inputs.txt"), "w") as handle:
        for ref, port in inputs.items():
            if ref[0] in ("pin", "net_of"):
                pin = f"{ref[1]}/{ref[2]}"
            elif ref[0] == "port":
                pin = ref[1]
            else:
                pin = stand_in
            if pin is None:
                sys.exit(f"spare_map: FAIL no pin times {port}")
            handle.write(f"input {port} {tcl_pin(pin)}\n")
        for port, name in outputs:
            if name in routed.instances:
                handle.write(f"output {port} {tcl_pin(name + '/D')}\n")


def rename(tree, names):
    kind = tree[0]
    if kind == "var":
        return ("var", names[tree[1]])
    if kind == "const":
        return tree
    return (kind,) + tuple(rename(part, names) for part in tree[1:])


def read_cone(path, ports, cells, new_gate):
    """The gates of a resynthesized cone, as new gates, and the next states they compute."""
    design = Design(path, "cone", cells, {})
    inputs = {port: tuple(ref) for port, ref in ports["inputs"].items()}
    built = {}

    def build(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in built:
                stack.pop()
                continue
            if current.startswith("1'b"):
                built[current] = ("tie", int(current[-1]))
                stack.pop()
                continue
            driver = design.driver.get(current)
            if driver is None:
                sys.exit(f"spare_map: FAIL {current} of {path} has no driver")
            instance, pin = driver
            if instance == "PORT":
                if pin not in inputs:
                    sys.exit(f"spare_map: FAIL {pin} of {path} is not a port of the cone")
                built[current] = inputs[pin]
                stack.pop()
                continue
            master, connections = design.instances[instance]
            if master.startswith("TIE"):
                built[current] = ("tie", 1 if master.startswith("TIEHI") else 0)
                stack.pop()
                continue
            if design.function(master, pin) is None:
                sys.exit(f"spare_map: FAIL {instance} ({master}) of {path} is not a gate")
            bits = {other: design.find(value[0]) for other, value in connections.items()
                    if value and cells[master].pins.get(other, {}).get("direction") == "input"}
            missing = [bit for bit in bits.values() if bit not in built]
            if missing:
                stack.extend(missing)
                continue
            built[current] = new_gate(master, {other: built[bit] for other, bit in bits.items()}, pin)
            stack.pop()
        return built[net]

    return [(name, build(design.find(port))) for port, name in ports["outputs"]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed spare-cell database")
    parser.add_argument("--def", dest="def_file", required=True, help="its DEF, for the places")
    parser.add_argument("--patched", required=True, help="the patched RTL synthesized with the spare types alone")
    parser.add_argument("--base", required=True, help="the unpatched RTL synthesized the same way")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="sched")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--take", required=True, help="regular expression of the registers that the change assigns")
    parser.add_argument("--top-layer", default="M5", help="a net wired above it is not tapped")
    parser.add_argument("--reach", type=float, default=50.0, help="farthest spare taken, um (Manhattan)")
    parser.add_argument("--fanout", type=int, default=4, help="most pins of the cone on one net before buffers")
    parser.add_argument("--prefix", default="meco_")
    parser.add_argument("--write-cone", help="write the cone as a module for resynthesis to this folder and stop")
    parser.add_argument("--cone", help="the cone resynthesized from --write-cone, mapped in place of the one found")
    parser.add_argument("--ports", help="cone_ports.json of --write-cone, which names the ports of --cone")
    parser.add_argument("--arrivals", help="arrival and required times (ps) of the cone's ports on the start layout")
    parser.add_argument("--tcl")
    parser.add_argument("--log")
    args = parser.parse_args()
    if not args.write_cone and not (args.tcl and args.log):
        parser.error("--tcl and --log are needed unless --write-cone is given")

    held = dict((item.split("=")[0], int(item.split("=")[1])) for item in args.hold)
    masters = set()
    for path in (args.routed, args.patched, args.base) + ((args.cone,) if args.cone else ()):
        module = netlist.top_module(netlist.Netlist(path), "cone" if path == args.cone else args.top)
        masters |= {master for master, _, _ in module.instances}
    cells = liberty.read_cells(args.liberty, masters)
    unknown = sorted(masters - set(cells))
    if unknown:
        sys.exit(f"spare_map: FAIL no Liberty for {', '.join(unknown[:5])}")
    routed = Design(args.routed, args.top, cells, held)
    patched = Design(args.patched, args.top, cells, held)
    base = Design(args.base, args.top, cells, held)
    places = read_places(args.def_file)

    # FREE SPARES
    # A spare gate is free while its output drives nothing, a spare flip-flop while its
    # D is on the module's tie net.
    # A spare flip-flop whose output net, its scan link, is wired above the top layer is
    # passed over, since that net is routed again.
    high = read_high_nets(args.def_file, args.top_layer)
    free = {}
    for name, (master, connections) in routed.instances.items():
        if not SPARE.match(name):
            continue
        cell = cells[master]
        if cell.flops:
            d_net = routed.pin_net(name, "D")
            driver = routed.driver.get(d_net)
            if driver is None or not routed.instances[driver[0]][0].startswith("TIELO"):
                continue
            q_net = routed.pin_net(name, "QN")
            if q_net and q_net.replace("\\", "") in high:
                continue
        else:
            outputs = [pin for pin in cell.outputs() if routed.pin_net(name, pin)]
            if outputs or master.startswith("TIE"):
                continue
        if name not in places:
            sys.exit(f"spare_map: FAIL spare {name} is not placed in {args.def_file}")
        free.setdefault(master, []).append(name)
    if not free:
        sys.exit("spare_map: FAIL the routed database holds no free spare cell")
    free_count = sum(len(names) for names in free.values())

    # CHANGED AND ADDED REGISTERS
    # Other registers are compared between the two spare-type syntheses, since the routed
    # netlist gates some registers' clocks where these feed their D back.
    taken = re.compile(args.take)
    routed_registers = routed.registers()
    patched_registers = patched.registers()
    changed = sorted(name for name in patched_registers if name in routed_registers and taken.search(name))
    base_registers = base.registers()
    added = sorted(name for name in patched_registers if name not in base_registers)
    unmatched = sorted(name for name in patched_registers if name not in routed_registers and name not in added)
    if unmatched:
        sys.exit(f"spare_map: FAIL registers of the synthesis not in the routed netlist: {', '.join(unmatched[:5])}")
    others = [name for name in patched_registers if name in base_registers and name not in changed
              and base.value(base.pin_net(name, "D")) != patched.value(patched.pin_net(name, "D"))]
    if not changed:
        sys.exit(f"spare_map: FAIL no register matches {args.take}")
    if others:
        sys.exit(f"spare_map: FAIL registers outside {args.take} change too: {', '.join(sorted(others)[:5])}")
    removed = sorted(set(routed_registers) - set(patched_registers) - {n for n in routed_registers if SPARE.match(n)})
    if removed:
        sys.exit(f"spare_map: FAIL registers removed: {', '.join(removed[:5])}")

    # ROUTED NETS BY SIGNATURE
    # A net of the cone that computes what a routed net computes is taken from the layout.
    # A net wired above the top layer is never tapped, since its wires would be routed
    # again below it: a buffered copy or the complement serves instead.
    signatures = {}
    copies = {}
    for net, (instance, pin) in routed.driver.items():
        if instance == "PORT" or SPARE.match(instance) or net.replace("\\", "") in high:
            continue
        value = routed.value(net)
        ones = bin(value).count("1")
        if LEAST_ONES <= ones <= WIDTH - LEAST_ONES:
            signatures.setdefault(value, (instance, pin))
            copies.setdefault(value, []).append(("pin", instance, pin))

    cone = []          # (name, master, {pin: ref}, output pin, net)
    resolved = {}
    leaf_values = {}
    for name in added:
        resolved[patched.pin_net(name, "QN")] = ("spare_q", name)
        leaf_values[("spare_q", name)] = patched.value(patched.pin_net(name, "QN"))

    def new_gate(master, inputs, output):
        name = f"{args.prefix}{len(cone)}"
        net = f"{args.prefix}net_{len(cone)}"
        cone.append((name, master, inputs, output, net))
        return ("new", net)

    def resolve(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in resolved:
                stack.pop()
                continue
            free_var = patched.source(current)
            if free_var is not None and free_var[0] == "STATE":
                if free_var[1] not in routed.instances:
                    sys.exit(f"spare_map: FAIL {free_var[1]} is in neither design")
                # A register output wired above the top layer is taken from a copy below.
                routed_net = routed.pin_net(free_var[1], free_var[2])
                if routed_net is None or routed_net.replace("\\", "") not in high:
                    resolved[current] = ("pin", free_var[1], free_var[2])
                    stack.pop()
                    continue
                value = patched.value(current)
                if value not in signatures and MASK ^ value not in signatures:
                    sys.exit(f"spare_map: FAIL {free_var[1]} {free_var[2]} is wired above {args.top_layer} "
                             "and no copy below it computes its value")
                free_var = None
            if free_var is not None and free_var[0] == "PORT":
                resolved[current] = eco_patch.port_ref(routed, cells, free_var[1])
                stack.pop()
                continue
            if free_var is not None and free_var[0] == "CONST":
                resolved[current] = ("tie", 1 if free_var[1] in ("1'b1", 1) else 0)
                stack.pop()
                continue
            if free_var is not None:
                sys.exit(f"spare_map: FAIL can't resolve {free_var}")
            value = patched.value(current)
            if value in (0, MASK):
                resolved[current] = ("tie", 1 if value else 0)
                stack.pop()
                continue
            if value in signatures:
                resolved[current] = ("pin",) + signatures[value]
                stack.pop()
                continue
            if MASK ^ value in signatures:
                resolved[current] = new_gate("INVx1_ASAP7_75t_R", {"A": ("pin",) + signatures[MASK ^ value]}, "Y")
                stack.pop()
                continue
            instance, pin = patched.driver[current]
            master, connections = patched.instances[instance]
            inputs = {other: patched.find(bits[0]) for other, bits in connections.items()
                      if bits and cells[master].pins.get(other, {}).get("direction") == "input"}
            missing = [bit for bit in inputs.values() if bit not in resolved and not bit.startswith("1'b")]
            if missing:
                stack.extend(missing)
                continue
            refs = {other: (("tie", 1 if bit == "1'b1" else 0) if bit.startswith("1'b") else resolved[bit])
                    for other, bit in inputs.items()}
            resolved[current] = new_gate(master, refs, pin)
            stack.pop()
        for current, ref in resolved.items():
            if ref[0] in ("pin", "net_of", "port") and ref not in leaf_values:
                leaf_values[ref] = patched.value(current)
        return resolved[net]

    next_states = [(name, resolve(patched.pin_net(name, "D"))) for name in changed + added]

    # CONE FOR RESYNTHESIS
    # The cone goes out as a module of its own, each port named in cone_ports.json, so that
    # it can be built again for delay from the arrival times of its inputs on the layout.
    expected = {name: patched.value(patched.pin_net(name, "D")) for name in changed + added}
    anchor = centroid([places[name][1:] for name in changed])
    if args.write_cone:
        write_cone(args.write_cone, cone, next_states, cells, routed, places, free, anchor)
        print(f"spare_map: cone of {len(cone)} gates written to {args.write_cone}")
        return
    ports = json.load(open(args.ports)) if args.ports else {}
    if args.cone:
        if not args.ports:
            sys.exit("spare_map: FAIL --cone needs --ports")
        cone.clear()
        next_states = read_cone(args.cone, ports, cells, new_gate)

    for name, master, inputs, _, _ in cone:
        if any(ref == ("tie", 1) for ref in inputs.values()):
            sys.exit(f"spare_map: FAIL {name} ({master}) needs a constant 1, which no spare module holds")
    for name, ref in next_states:
        if ref[0] == "tie":
            sys.exit(f"spare_map: FAIL the next state of {name} is a constant")

    # FUNCTION
    # As read and after the fan-out, the cone must compute each next state exactly as the
    # synthesis of the patched RTL does, on the same random values.
    def check_function(stage):
        values = {}
        for _, master, inputs, output, net in cone:
            tree = routed.function(master, output)
            env = {}
            for pin, ref in inputs.items():
                if ref[0] == "new":
                    env[pin] = values[ref[1]]
                elif ref[0] == "tie":
                    env[pin] = MASK if ref[1] else 0
                else:
                    env[pin] = leaf_values[ref]
            values[net] = eco_patch.evaluate(tree, env)
        for name, ref in next_states:
            got = values[ref[1]] if ref[0] == "new" else leaf_values[ref]
            if got != expected[name]:
                sys.exit(f"spare_map: FAIL {stage}: the next state of {name} differs from the synthesis of the patched RTL")

    order_cone(cone)
    check_function("cone")

    # ARRIVALS
    # Times in ps on the start layout at the slow corner. Without them every input counts
    # as arriving at 0 and every endpoint as needed at the period.
    leaf_arrival = {}
    required_time = 1250.0
    if args.arrivals:
        for line in open(args.arrivals):
            words = line.split()
            if words[0] == "required":
                required_time = float(words[1])
            elif len(words) >= 2 and words[1] != "required" and words[0] in ports.get("inputs", {}):
                leaf_arrival[tuple(ports["inputs"][words[0]])] = float(words[1])

    def place_of_ref(ref):
        if ref[0] in ("pin", "net_of"):
            return places[ref[1]][1:] if ref[1] in places else None
        if ref[0] == "new":
            gate = owner_of.get(ref[1])
            return places[assignment[gate]][1:] if gate in assignment else None
        if ref[0] == "spare_q":
            return places[assignment[ref[1]]][1:] if ref[1] in assignment else None
        return None

    def place_of_reader(reader):
        kind, index, _ = reader
        if kind == "gate":
            name = cone[index][0]
            return places[assignment[name]][1:] if name in assignment else None
        name = next_states[index][0]
        if name in added:
            return places[assignment[name]][1:] if name in assignment else None
        return places[name][1:]

    def readers_of():
        readers = {}
        for index, (_, _, inputs, _, _) in enumerate(cone):
            for pin, ref in sorted(inputs.items()):
                if ref[0] != "tie":
                    readers.setdefault(ref, []).append(("gate", index, pin))
        for index, (_, ref) in enumerate(next_states):
            readers.setdefault(ref, []).append(("state", index, None))
        return readers

    def load_of(ref, readers):
        pins = 0.0
        points = []
        for reader in readers.get(ref, []):
            kind, index, pin = reader
            if kind == "gate":
                pins += pin_capacitance(cells, cone[index][1], pin)
            else:
                pins += FLOP_D_CAPACITANCE
            point = place_of_reader(reader)
            if point is not None:
                points.append(point)
        point = place_of_ref(ref)
        if point is not None:
            points.append(point)
        return pins + WIRE_CAPACITANCE * half_perimeter(points)

    def estimate():
        """Arrival, required time and slack of every net of the cone, by a wire-load model."""
        readers = readers_of()
        load = {ref: load_of(ref, readers) for ref in readers}
        arrival = {}
        for ref in readers:
            if ref[0] != "new":
                master = routed.instances[ref[1]][0] if ref[0] in ("pin", "net_of") else "SDFHx1"
                arrival[ref] = leaf_arrival.get(ref, 0.0) + drive_of(master)[1] * load[ref]
        delay = {}
        for name, master, inputs, _, net in cone:
            ref = ("new", net)
            intrinsic, slope = drive_of(master)
            delay[net] = intrinsic + slope * load.get(ref, 0.0)
            start = max([arrival[other] for other in inputs.values() if other[0] != "tie"] or [0.0])
            arrival[ref] = start + delay[net]
        required = {}
        for _, ref in next_states:
            required[ref] = min(required.get(ref, required_time), required_time)
        for name, master, inputs, _, net in reversed(cone):
            ref = ("new", net)
            if ref not in required:
                required[ref] = required_time
            for other in inputs.values():
                if other[0] != "tie":
                    required[other] = min(required.get(other, required_time), required[ref] - delay[net])
        slack = {ref: required.get(ref, required_time) - arrival[ref] for ref in arrival}
        return arrival, slack, load

    # PLACES OF THE CONE
    # Flip-flops go nearest to the changed registers, gates in the order of the cone
    # nearest to the cells that drive them, each onto the nearest free spare of its type.
    assignment = {}
    owner_of = {}
    log = []

    def take(master, target, what):
        spare_master = TWINS.get(master, master)
        candidates = free.get(spare_master, [])
        if not candidates:
            sys.exit(f"spare_map: FAIL no free spare {spare_master} for {what}")
        best = min(candidates, key=lambda name: (distance(places[name][1:], target), name))
        gap = distance(places[best][1:], target)
        if gap > args.reach:
            sys.exit(f"spare_map: FAIL the nearest free {spare_master} for {what} is {best}, "
                     f"{gap:.1f} um away, beyond the reach of {args.reach:.0f} um")
        candidates.remove(best)
        return best

    def place_new(entries):
        for name, master, inputs, _, net in entries:
            owner_of[net] = name
            if name in assignment:
                continue
            points = [p for p in (place_of_ref(ref) for ref in inputs.values()) if p is not None]
            assignment[name] = take(master, centroid(points) if points else anchor, name)

    for name in added:
        assignment[name] = take(patched.instances[name][0], anchor, name)
    place_new(cone)

    # REFINEMENT
    # Each taken spare is moved to, or swapped with, another spare of its type wherever
    # that shortens the weighted half-perimeter wire of its nets, until no move helps.
    # A net weighs more the nearer its slack comes to the worst of the cone, so that the
    # critical chains keep their gates together.
    masters_of = {name: TWINS.get(patched.instances[name][0], patched.instances[name][0]) for name in added}

    def sink_points(ref, readers):
        points = []
        for reader in readers.get(ref, []):
            kind, index, _ = reader
            if kind == "gate":
                points.append(("gate", cone[index][0]))
            else:
                name = next_states[index][0]
                points.append(("gate", name) if name in added else ("fixed", places[name][1:]))
        if ref[0] == "new":
            points.append(("gate", owner_of[ref[1]]))
        elif ref[0] == "spare_q":
            points.append(("gate", ref[1]))
        elif ref[0] in ("pin", "net_of") and ref[1] in places:
            points.append(("fixed", places[ref[1]][1:]))
        return sorted(set(points), key=str)

    def refine():
        masters_of.update({name: master for name, master, _, _, _ in cone})
        readers = readers_of()
        nets = {ref: sink_points(ref, readers) for ref in readers}
        for name in added:
            nets.setdefault(("spare_q", name), [("gate", name)])
        members = {}
        for key, points in nets.items():
            for point in points:
                if point[0] == "gate":
                    members.setdefault(point[1], set()).add(key)

        def where(point):
            return places[assignment[point[1]]][1:] if point[0] == "gate" else point[1]

        def net_length(key):
            return half_perimeter([where(point) for point in nets[key]])

        def cost_of(names, weight):
            keys = set()
            for name in names:
                keys |= members.get(name, set())
            return math.fsum(weight.get(key, 1.0) * net_length(key) for key in sorted(keys, key=str))

        def target_of(name):
            points = [where(point) for key in sorted(members.get(name, ()), key=str) for point in nets[key]
                      if point != ("gate", name)]
            return centroid(points) if points else anchor

        holder = {spare: name for name, spare in assignment.items()}
        pool = {}
        for master in set(masters_of.values()):
            pool[master] = sorted(free.get(master, []) + [spare for name, spare in assignment.items()
                                                          if masters_of[name] == master])
        start_length = math.fsum(net_length(key) for key in nets)
        for sweep in range(20):
            _, slack, _ = estimate()
            worst = min(slack.values())
            weight = {key: 1.0 + CRITICAL_WEIGHT * max(0.0, 1.0 - (slack.get(key, worst) - worst) / CRITICAL_SPAN) ** 2
                      for key in nets}
            moved = 0
            for name in sorted(assignment):
                here = target_of(name)
                best_gain, best_spare = 1e-6, None
                for spare in pool[masters_of[name]]:
                    if spare == assignment[name] or distance(places[spare][1:], here) > args.reach:
                        continue
                    other = holder.get(spare)
                    group = [name] + ([other] if other else [])
                    before = cost_of(group, weight)
                    old_spare = assignment[name]
                    assignment[name] = spare
                    if other:
                        assignment[other] = old_spare
                    gain = before - cost_of(group, weight)
                    assignment[name] = old_spare
                    if other:
                        assignment[other] = spare
                    if gain > best_gain:
                        best_gain, best_spare = gain, spare
                if best_spare is not None:
                    old_spare = assignment[name]
                    other = holder.get(best_spare)
                    assignment[name] = best_spare
                    holder[best_spare] = name
                    if other:
                        assignment[other] = old_spare
                        holder[old_spare] = other
                    else:
                        del holder[old_spare]
                        free[masters_of[name]].remove(best_spare)
                        free[masters_of[name]].append(old_spare)
                    moved += 1
            if not moved:
                break
        end_length = math.fsum(net_length(key) for key in nets)
        return start_length, end_length, target_of

    first_length, _, _ = refine()

    # FAN-OUT
    # Synthesis sees no wires, so it lets an x1 gate drive many pins, which lie in several
    # modules then. The readers of a net with more than --fanout of them are grouped by
    # place, the group of its most critical reader stays on the net, and each other group
    # gets a source of its own near it: a copy of the driving gate where the net is the
    # cone's own, a routed net that carries the same value, or else a spare buffer. A net
    # with more buffers than it can drive gets a level of buffers more in the next round.
    # Copies of the driving gate add their load to its inputs, so nets are taken from the
    # next states back.
    fanout_log = []
    buffers = 0
    clones = 0
    taps = 0

    # A routed net already drives its own loads, so where the cone's readers of it spread
    # over more than TAP_SPAN um, those more than TAP_NEAR um from its driver go behind a
    # spare buffer beside the driver. A routed x1 inverter with the cone's readers spread
    # over some 50 um broke the slew limit. Nets within CRITICAL_SPAN of the worst slack
    # are left as they are, since the buffer would lengthen the critical chains.
    readers = readers_of()
    _, slack, _ = estimate()
    worst = min(slack.values())
    for ref in sorted(readers, key=str):
        origin = place_of_ref(ref)
        if ref[0] not in ("pin", "net_of") or origin is None or slack[ref] - worst < CRITICAL_SPAN:
            continue
        found = readers[ref]
        points = [place_of_reader(reader) for reader in found]
        if len(found) < 2 or half_perimeter(points + [origin]) <= TAP_SPAN:
            continue
        far = [reader for reader, point in zip(found, points) if distance(point, origin) > TAP_NEAR]
        if len(far) < 2:
            continue
        source = new_gate("BUFx2_ASAP7_75t_R", {"A": ref}, "Y")
        owner_of[cone[-1][4]] = cone[-1][0]
        assignment[cone[-1][0]] = take("BUFx2_ASAP7_75t_R", origin, cone[-1][0])
        buffers += 1
        for kind, index, pin in far:
            if kind == "gate":
                cone[index][2][pin] = source
            else:
                next_states[index] = (next_states[index][0], source)
        fanout_log.append(f"  {describe(ref)}: {len(found)} readers over {half_perimeter(points + [origin]):.0f} um, "
                          f"{len(far)} behind a buffer beside the driver")
    order_cone(cone)
    for round_index in range(8):
        readers = readers_of()
        _, slack, _ = estimate()
        crowded = [ref for ref, found in readers.items() if len(found) > args.fanout]
        if not crowded:
            break
        position = {entry[4]: index for index, entry in enumerate(cone)}
        crowded.sort(key=lambda ref: (-(position[ref[1]] if ref[0] == "new" else -1), str(ref)))
        for ref in crowded:
            readers = readers_of()
            found = readers.get(ref, [])
            if len(found) <= args.fanout:
                continue

            def reader_slack(reader):
                kind, index, _ = reader
                if kind == "gate":
                    return slack.get(("new", cone[index][4]), 0.0)
                return slack.get(ref, 0.0)

            origin = place_of_ref(ref)
            actions = []
            master = cone[position[ref[1]]][1] if ref[0] == "new" else None
            spare_master = master and TWINS.get(master, master)
            cloned = master is not None and not master.startswith("BUF")
            tapped = ref[0] in ("pin", "net_of") and len(copies.get(leaf_values[ref], [])) > 1
            first = args.fanout
            if not cloned and not tapped:
                count = 1
                while (args.fanout - count) + count * args.fanout < len(found):
                    count += 1
                first = max(args.fanout - count, 1)
            groups = group_by_place(found, place_of_reader, reader_slack, first, args.fanout)
            kept, others = groups[0], groups[1:]
            for group in others:
                points = [place_of_reader(reader) for reader in group]
                middle = centroid(points)
                source = None
                if cloned and len(free.get(spare_master, [])) > 0:
                    inputs = dict(cone[position[ref[1]]][2])
                    input_points = [p for p in (place_of_ref(other) for other in inputs.values()) if p is not None]
                    target = centroid([middle, middle] + ([centroid(input_points)] if input_points else []))
                    source = new_gate(master, inputs, cone[position[ref[1]]][3])
                    owner_of[cone[-1][4]] = cone[-1][0]
                    assignment[cone[-1][0]] = take(master, target, cone[-1][0])
                    clones += 1
                    actions.append("copy")
                elif ref[0] in ("pin", "net_of"):
                    value = leaf_values[ref]
                    used = {reader_ref for reader_ref in readers if reader_ref[0] == "pin"}
                    options = [copy for copy in copies.get(value, []) if copy != ref and copy not in used
                               and copy[1] in places]
                    if options:
                        best = min(options, key=lambda copy: (distance(places[copy[1]][1:], middle), copy))
                        if origin is None or distance(places[best[1]][1:], middle) < distance(origin, middle):
                            source = best
                            leaf_values[source] = value
                            leaf_arrival.setdefault(source, leaf_arrival.get(ref, 0.0))
                            taps += 1
                            actions.append("tap " + best[1])
                if source is None:
                    target = centroid([middle, middle] + ([origin] if origin is not None else []))
                    source = new_gate("BUFx2_ASAP7_75t_R", {"A": ref}, "Y")
                    owner_of[cone[-1][4]] = cone[-1][0]
                    assignment[cone[-1][0]] = take("BUFx2_ASAP7_75t_R", target, cone[-1][0])
                    buffers += 1
                    actions.append("buffer")
                for kind, index, pin in group:
                    if kind == "gate":
                        cone[index][2][pin] = source
                    else:
                        next_states[index] = (next_states[index][0], source)
            fanout_log.append(f"  {describe(ref)}: {len(found)} readers, {len(kept)} kept, "
                              + ", ".join(f"{action} for {len(group)}" for action, group in zip(actions, others)))
        order_cone(cone)
    else:
        sys.exit("spare_map: FAIL fan-out rounds did not end")
    order_cone(cone)
    owner_of.update({net: name for name, _, _, _, net in cone})
    check_function("fan-out")
    _, end_length, target_of = refine()
    arrival, slack, load = estimate()

    # Each spare's distance is logged from the middle of the cells it connects to.
    for name in list(added) + [gate[0] for gate in cone]:
        target = target_of(name)
        gap = distance(places[assignment[name]][1:], target)
        if gap > args.reach:
            sys.exit(f"spare_map: FAIL {name} on {assignment[name]} is {gap:.1f} um from the cells it connects to, "
                     f"beyond the reach of {args.reach:.0f} um")
        log.append((name, masters_of[name], assignment[name], target, gap))
    start_length = first_length

    # EDITS
    def tcl_ref(ref):
        kind = ref[0]
        if kind == "new":
            return f"[meco_net {{{ref[1]}}}]"
        if kind == "port":
            return f"[meco_port_net {{{ref[1]}}}]"
        if kind == "spare_q":
            return f"[meco_pin_net {{{assignment[ref[1]]}}} QN]"
        if kind == "tie":
            return None
        return f"[meco_pin_net {{{ref[1]}}} {ref[2]}]"

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/spare_map.py from the spare-type synthesis and the routed netlist.\n")
        handle.write("# NEW NETS\n")
        for _, _, _, _, net in cone:
            handle.write(f"meco_create_net {{{net}}}\n")
        handle.write("# SPARE GATES\n")
        for name, master, inputs, output, net in cone:
            spare = assignment[name]
            handle.write(f"meco_drive {{{spare}}} {output} [meco_net {{{net}}}]\n")
            for pin, ref in sorted(inputs.items()):
                word = tcl_ref(ref)
                if word is not None:
                    handle.write(f"meco_connect {{{spare}}} {pin} {word}\n")
        handle.write("# SPARE FLIP-FLOPS AND CHANGED REGISTERS\n")
        for name, ref in next_states:
            target = assignment.get(name, name)
            handle.write(f"meco_connect {{{target}}} D {tcl_ref(ref)}\n")

    level = {}
    for name, master, inputs, _, net in cone:
        level[net] = 1 + max([level.get(ref[1], 0) for ref in inputs.values() if ref[0] == "new"] + [0])
    depth = max(level.values()) if level else 0

    # The critical chain runs back from the endpoint of least slack through the latest input.
    worst_name, worst_ref = max(next_states, key=lambda item: (arrival[item[1]], item[0]))
    worst_slack = required_time - arrival[worst_ref]
    chain = []
    gates = {net: (name, master, inputs) for name, master, inputs, _, net in cone}
    current = worst_ref
    while current[0] == "new":
        name, master, inputs = gates[current[1]]
        chain.append(f"{name} {master.split('_')[0]} {assignment[name]}")
        live = [ref for ref in inputs.values() if ref[0] != "tie"]
        current = max(live, key=lambda ref: (arrival[ref], str(ref)))
    chain.append(describe(current))
    modules = sorted({re.sub(r"_[a-z]+\d+$", "", spare) for _, _, spare, _, _ in log})

    used = {}
    for _, master, _, _, _ in log:
        used[master] = used.get(master, 0) + 1
    farthest = max(gap for *_, gap in log)
    with open(args.log, "w") as handle:
        handle.write(f"changed registers {len(changed)}: {' '.join(changed)}\n")
        handle.write(f"added registers {len(added)}: {' '.join(added)}\n")
        handle.write(f"cone {'resynthesized' if args.cone else 'as synthesized'}, {len(cone)} gates ({clones} copies of gates, "
                     f"{buffers} buffers and {taps} taps of routed copies for fan-out over {args.fanout}) in {depth} levels, "
                     f"spares used {len(log)} of {free_count} free in {len(modules)} modules, reach {args.reach:.0f} um\n")
        for master in sorted(used):
            handle.write(f"  {master} {used[master]}\n")
        handle.write(f"modules: {' '.join(modules)}\n")
        handle.write("fan-out:\n" + "".join(line + "\n" for line in fanout_log))
        handle.write(f"estimated worst slack {worst_slack:.0f} ps at {worst_name}, required {required_time:.0f} ps\n")
        handle.write(f"critical chain, from its end: {', '.join(chain)}\n")
        handle.write(f"wire estimate {start_length:.0f} um after the greedy pass, {end_length:.0f} um after refinement\n")
        handle.write(f"farthest spare {farthest:.1f} um\n")
        for what, master, spare, target, gap in log:
            handle.write(f"  {what} -> {spare} {master} target ({target[0]:.2f}, {target[1]:.2f}) distance {gap:.2f} um\n")
    print(f"spare_map: {len(changed)} registers changed, {len(added)} added, {len(cone)} gates "
          f"({clones} copies, {buffers} buffers, {taps} taps for fan-out over {args.fanout}), "
          f"{depth} levels, {len(log)} spares of {free_count} used in {len(modules)} modules, farthest {farthest:.1f} um, "
          f"wire estimate {start_length:.0f} um to {end_length:.0f} um, estimated worst slack {worst_slack:.0f} ps")


if __name__ == "__main__":
    main()
