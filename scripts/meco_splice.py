#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass, field

WIRING = ("ROUTED", "FIXED", "COVER")
CARRIED = ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "PROPERTY")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# The detailed router extends both ends of a special wire by half its width
# unless the wire has a shape type, so every converted wire gets one.
SHAPE = "COREWIRE"

ENTRY_START = re.compile(r"^[ \t]*- ", re.M)
ENTRY_END = re.compile(r"(?<=\s);(?=\s|$)")


class Refused(Exception):
    pass


def refuse_nets(refusals):
    shown = refusals[:20]
    if len(refusals) > len(shown):
        shown.append(f"and {len(refusals) - len(shown)} more")
    raise Refused(f"{len(refusals)} nets refused:\n  " + "\n  ".join(shown))


# TECHNOLOGY LEF
@dataclass
class Tech:
    order: dict = field(default_factory=dict)
    width: dict = field(default_factory=dict)
    extended: set = field(default_factory=set)
    vias: dict = field(default_factory=dict)
    rules: dict = field(default_factory=dict)


def lef_block_end(tokens, start, name):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    raise Refused(f"technology LEF: no END for {name}")


def lef_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def lef_layer_width(body):
    for statement in lef_statements(body):
        if statement[0] == "WIDTH" and len(statement) == 2:
            return float(statement[1])
    return None


def read_tech(path):
    text = open(path).read()
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"#[^\n]*", "", text)
    tokens = text.replace(";", " ; ").split()
    tech = Tech()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO"):
            name = tokens[index + 1]
            end = lef_block_end(tokens, index + 2, name)
            body = tokens[index + 2:end]
            if token == "LAYER":
                tech.order[name] = len(tech.order)
                width = lef_layer_width(body)
                if ["TYPE", "ROUTING"] in lef_statements(body) and width is not None:
                    tech.width[name] = width
                if "WIREEXTENSION" in body:
                    tech.extended.add(name)
            elif token == "VIA":
                layers = []
                for statement in lef_statements(body):
                    if "LAYER" in statement:
                        layers.append(statement[statement.index("LAYER") + 1])
                    elif "LAYERS" in statement:
                        position = statement.index("LAYERS")
                        layers.extend(statement[position + 1:position + 4])
                tech.vias[name] = layers
            elif token == "NONDEFAULTRULE":
                rule = {}
                position = 0
                while position < len(body):
                    if body[position] == "LAYER":
                        layer = body[position + 1]
                        layer_end = lef_block_end(body, position + 2, layer)
                        layer_body = body[position + 2:layer_end]
                        rule[layer] = (lef_layer_width(layer_body), "WIREEXTENSION" in layer_body)
                        position = layer_end + 2
                    else:
                        position += 1
                tech.rules[name] = rule
            index = end + 2
        elif token in ("PROPERTYDEFINITIONS", "UNITS", "SPACING", "NOISETABLE", "CORRECTIONTABLE"):
            index = lef_block_end(tokens, index + 1, token) + 2
        elif token == "END":
            index += 2
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1
    return tech


# DEF SECTIONS
@dataclass
class Section:
    start: int
    body: int
    end: int
    count: int


def find_section(text, name):
    head = re.search(rf"^{name} (\d+) ;[^\n]*\n", text, re.M)
    if head is None:
        return None
    tail = re.compile(rf"^END {name}\b", re.M).search(text, head.end())
    if tail is None:
        raise Refused(f"DEF has no END {name}")
    return Section(head.start(), head.end(), tail.start(), int(head.group(1)))


def entries(text, section):
    if '"' in text[section.body:section.end]:
        raise Refused("quoted values inside a DEF section are not handled")
    position = section.body
    while True:
        start = ENTRY_START.search(text, position, section.end)
        if start is None:
            return
        end = ENTRY_END.search(text, start.end(), section.end)
        if end is None:
            raise Refused("DEF entry without a closing semicolon")
        body = text[start.start():end.end()]
        yield body.split()[1], start.start(), end.end()
        position = end.end()


def def_units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if match is None:
        raise Refused("DEF has no UNITS DISTANCE MICRONS")
    return int(match.group(1))


