#!/usr/bin/env python3
"""Maps the changed cone of a resynthesized netlist onto free spare cells of a routed layout."""
import argparse
import re
import sys

import eco_patch
from eco_patch import Design, MASK, WIDTH, liberty, netlist  # noqa: F401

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
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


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
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    held = dict((item.split("=")[0], int(item.split("=")[1])) for item in args.hold)
    masters = set()
    for path in (args.routed, args.patched, args.base):
        module = netlist.top_module(netlist.Netlist(path), args.top)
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
    for net, (instance, pin) in routed.driver.items():
        if instance == "PORT" or SPARE.match(instance) or net.replace("\\", "") in high:
            continue
        value = routed.value(net)
        ones = bin(value).count("1")
        if LEAST_ONES <= ones <= WIDTH - LEAST_ONES:
            signatures.setdefault(value, (instance, pin))

    cone = []          # (name, master, {pin: ref}, output pin, net)
    resolved = {}
    for name in added:
        resolved[patched.pin_net(name, "QN")] = ("spare_q", name)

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
        return resolved[net]

    next_states = [(name, resolve(patched.pin_net(name, "D"))) for name in changed + added]
    for name, master, inputs, _, _ in cone:
        if any(ref == ("tie", 1) for ref in inputs.values()):
            sys.exit(f"spare_map: FAIL {name} ({master}) needs a constant 1, which no spare module holds")
    for name, ref in next_states:
        if ref[0] == "tie":
            sys.exit(f"spare_map: FAIL the next state of {name} is a constant")

    # FAN-OUT
    # Synthesis sees no wires, so it lets an x1 gate drive ten pins or more, which spread
    # over several modules then. Where a net (of the cone, or a tapped one) drives more than
    # --fanout pins of the cone, the pins on the longest chains to the next states stay on
    # it, and the others go behind spare buffers of at most --fanout pins each.
    def chain_after(entries):
        after = {name: 0 for name, *_ in entries}
        for name, _, inputs, _, _ in reversed(entries):
            for ref in inputs.values():
                if ref[0] == "new":
                    driver = owner[ref[1]]
                    after[driver] = max(after[driver], 1 + after[name])
        return after

    owner = {net: name for name, _, _, _, net in cone}
    after = chain_after(cone)
    sinks = {}
    for index, (name, _, inputs, _, _) in enumerate(cone):
        for pin, ref in sorted(inputs.items()):
            if ref[0] != "tie":
                sinks.setdefault(ref, []).append((after[name], ("gate", index, pin)))
    for index, (name, ref) in enumerate(next_states):
        sinks.setdefault(ref, []).append((0, ("state", index, None)))
    buffers = 0

    # A net with more readers than one level of buffers carries gets a level more: each
    # buffer of the first level is then a reader of the net itself.
    def spread(ref, readers):
        nonlocal buffers
        if len(readers) <= args.fanout:
            return
        readers.sort(key=lambda reader: (-reader[0], str(reader[1])))
        count = 1
        while (args.fanout - count) + count * args.fanout < len(readers):
            count += 1
        deeper = count > args.fanout
        if deeper:
            count = -(-len(readers) // args.fanout)
            keep = 0
        else:
            keep = args.fanout - count
        rest = readers[keep:]
        upper = []
        for group in range(count):
            part = rest[group::count]
            if not part:
                continue
            buffered = new_gate("BUFx2_ASAP7_75t_R", {"A": ref}, "Y")
            buffers += 1
            upper.append((1 + max(chain for chain, _ in part), ("gate", len(cone) - 1, "A")))
            for _, (kind, index, pin) in part:
                if kind == "gate":
                    cone[index][2][pin] = buffered
                else:
                    next_states[index] = (next_states[index][0], buffered)
        if deeper:
            spread(ref, upper)

    for ref, readers in sorted(sinks.items(), key=lambda item: str(item[0])):
        spread(ref, readers)
    # the cone again in the order of its nets, drivers first
    owner = {net: name for name, _, _, _, net in cone}
    by_name = {entry[0]: entry for entry in cone}
    ordered, done = [], set()
    def visit(name):
        stack = [(name, False)]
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
    for entry in list(cone):
        visit(entry[0])
    cone[:] = ordered

    # PLACES OF THE CONE
    # Flip-flops go nearest to the changed registers, gates in the order of the cone
    # nearest to the cells that drive them, each onto the nearest free spare of its type.
    def place_of(ref):
        if ref[0] == "pin":
            return places[ref[1]][1:] if ref[1] in places else None
        if ref[0] == "new":
            return mapped_place.get(ref[1])
        if ref[0] == "spare_q":
            return places[assignment[ref[1]]][1:] if ref[1] in assignment else None
        return None

    anchor = centroid([places[name][1:] for name in changed])
    assignment = {}
    mapped_place = {}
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
        log.append((what, spare_master, best, target, gap))
        return best

    for name in added:
        assignment[name] = take(patched.instances[name][0], anchor, name)
    for name, master, inputs, _, net in cone:
        points = [p for p in (place_of(ref) for ref in inputs.values()) if p is not None]
        target = centroid(points) if points else anchor
        spare = take(master, target, name)
        assignment[name] = spare
        mapped_place[net] = places[spare][1:]

    # REFINEMENT
    # The greedy pass leaves long wires back to the cells that read each gate. Each taken
    # spare is moved to, or swapped with, another spare of its type wherever that shortens
    # the half-perimeter wire of its nets, until no move helps.
    def ref_key(ref):
        if ref[0] == "new":
            return ("gate", owner_of[ref[1]])
        if ref[0] == "spare_q":
            return ("gate", ref[1])
        if ref[0] in ("pin", "net_of") and ref[1] in places:
            return ("fixed", places[ref[1]][1:])
        return None

    owner_of = {net: name for name, _, _, _, net in cone}
    nets = {}
    for name, _, inputs, _, net in cone:
        nets.setdefault(("new", net), []).append(("gate", name))
        for ref in inputs.values():
            key = ref_key(ref)
            if key is not None:
                nets.setdefault(ref[:3] if ref[0] != "new" else ref, []).append(("gate", name))
                if key[0] == "fixed" or ref[0] == "spare_q":
                    nets[ref[:3] if ref[0] != "new" else ref].append(key)
    for name, ref in next_states:
        sink = ("gate", name) if name in added else ("fixed", places[name][1:])
        key = ref_key(ref)
        if key is not None:
            nets.setdefault(ref[:3] if ref[0] != "new" else ref, []).append(sink)
            nets[ref[:3] if ref[0] != "new" else ref].append(key)
    for name in added:
        nets.setdefault(("spare_q", name), []).append(("gate", name))
    members = {}
    for key, points in nets.items():
        unique = sorted(set(points), key=str)
        nets[key] = unique
        for point in unique:
            if point[0] == "gate":
                members.setdefault(point[1], set()).add(key)

    def where(point):
        return places[assignment[point[1]]][1:] if point[0] == "gate" else point[1]

    def net_length(key):
        points = [where(point) for point in nets[key]]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    # Nets on the cone's longest chains of gates weigh more, so that those chains keep
    # their gates together: a net's weight grows with the number of gates on the longest
    # chain through it, counted from registers and pins to the next states.
    arrival = {}
    for name, _, inputs, _, _ in cone:
        arrival[name] = 1 + max([arrival[owner_of[ref[1]]] for ref in inputs.values() if ref[0] == "new"] or [0])
    required = {name: 0 for name, _, _, _, _ in cone}
    for name, _, inputs, _, _ in reversed(cone):
        for ref in inputs.values():
            if ref[0] == "new":
                driver = owner_of[ref[1]]
                required[driver] = max(required[driver], 1 + required[name])
    longest = max([arrival[name] + required[name] for name in arrival] or [1])
    weight = {}
    for key, points in nets.items():
        if key[0] == "new":
            chain = arrival[owner_of[key[1]]] + required[owner_of[key[1]]]
        else:
            chain = max([1 + required[point[1]] for point in points if point[0] == "gate" and point[1] in required] or [0])
        weight[key] = 1 + 8 * (chain / longest) ** 6

    def cost_of(names):
        keys = set()
        for name in names:
            keys |= members.get(name, set())
        return sum(weight[key] * net_length(key) for key in sorted(keys, key=str))

    def target_of(name):
        points = [where(point) for key in sorted(members.get(name, ()), key=str) for point in nets[key]
                  if point != ("gate", name)]
        return centroid(points) if points else anchor

    holder = {spare: name for name, spare in assignment.items()}
    masters_of = {name: TWINS.get(patched.instances[name][0], patched.instances[name][0]) for name in added}
    masters_of.update({name: master for name, master, _, _, _ in cone})
    pool = {}
    for master in set(masters_of.values()):
        pool[master] = free.get(master, []) + [spare for name, spare in assignment.items() if masters_of[name] == master]
    start_length = sum(net_length(key) for key in sorted(nets, key=str))
    for sweep in range(20):
        moved = 0
        for name in sorted(assignment):
            here = target_of(name)
            best_gain, best_spare = 1e-6, None
            for spare in pool[masters_of[name]]:
                if spare == assignment[name] or distance(places[spare][1:], here) > args.reach:
                    continue
                other = holder.get(spare)
                group = [name] + ([other] if other else [])
                before = cost_of(group)
                old_spare = assignment[name]
                assignment[name] = spare
                if other:
                    assignment[other] = old_spare
                gain = before - cost_of(group)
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
    end_length = sum(net_length(key) for key in sorted(nets, key=str))

    # Each spare's distance is logged from the middle of the cells it connects to.
    log = []
    for name in list(added) + [gate[0] for gate in cone]:
        target = target_of(name)
        gap = distance(places[assignment[name]][1:], target)
        if gap > args.reach:
            sys.exit(f"spare_map: FAIL {name} on {assignment[name]} is {gap:.1f} um from the cells it connects to, "
                     f"beyond the reach of {args.reach:.0f} um")
        log.append((name, masters_of[name], assignment[name], target, gap))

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
    chain = []
    gates = {net: (name, master, inputs) for name, master, inputs, _, net in cone}
    current = max(level, key=lambda net: (level[net], net)) if level else None
    while current is not None:
        name, master, inputs = gates[current]
        chain.append(f"{name} {master.split('_')[0]}")
        deeper = [ref[1] for ref in inputs.values() if ref[0] == "new"]
        current = max(deeper, key=lambda net: (level[net], net)) if deeper else None

    used = {}
    for _, master, _, _, _ in log:
        used[master] = used.get(master, 0) + 1
    with open(args.log, "w") as handle:
        handle.write(f"changed registers {len(changed)}: {' '.join(changed)}\n")
        handle.write(f"added registers {len(added)}: {' '.join(added)}\n")
        handle.write(f"cone gates {len(cone)} ({buffers} buffers for fan-out over {args.fanout}) in {depth} levels, spares used {len(log)} of {free_count} free, reach {args.reach:.0f} um\n")
        for master in sorted(used):
            handle.write(f"  {master} {used[master]}\n")
        handle.write(f"deepest chain, from its end: {', '.join(chain)}\n")
        handle.write(f"wire estimate {start_length:.0f} um after the greedy pass, {end_length:.0f} um after refinement\n")
        handle.write(f"farthest spare {max(gap for *_, gap in log):.1f} um\n")
        for what, master, spare, target, gap in log:
            handle.write(f"  {what} -> {spare} {master} target ({target[0]:.2f}, {target[1]:.2f}) distance {gap:.2f} um\n")
    print(f"spare_map: {len(changed)} registers changed, {len(added)} added, {len(cone)} gates "
          f"({buffers} of them buffers for fan-out over {args.fanout}), "
          f"{depth} levels, {len(log)} spares of {free_count} used, farthest {max(gap for *_, gap in log):.1f} um, "
          f"wire estimate {start_length:.0f} um to {end_length:.0f} um")


if __name__ == "__main__":
    main()
