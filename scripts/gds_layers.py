import argparse
import collections
import os
import re
import sys
from pathlib import Path

import klayout.db as db


# LAYER NAMES
def map_file_names(path):
    names = {}
    for line in open(path, errors="replace"):
        fields = line.split()
        if len(fields) >= 4 and not line.lstrip().startswith("#") and fields[2].isdigit() and fields[3].isdigit():
            key = (int(fields[2]), int(fields[3]))
            names.setdefault(key, fields[0] if fields[1] == "drawing" else f"{fields[0]}.{fields[1]}")
    return names


def layer_names(platform):
    names = {}
    if platform is None:
        return names
    folder = Path(platform)
    for path in sorted(folder.rglob("*.map")):
        for key, name in map_file_names(path).items():
            names.setdefault(key, name)
    for path in sorted(folder.rglob("*.lyt")):
        for block in re.findall(r"layer_map\((.*?)\)</layer-map>", path.read_text()):
            for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", block):
                names.setdefault((int(layer), int(datatype)), name)
    for path in sorted(folder.rglob("*.lyp")):
        for block in re.findall(r"<properties>(.*?)</properties>", path.read_text(), re.S):
            name = re.search(r"<name>(.*?)</name>", block)
            source = re.search(r"<source>(\d+)/(\d+)", block)
            if name and source:
                text = re.sub(r"^\d+\s*/\s*\d+\s*", "", name.group(1)).strip()
                if text:
                    names.setdefault((int(source.group(1)), int(source.group(2))), text)
    return names


def label(key, names):
    text = f"{key[0]}/{key[1]}"
    return f"{text} {names[key]}" if key in names else text


def resolve_allowed(items, names):
    by_name = collections.defaultdict(set)
    for key, name in names.items():
        by_name[name].add(key)
    allowed = set()
    for item in items:
        match = re.fullmatch(r"(\d+)/(\d+)", item)
        if match:
            allowed.add((int(match.group(1)), int(match.group(2))))
        elif item in by_name:
            allowed |= by_name[item]
        else:
            sys.exit(f"gds_layers: unknown layer {item} in --allow")
    return allowed