def def_vias(text):
    vias = {}
    section = find_section(text, "VIAS")
    if section is None:
        return vias
    for name, start, end in entries(text, section):
        tokens = text[start:end].split()
        layers = []
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                layers.extend(tokens[index + 1:index + 4])
            elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                layers.append(tokens[index + 1])
        vias[name] = layers
    return vias


def def_rules(text, tech, units):
    rules = {name: {layer: (None if width is None else round(width * units), extended)
                    for layer, (width, extended) in rule.items()}
             for name, rule in tech.rules.items()}
    section = find_section(text, "NONDEFAULTRULES")
    if section is None:
        return rules
    for name, start, end in entries(text, section):
        tokens = text[start:end].split()
        rule = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index - 1] == "+":
                layer = tokens[index + 1]
                width = None
                extended = False
                position = index + 2
                while position < len(tokens) and tokens[position] not in ("+", ";"):
                    if tokens[position] == "WIDTH":
                        width = int(tokens[position + 1])
                    elif tokens[position] == "WIREEXT":
                        extended = True
                    position += 1
                rule[layer] = (width, extended)
        rules[name] = rule
    return rules


# NET ENTRIES
@dataclass
class Net:
    name: str
    connections: list
    options: list
    wiring: list
    rule: str = None
    wiring_span: tuple = None
    wiring_split: bool = False


def split_options(tokens, start):
    options = []
    index = start
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            raise Refused(f"unexpected token {tokens[index]}")
        end = index + 1
        while end < len(tokens) and tokens[end] not in ("+", ";"):
            end += 1
        options.append((index, end))
        index = end
    return options


def parse_net(body):
    spans = [(match.start(), match.end()) for match in re.finditer(r"\S+", body)]
    tokens = [body[start:end] for start, end in spans]
    if tokens[0] != "-" or tokens[-1] != ";":
        raise Refused("malformed NETS entry")
    name = tokens[1]
    connections = []
    index = 2
    while tokens[index] in ("(", "MUSTJOIN"):
        if tokens[index] == "MUSTJOIN":
            raise Refused("MUSTJOIN connections are not handled")
        end = tokens.index(")", index)
        connections.append(tokens[index + 1:end])
        index = end + 1
    net = Net(name, connections, [], [])
    interrupted = False
    for start, end in split_options(tokens, index):
        keyword = tokens[start + 1]
        if keyword not in WIRING:
            interrupted = bool(net.wiring)
        elif interrupted:
            net.wiring_split = True
        if keyword in WIRING:
            net.wiring.append((keyword, tokens[start + 2:end]))
            first = spans[start][0] if net.wiring_span is None else net.wiring_span[0]
            net.wiring_span = (first, spans[end - 1][1])
        elif keyword == "NOSHIELD":
            raise Refused("NOSHIELD wiring is not handled")
        elif keyword == "NONDEFAULTRULE":
            net.rule = tokens[start + 2]
        elif keyword in CARRIED:
            net.options.append(" ".join(tokens[start:end]))
        else:
            raise Refused(f"net option + {keyword} is not handled")
    return net


def connection_key(connection):
    return tuple(token for token in connection if token not in ("+", "SYNTHESIZED"))


# WIRING PATHS
def split_paths(tokens):
    paths = [[]]
    for token in tokens:
        if token == "NEW":
            paths.append([])
        else:
            paths[-1].append(token)
    return [path for path in paths if path]


def read_point(path, index, current):
    end = path.index(")", index)
    values = path[index + 1:end]
    if len(values) not in (2, 3):
        raise Refused(f"malformed point {' '.join(path[index:end + 1])}")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if current is None:
                raise Refused("'*' without a previous point")
            coordinates.append(current[axis])
        else:
            coordinates.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return (coordinates[0], coordinates[1]), extension, end + 1


def other_layer(via, layer, tech, vias):
    layers = [name for name in vias.get(via, tech.vias.get(via, [])) if name in tech.width]
    if len(layers) != 2:
        raise Refused(f"via {via} has no known pair of metal layers")
    bottom, top = sorted(layers, key=tech.order.get)
    if layer == bottom:
        return top
    if layer == top:
        return bottom
    raise Refused(f"via {via} does not touch {layer}")


