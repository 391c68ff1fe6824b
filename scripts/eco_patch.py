#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one, written as odb edits."""
import argparse
import fnmatch
import hashlib
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
import liberty  # noqa: E402
import netlist  # noqa: E402

WIDTH = 16384
MASK = (1 << WIDTH) - 1


def random_bits(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(WIDTH)


# BOOLEAN FUNCTIONS
def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


class Design:
    """One flat netlist: drivers, loads and a signature for every net."""

    def __init__(self, path, top, cells, held):
        module = netlist.top_module(netlist.Netlist(path), top)
        self.instances = {name: (master, connections) for master, name, connections in module.instances}
        self.ports = module.ports
        self.cells = cells
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.instances.items():
            cell = cells[master]
            for pin, bits in connections.items():
                if len(bits) != 1:
                    continue
                net = self.find(bits[0])
                direction = cell.pins.get(pin, {}).get("direction")
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[self.find(bit)] = ("PORT", bit)
        self.held = {self.find(bit): value for bit, value in held.items()}
        self.functions = {}
        self.values = {}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        return self.find(bits[0]) if bits else None

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            text = cell.pins[pin].get("function")
            tree = liberty.parse_function(text) if text else None
            combinational = tree is not None and not cell.flops and not cell.latches and not cell.statetable \
                and liberty.names_in(tree) <= set(cell.inputs())
            self.functions[key] = tree if combinational else None
        return self.functions[key]

    def source(self, net):
        """The free variable that a net stands for, or None where a gate computes it."""
        if net.startswith("1'b"):
            return ("CONST", net)
        if net in self.held:
            return ("CONST", self.held[net])
        driver = self.driver.get(net)
        if driver is None:
            return ("UNDRIVEN", net)
        instance, pin = driver
        if instance == "PORT":
            return ("PORT", pin)
        if self.function(self.instances[instance][0], pin) is None:
            return ("STATE", instance, pin)
        return None

    def value(self, net):
        net = self.find(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            free = self.source(current)
            if free is not None:
                if free[0] == "CONST":
                    self.values[current] = MASK if free[1] in ("1'b1", 1) else 0
                else:
                    self.values[current] = random_bits(free)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, connections = self.instances[instance]
            tree = self.function(master, pin)
            inputs = {name: self.find(connections[name][0]) for name in liberty.names_in(tree)}
            missing = [bit for bit in inputs.values() if bit not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = evaluate(tree, {name: self.values[bit] for name, bit in inputs.items()})
            stack.pop()
        return self.values[net]

    def registers(self):
        return {name: master for name, (master, _) in self.instances.items()
                if self.cells[master].flops and "D" in self.cells[master].pins}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="sched")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="inputs held in functional mode")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="outputs that only the layout drives")
    parser.add_argument("--take", help="regular expression of registers that take their new cone in any case")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    held = dict((item.split("=")[0], int(item.split("=")[1])) for item in args.hold)
    masters = set()
    for path in (args.routed, args.patched):
        module = netlist.top_module(netlist.Netlist(path), args.top)
        masters |= {master for master, _, _ in module.instances}
    cells = liberty.read_cells(args.liberty, masters)
    unknown = sorted(masters - set(cells))
    if unknown:
        sys.exit(f"eco_patch: FAIL no Liberty for {', '.join(unknown[:5])}")

    routed = Design(args.routed, args.top, cells, held)
    patched = Design(args.patched, args.top, cells, held)

    # CHANGED REGISTERS
    # Next states are compared over the same random register, port and macro values.
    # Random values reach a rare enable only a few times (a carry out of a wide sum, say),
    # so the registers that the RTL change assigns are named as well.
    routed_registers = routed.registers()
    patched_registers = patched.registers()
    taken = re.compile(args.take) if args.take else None
    changed, added, named = [], [], set()
    for name in sorted(patched_registers):
        net = patched.pin_net(name, "D")
        if name not in routed_registers:
            added.append(name)
        elif routed.value(routed.pin_net(name, "D")) != patched.value(net):
            changed.append(name)
        elif taken and taken.search(name):
            changed.append(name)
            named.add(name)
    differs = len(changed) - len(named)
    if not changed and not added:
        sys.exit("eco_patch: FAIL no register changed or added, so the patch would leave the routed design as it is")
    removed = sorted(set(routed_registers) - set(patched_registers))
    outputs = [bit for bit, direction in patched.ports.items() if direction == "output"
               and not any(fnmatch.fnmatchcase(bit, pattern) for pattern in args.inserted)]
    changed_outputs = [bit for bit in outputs
                       if patched.value(patched.find(bit)) != routed.value(routed.find(bit))]
    if removed or changed_outputs:
        sys.exit(f"eco_patch: FAIL registers removed ({removed[:5]}) or outputs changed ({changed_outputs[:5]}), "
                 "which this patch does not handle")

    edits = []
    new_cells = []
    new_nets = []
    resolved = {}

    for name in added:
        new_cells.append((name, patched.instances[name][0]))
        net = f"{args.prefix}net_{len(new_nets)}"
        new_nets.append(net)
        resolved[patched.pin_net(name, "QN")] = ("new", net)

    def resolve(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in resolved:
                stack.pop()
                continue
            free = patched.source(current)
            if free is not None and free[0] == "STATE" and free[1] in routed.instances:
                instance, pin = free[1], free[2]
                resolved[current] = ("net_of", instance, pin)
                stack.pop()
                continue
            if free is not None and free[0] == "PORT":
                resolved[current] = port_ref(routed, cells, free[1])
                stack.pop()
                continue
            if free is not None and free[0] == "STATE":
                raise SystemExit(f"eco_patch: FAIL {free[1]} is in neither design")
            if free is not None and free[0] != "CONST":
                raise SystemExit(f"eco_patch: FAIL can't place {free}")
            instance, pin = patched.driver[current]
            master, connections = patched.instances[instance]
            inputs = [patched.find(bits[0]) for other, bits in connections.items()
                      if bits and cells[master].pins.get(other, {}).get("direction") == "input"]
            missing = [bit for bit in inputs if bit not in resolved and not bit.startswith("1'b")]
            if missing:
                stack.extend(missing)
                continue
            cell_name = f"{args.prefix}{len(new_cells)}"
            new_cells.append((cell_name, master))
            net_name = f"{args.prefix}net_{len(new_nets)}"
            new_nets.append(net_name)
            for other, bits in connections.items():
                if not bits:
                    continue
                bit = patched.find(bits[0])
                direction = cells[master].pins.get(other, {}).get("direction")
                if direction == "output" and bit == current:
                    edits.append(("connect", cell_name, other, ("new", net_name)))
                elif direction == "input":
                    if bit.startswith("1'b"):
                        raise SystemExit(f"eco_patch: FAIL constant on {instance}/{other}")
                    edits.append(("connect", cell_name, other, resolved[bit]))
            resolved[current] = ("new", net_name)
            stack.pop()
        return resolved[net]

    # NEW NEXT STATES
    rewired = []
    for name in changed + added:
        target = resolve(patched.pin_net(name, "D"))
        rewired.append((name, target))
    for name in added:
        master, connections = patched.instances[name]
        clock_net = nearest_clock(routed, name)
        edits.append(("connect", name, "QN", resolved[patched.pin_net(name, "QN")]))
        edits.append(("connect", name, "CLK", routed_ref_net(routed, clock_net)))

    # DEAD GATES
    # After the rewiring, gates of the routed design that drive nothing are removed.
    lost = {}
    for name in changed:
        net = routed.pin_net(name, "D")
        lost.setdefault(net, set()).add((name, "D"))
    used = set()
    for _, _, _, ref in [edit for edit in edits if edit[0] == "connect"]:
        used.add(ref)
    for _, ref in rewired:
        used.add(ref)
    kept_refs = {ref for ref in used if ref[0] in ("pin", "net_of")}
    dead = []
    queue = list(lost)
    while queue:
        net = queue.pop()
        loads = [load for load in routed.loads.get(net, []) if load not in lost.get(net, set())]
        if loads or net in [routed.find(bit) for bit, d in routed.ports.items() if d == "output"]:
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "PORT":
            continue
        instance, pin = driver
        if ("pin", instance, pin) in kept_refs or ("net_of", instance, pin) in kept_refs:
            continue
        master, connections = routed.instances[instance]
        if routed.function(master, pin) is None or len(cells[master].outputs()) != 1:
            continue
        if instance in [gate for gate, _ in dead]:
            continue
        dead.append((instance, master))
        for other, bits in connections.items():
            if bits and cells[master].pins.get(other, {}).get("direction") == "input":
                bit = routed.find(bits[0])
                lost.setdefault(bit, set()).add((instance, other))
                queue.append(bit)

    write_tcl(args.tcl, new_cells, new_nets, edits, rewired, dead)
    with open(args.report, "w") as handle:
        handle.write(f"changed registers {len(changed)}, {differs} of them by a differing random response\n")
        for name in changed:
            how = "named" if name in named else "random response differs"
            handle.write(f"  changed {name} ({how})\n")
        handle.write(f"added registers {len(added)}\n")
        for name in added:
            handle.write(f"  added {name}\n")
        handle.write(f"added cells {len(new_cells)}\n")
        for name, master in new_cells:
            handle.write(f"  cell {name} {master}\n")
        handle.write(f"removed cells {len(dead)}\n")
        for name, master in dead:
            handle.write(f"  removed {name} {master}\n")
    print(f"eco_patch: {len(changed)} registers changed, {len(added)} added, "
          f"{len(new_cells)} cells added, {len(dead)} removed")


def port_ref(routed, cells, bit):
    """An input port as the new cells see it: behind its input buffer where the layout has one."""
    net = routed.find(bit)
    loads = routed.loads.get(net, [])
    if len(loads) == 1:
        instance, _ = loads[0]
        master = routed.instances[instance][0]
        outputs = cells[master].outputs()
        if master.startswith("BUF") and len(outputs) == 1:
            return ("net_of", instance, outputs[0])
    return ("port", bit)


def nearest_clock(routed, name):
    """The clock net of the routed register whose name shares the longest start with this one."""
    best, best_length = None, -1
    for other in routed.registers():
        length = len(os.path.commonprefix([other, name]))
        if length > best_length:
            best, best_length = other, length
    return routed.pin_net(best, "CLK")


def routed_ref_net(routed, net):
    driver = routed.driver[net]
    return ("pin", driver[0], driver[1]) if driver[0] != "PORT" else ("port", driver[1])


def tcl_word(text):
    return "{" + text + "}"


def tcl_ref(ref):
    kind = ref[0]
    if kind == "new":
        return f"[eco_net {tcl_word(ref[1])}]"
    if kind == "port":
        return f"[eco_port_net {tcl_word(ref[1])}]"
    return f"[eco_pin_net {tcl_word(ref[1])} {ref[2]}]"


def write_tcl(path, new_cells, new_nets, edits, rewired, dead):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the patched and the routed netlist.\n")
        handle.write("# NEW NETS\n")
        for net in new_nets:
            handle.write(f"eco_create_net {tcl_word(net)}\n")
        handle.write("# NEW CELLS\n")
        for name, master in new_cells:
            handle.write(f"eco_create_cell {tcl_word(name)} {master}\n")
        handle.write("# CONNECTIONS\n")
        for _, cell, pin, ref in edits:
            handle.write(f"eco_connect {tcl_word(cell)} {pin} {tcl_ref(ref)}\n")
        handle.write("# NEXT STATES\n")
        for name, ref in rewired:
            handle.write(f"eco_rewire {tcl_word(name)} D {tcl_ref(ref)}\n")
        handle.write("# DEAD GATES\n")
        for name, _ in dead:
            handle.write(f"eco_remove_cell {tcl_word(name)}\n")


if __name__ == "__main__":
    main()