# LAYOUTS
def load(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            sys.exit(f"gds_layers: {path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"gds_layers: {path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return layout, top, indexes


def shapes_of(cell, index, recursive, flags):
    shapes = cell.begin_shapes_rec(index)
    if not recursive:
        shapes.max_depth = 0
    shapes.shape_flags = flags
    return shapes


def texts(cell, index, recursive):
    found = collections.Counter()
    shapes = shapes_of(cell, index, recursive, db.Shapes.STexts)
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def region(cell, index, recursive):
    if index is None:
        return db.Region()
    return db.Region(shapes_of(cell, index, recursive, db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths))


def area_text(value, dbu):
    return f"{value * dbu * dbu:.6f} um2"


def compare_geometry(first, second, recursive, dbu):
    (first_cell, first_index), (second_cell, second_index) = first, second
    first_region = region(first_cell, first_index, recursive)
    second_region = region(second_cell, second_index, recursive)
    notes = []
    only_first = first_region - second_region
    only_second = second_region - first_region
    if not only_first.is_empty() or not only_second.is_empty():
        notes.append(f"area only in first {area_text(only_first.area(), dbu)}, "
                     f"only in second {area_text(only_second.area(), dbu)}")
    first_texts = texts(first_cell, first_index, recursive) if first_index is not None else collections.Counter()
    second_texts = texts(second_cell, second_index, recursive) if second_index is not None else collections.Counter()
    if first_texts != second_texts:
        notes.append(f"{sum((first_texts - second_texts).values())} labels only in first, "
                     f"{sum((second_texts - first_texts).values())} only in second")
    return notes


# HIERARCHICAL COMPARE
def placements(cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else ()
        found[(instance.cell.name, str(instance.cplx_trans), array)] += 1
    return found


def cell_layers(layout, cell, indexes):
    return {key for key, index in indexes.items() if not cell.bbox(index).empty()}


def compare_hierarchical(first, second, keys, dbu):
    first_layout, first_top, first_indexes = first
    second_layout, second_top, second_indexes = second
    notes = collections.defaultdict(list)

    # top cell shapes
    for key in keys:
        for note in compare_geometry((first_top, first_indexes.get(key)), (second_top, second_indexes.get(key)), False, dbu):
            notes[key].append(f"top cell: {note}")

    # placed instances
    first_placed = placements(first_top)
    second_placed = placements(second_top)
    moved = collections.defaultdict(lambda: [0, 0])
    for placement, count in (first_placed - second_placed).items():
        moved[placement[0]][0] += count
    for placement, count in (second_placed - first_placed).items():
        moved[placement[0]][1] += count
    for name, (lost, gained) in sorted(moved.items()):
        for layout, indexes in ((first_layout, first_indexes), (second_layout, second_indexes)):
            cell = layout.cell(name)
            if cell is None:
                continue
            for key in cell_layers(layout, cell, indexes):
                entry = f"instances of {name}: {lost} only in first, {gained} only in second"
                if entry not in notes[key]:
                    notes[key].append(entry)

    # cell contents
    first_names = {first_layout.cell(index).name for index in first_top.called_cells()}
    second_names = {second_layout.cell(index).name for index in second_top.called_cells()}
    for name in sorted(first_names & second_names):
        first_cell = first_layout.cell(name)
        second_cell = second_layout.cell(name)
        for key in keys:
            first_index = first_indexes.get(key)
            second_index = second_indexes.get(key)
            if ((first_index is None or first_cell.bbox(first_index).empty())
                    and (second_index is None or second_cell.bbox(second_index).empty())):
                continue
            pair = ((first_cell, first_index), (second_cell, second_index))
            for note in compare_geometry(*pair, True, dbu):
                notes[key].append(f"cell {name}: {note}")
    return notes


# A layer whose own shapes, placements and cells all match flattens to the same
# geometry, so only the layers that the hierarchical compare flags are flattened.
def compare_flat(first, second, keys, dbu):
    screened = compare_hierarchical(first, second, keys, dbu)
    notes = collections.defaultdict(list)
    for key in keys:
        if not screened.get(key):
            continue
        pair = ((first[1], first[2].get(key)), (second[1], second[2].get(key)))
        for note in compare_geometry(*pair, True, dbu):
            notes[key].append(f"flattened: {note}")
    return notes


def main():
    parser = argparse.ArgumentParser(description="per-layer compare of two GDS files of one top cell")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", help="top cell name; the only top cell by default")
    parser.add_argument("--flat", action="store_true", help="compare the flattened, merged geometry of each layer")
    parser.add_argument("--allow", help="comma-separated layers that may differ, by name or as layer/datatype")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"),
                        help="platform folder with the layer map (PLATFORM_DIR by default)")
    arguments = parser.parse_args()

    names = layer_names(arguments.platform)
    first = load(arguments.first, arguments.top)
    second = load(arguments.second, arguments.top)
    if first[0].dbu != second[0].dbu:
        sys.exit(f"gds_layers: database units differ ({first[0].dbu} and {second[0].dbu})")
    if first[1].name != second[1].name:
        sys.exit(f"gds_layers: top cells differ ({first[1].name} and {second[1].name})")
    keys = sorted(set(first[2]) | set(second[2]))
    mode = "flattened" if arguments.flat else "hierarchical"
    print(f"gds_layers: {arguments.first} against {arguments.second}, top {first[1].name}, {mode}, {len(keys)} layers")

    compare = compare_flat if arguments.flat else compare_hierarchical
    notes = compare(first, second, keys, first[0].dbu)
    differing = [key for key in keys if notes.get(key)]
    for key in differing:
        print(f"differs {label(key, names)}")
        for note in notes[key][:8]:
            print(f"    {note}")
        if len(notes[key]) > 8:
            print(f"    and {len(notes[key]) - 8} more")
    print(f"gds_layers: {len(differing)} of {len(keys)} layers differ: "
          + (", ".join(label(key, names) for key in differing) or "none"))

    if arguments.allow is None:
        return
    allowed = resolve_allowed([item.strip() for item in arguments.allow.split(",") if item.strip()], names)
    refused = [key for key in differing if key not in allowed]
    if refused:
        print("gds_layers: FAIL, layers outside --allow differ: " + ", ".join(label(key, names) for key in refused))
        sys.exit(1)
    print("gds_layers: PASS, only allowed layers differ")


if __name__ == "__main__":
    main()