def path_width(layer, taper, net, tech, rules, units):
    rule = taper if taper is not None else net.rule
    if rule:
        if rule not in rules or layer not in rules[rule] or rules[rule][layer][0] is None:
            raise Refused(f"rule {rule} has no width on {layer}")
        width, extended = rules[rule][layer]
        if extended:
            raise Refused(f"rule {rule} sets a wire extension on {layer}")
        return width
    if layer not in tech.width:
        raise Refused(f"layer {layer} has no width in the technology LEF")
    if layer in tech.extended:
        raise Refused(f"layer {layer} sets a wire extension")
    return round(tech.width[layer] * units)


def box_path(layer, left, bottom, right, top):
    width_x = right - left
    width_y = top - bottom
    if width_y % 2 == 0 and (width_x >= width_y or width_x % 2):
        middle = (bottom + top) // 2
        return f"{layer} {width_y} + SHAPE {SHAPE} ( {left} {middle} ) ( {right} {middle} )"
    if width_x % 2 == 0:
        middle = (left + right) // 2
        return f"{layer} {width_x} + SHAPE {SHAPE} ( {middle} {bottom} ) ( {middle} {top} )"
    raise Refused(f"shape on {layer} is odd in both directions")


def segment_path(layer, width, start, start_extension, end, end_extension):
    if width % 2:
        raise Refused(f"odd wire width {width} on {layer}")
    half = width // 2
    (x1, y1), (x2, y2) = start, end
    if start == end:
        raise Refused(f"wire of no length on {layer} at {x1} {y1}")
    extension = {start: half if start_extension is None else start_extension,
                 end: half if end_extension is None else end_extension}
    low, high = sorted((start, end))
    if y1 == y2:
        return box_path(layer, low[0] - extension[low], y1 - half, high[0] + extension[high], y1 + half)
    if x1 == x2:
        return box_path(layer, x1 - half, low[1] - extension[low], x1 + half, high[1] + extension[high])
    raise Refused(f"diagonal wire on {layer}")


def special_wiring(net, tech, vias, rules, units, counts):
    lines = []
    for keyword, tokens in net.wiring:
        statements = []
        for path in split_paths(tokens):
            layer = path[0]
            index = 1
            taper = None
            if path[index] == "TAPER":
                taper = ""
                index += 1
            elif path[index] == "TAPERRULE":
                taper = path[index + 1]
                index += 2
            if path[index] in ("STYLE", "MASK"):
                raise Refused(f"{path[index]} in wiring is not handled")
            width = path_width(layer, taper, net, tech, rules, units)
            current = None
            extension = None
            crossed = False
            while index < len(path):
                token = path[index]
                if token == "(":
                    point, point_extension, index = read_point(path, index, current)
                    if current is not None:
                        if crossed and taper is not None:
                            raise Refused("tapered path that goes on past a via")
                        statements.append(segment_path(layer, width, current, extension, point, point_extension))
                        counts["segments"] += 1
                    current, extension = point, point_extension
                elif token == "VIRTUAL":
                    current, _, index = read_point(path, index + 1, current)
                    extension = None
                    counts["virtual points"] += 1
                elif token == "RECT":
                    end = path.index(")", index)
                    left, bottom, right, top = (int(value) for value in path[index + 2:end])
                    x, y = current
                    statements.append(box_path(layer, x + left, y + bottom, x + right, y + top))
                    counts["patches"] += 1
                    index = end + 1
                elif token == "MASK":
                    raise Refused("MASK in wiring is not handled")
                else:
                    if current is None:
                        raise Refused(f"via {token} before any point")
                    orient = ""
                    if index + 1 < len(path) and path[index + 1] in ORIENTS:
                        orient = " " + path[index + 1]
                        index += 1
                    statements.append(f"{layer} 0 ( {current[0]} {current[1]} ) {token}{orient}")
                    counts["vias"] += 1
                    layer = other_layer(token, layer, tech, vias)
                    width = path_width(layer, taper, net, tech, rules, units)
                    extension = None
                    crossed = True
                    index += 1
        if statements:
            lines.append(f"      + {keyword} " + "\n      NEW ".join(statements))
    return lines


