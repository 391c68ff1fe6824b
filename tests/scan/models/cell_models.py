#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import liberty  # noqa: E402
import netlist  # noqa: E402


def defined_modules(paths):
    names = set()
    for path in paths:
        text = open(path, errors="replace").read()
        names.update(re.findall(r"^\s*(?:module|primitive)\s+([\w$]+)", text, re.M))
    return names


def combinational(cell):
    lines = []
    for pin in cell.outputs():
        function = cell.pins[pin].get("function")
        if function is None:
            raise ValueError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {liberty.verilog(liberty.parse_function(function))};")
    return lines


def flop(cell):
    if len(cell.flops) != 1:
        raise ValueError(f"{cell.name}: {len(cell.flops)} ff groups")
    group = cell.flops[0]
    if "clear" in group or "preset" in group:
        raise ValueError(f"{cell.name}: clear and preset are not modelled")
    state, inverse = (group["states"] + ["", ""])[:2]
    clock = liberty.parse_function(group["clocked_on"])
    if clock[0] == "var":
        edge = f"posedge {clock[1]}"
    elif clock[0] == "not" and clock[1][0] == "var":
        edge = f"negedge {clock[1][1]}"
    else:
        raise ValueError(f"{cell.name}: clock '{group['clocked_on']}' is not a pin")
    next_state = liberty.verilog(liberty.parse_function(group["next_state"]))
    lines = [f"  reg {state};"] + ([f"  wire {inverse} = ~{state};"] if inverse else [])
    lines += ["", f"  always @({edge}) {state} <= {next_state};", ""]
    return lines + combinational(cell)


def model(cell):
    if cell.statetable or cell.latches:
        raise ValueError(f"{cell.name}: latch or state table, which needs a model written by hand")
    body = flop(cell) if cell.flops else combinational(cell)
    ports = cell.outputs() + cell.inputs()
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    if cell.outputs():
        lines.append(f"  output {', '.join(cell.outputs())};")
    if cell.inputs():
        lines.append(f"  input {', '.join(cell.inputs())};")
    return "\n".join(lines + [""] + body + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", default="sched")
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    used = set()
    for path in args.netlist:
        design = netlist.Netlist(path)
        used.update(master for master, _, _ in netlist.top_module(design, args.top).instances)
        used -= set(design.modules)
    missing = sorted(used - defined_modules(args.models))

    cells = liberty.read_cells(args.liberty, set(missing))
    unknown = [name for name in missing if name not in cells]
    if unknown:
        sys.exit(f"cell_models: no model and no Liberty cell for {', '.join(unknown)}")

    text = ["`timescale 1ns/10ps", ""]
    try:
        text += [model(cells[name]) for name in missing]
    except ValueError as error:
        sys.exit(f"cell_models: {error}")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write("\n".join(text))
    print(f"cell_models: {len(used)} cell types in use, {len(missing)} of them without a model, "
          f"modelled from Liberty into {args.output}")


if __name__ == "__main__":
    main()