def special_entry(net, tech, vias, rules, units, counts):
    head = f"    - {net.name}"
    for connection in net.connections:
        head += " ( " + " ".join(connection) + " )"
    for option in net.options:
        head += " " + option
    return "\n".join([head] + special_wiring(net, tech, vias, rules, units, counts)) + " ;\n"


# LISTS
def read_names(path):
    names = []
    for line in open(path):
        names.extend(line.split())
    if not names:
        raise Refused(f"{path} lists no nets")
    return names


def layers_of_wiring(net, tech, vias):
    used = set()
    for _, tokens in net.wiring:
        for path in split_paths(tokens):
            layer = path[0]
            used.add(layer)
            index = 1
            while index < len(path):
                token = path[index]
                if token in ("(", "RECT", "VIRTUAL"):
                    index = path.index(")", index) + 1
                elif token in ("TAPER", "MASK", "STYLE") or token in ORIENTS:
                    index += 2 if token in ("MASK", "STYLE") else 1
                elif token == "TAPERRULE":
                    index += 2
                else:
                    if token not in vias and token not in tech.vias:
                        raise Refused(f"via {token} is defined in neither the technology LEF nor the patched DEF")
                    used.update(vias.get(token, tech.vias.get(token, [])))
                    layer = other_layer(token, layer, tech, vias)
                    index += 1
    unknown = used - set(tech.order)
    if unknown:
        raise Refused(f"unknown layers {' '.join(sorted(unknown))}")
    return used


# SPECIAL MODE
def special(arguments):
    tech = read_tech(arguments.lef)
    text = open(arguments.patched).read()
    units = def_units(text)
    vias = def_vias(text)
    rules = def_rules(text, tech, units)
    changed = set(read_names(arguments.nets))
    nets = find_section(text, "NETS")
    specials = find_section(text, "SPECIALNETS")
    if nets is None:
        raise Refused("patched DEF has no NETS section")
    if specials is not None:
        for name, _, _ in entries(text, specials):
            if name in changed:
                raise Refused(f"changed net {name} is a special net")

    counts = {"segments": 0, "vias": 0, "patches": 0, "virtual points": 0}
    held = []
    kept = []
    rule_lines = []
    refusals = []
    seen = set()
    for name, start, end in entries(text, nets):
        body = text[start:end]
        try:
            net = parse_net(body)
            if name in changed:
                seen.add(name)
                if net.wiring:
                    raise Refused("changed net already has wiring in the patched DEF")
                kept.append(body)
            elif net.wiring:
                held.append(special_entry(net, tech, vias, rules, units, counts))
                if net.rule:
                    rule_lines.append(f"{name} {net.rule}\n")
            elif len(net.connections) > 1:
                raise Refused(f"{len(net.connections)} pins and no wiring, but not in the list of changed nets")
            else:
                kept.append(body)
        except Refused as reason:
            refusals.append(f"{name}: {reason}")
    for name in sorted(changed - seen):
        refusals.append(f"{name}: changed net is not in the NETS section")
    if refusals:
        refuse_nets(refusals)

    parts = []
    if specials is None:
        parts.append(text[:nets.start])
        parts.append(f"SPECIALNETS {len(held)} ;\n")
        parts.extend(held)
        parts.append("END SPECIALNETS\n")
    else:
        parts.append(text[:specials.start])
        parts.append(f"SPECIALNETS {specials.count + len(held)} ;\n")
        parts.append(text[specials.body:specials.end])
        parts.extend(held)
        parts.append(text[specials.end:nets.start])
    parts.append(f"NETS {len(kept)} ;\n")
    parts.append("\n".join(kept) + "\n")
    parts.append(text[nets.end:])
    with open(arguments.out, "w") as out:
        out.write("".join(parts))
    if arguments.rules:
        with open(arguments.rules, "w") as out:
            out.write("".join(rule_lines))

    print(f"special: {len(held)} held nets moved to SPECIALNETS, {len(rule_lines)} of them with a non-default rule")
    print("special: " + ", ".join(f"{value} {key}" for key, value in counts.items()))
    print(f"special: {len(changed)} changed nets and {len(kept) - len(changed)} nets without wiring stay in NETS")


# SPLICE MODE
def splice(arguments):
    tech = read_tech(arguments.lef)
    patched = open(arguments.patched).read()
    routed = open(arguments.routed).read()
    if def_units(patched) != def_units(routed):
        raise Refused("patched and routed DEF have different units")
    vias = def_vias(patched)
    routed_vias = def_vias(routed)
    changed = read_names(arguments.nets)
    if arguments.top_layer not in tech.order:
        raise Refused(f"layer {arguments.top_layer} is not in the technology LEF")
    ceiling = tech.order[arguments.top_layer]

    wanted = set(changed)
    routed_nets = {}
    for name, start, end in entries(routed, find_section(routed, "NETS")):
        if name in wanted:
            routed_nets[name] = routed[start:end]

    refusals = []
    replacements = {}
    seen = set()
    for name, start, end in entries(patched, find_section(patched, "NETS")):
        if name not in wanted:
            continue
        seen.add(name)
        body = patched[start:end]
        try:
            net = parse_net(body)
            if net.wiring:
                raise Refused("already has wiring in the patched DEF")
            if name not in routed_nets:
                raise Refused("missing in the routed DEF")
            routed_body = routed_nets[name]
            routed_net = parse_net(routed_body)
            if not routed_net.wiring:
                raise Refused("has no wiring in the routed DEF")
            if routed_net.wiring_split:
                raise Refused("wiring in the routed DEF is not in one piece")
            if sorted(map(connection_key, routed_net.connections)) != sorted(map(connection_key, net.connections)):
                raise Refused("pins differ between the patched and the routed DEF")
            for via in routed_vias:
                if via not in vias and re.search(rf"(?<=\s){re.escape(via)}(?=\s)", routed_body):
                    raise Refused(f"via {via} of the routed DEF is missing in the patched DEF")
            used = layers_of_wiring(routed_net, tech, vias)
            high = sorted((layer for layer in used if tech.order[layer] > ceiling), key=tech.order.get)
            if high:
                raise Refused(f"wiring uses {' '.join(high)}, above {arguments.top_layer}")
            wiring = routed_body[routed_net.wiring_span[0]:routed_net.wiring_span[1]]
            closing = body.rindex(";")
            replacements[start] = (end, body[:closing].rstrip() + "\n      " + wiring + " ;")
            metals = sorted((layer for layer in used if layer in tech.width), key=tech.order.get)
            print(f"splice: {name} {' '.join(metals)}")
        except Refused as reason:
            refusals.append(f"{name}: {reason}")
    for name in sorted(wanted - seen):
        refusals.append(f"{name}: not in the NETS section of the patched DEF")
    if refusals:
        refuse_nets(refusals)

    parts = []
    position = 0
    for start in sorted(replacements):
        end, text = replacements[start]
        parts.append(patched[position:start])
        parts.append(text)
        position = end
    parts.append(patched[position:])
    with open(arguments.out, "w") as out:
        out.write("".join(parts))
    print(f"splice: {len(replacements)} nets gained their wiring")


def main():
    parser = argparse.ArgumentParser(description="DEF edits of the metal-only ECO route")
    modes = parser.add_subparsers(dest="mode", required=True)
    held = modes.add_parser("special", help="write the scratch DEF with every routed net held as a special net")
    held.add_argument("--lef", required=True, help="technology LEF")
    held.add_argument("--patched", required=True, help="patched DEF, changed nets without wiring")
    held.add_argument("--nets", required=True, help="file of changed net names")
    held.add_argument("--out", required=True, help="scratch DEF")
    held.add_argument("--rules", help="file of held nets and their non-default rules")
    join = modes.add_parser("splice", help="write the final DEF with the changed nets' new wiring")
    join.add_argument("--lef", required=True, help="technology LEF")
    join.add_argument("--patched", required=True, help="patched DEF, changed nets without wiring")
    join.add_argument("--routed", required=True, help="routed scratch DEF")
    join.add_argument("--nets", required=True, help="file of changed net names")
    join.add_argument("--out", required=True, help="final DEF")
    join.add_argument("--top-layer", default="M5", help="highest layer the new wiring may use")
    arguments = parser.parse_args()
    try:
        special(arguments) if arguments.mode == "special" else splice(arguments)
    except Refused as reason:
        print(f"{arguments.mode}: refused: {reason}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
