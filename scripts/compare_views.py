#!/usr/bin/env python3
"""Compares two view sets of a partition, the abstract and one Liberty model per corner.

A set is a folder with DESIGN.lef and DESIGN_CORNER.lib. In the abstract, each
pin is compared by its direction, use and shapes with their layers, and the
obstructions layer by layer. In each corner's model, the pins are compared by
direction, and each timing arc, named by its pin, related pin, type, sense and
condition, by its tables (indices and values) and the pin's own figures.

Every difference is printed. The exit code is 1 when a pin, the outline or an
arc differs, or a file of one set has no partner in the other; differences in
obstructions or in table values alone leave it at 0.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)
PIN_FIGURES = ("capacitance", "rise_capacitance", "fall_capacitance", "max_transition", "max_capacitance")
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")


class Unreadable(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.names[0] if self.names else ""

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group()
        if word.isspace() or word.startswith("/*") or word.startswith("\\"):
            continue
        yield word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    words = list(tokens(path.read_text()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise Unreadable(f"{path}: ends inside a group")
        word = words[position]
        if expected and word != expected:
            raise Unreadable(f"{path}: '{expected}' expected near word {position}, found '{word}'")
        position += 1
        return word

    def arguments():
        values = []
        take("(")
        while words[position] != ")":
            word = take()
            if word != ",":
                values.append(word)
        take(")")
        return values

    def body(group):
        while words[position] != "}":
            name = take()
            if words[position] == ":":
                take(":")
                value = []
                while words[position] != ";":
                    value.append(take())
                take(";")
                group.attributes[name] = " ".join(value)
            elif words[position] == "(":
                values = arguments()
                if words[position] == "{":
                    take("{")
                    child = Group(name, values)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    if words[position] == ";":
                        take(";")
                    group.attributes[name] = values
            elif words[position] == ";":
                take(";")
            else:
                raise Unreadable(f"{path}: unexpected '{words[position]}' after '{name}'")

    root = Group("file", [])
    while position < len(words):
        name = take()
        child = Group(name, arguments())
        take("{")
        body(child)
        take("}")
        root.groups.append(child)
    libraries = root.all("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def numbers(values):
    if isinstance(values, str):
        values = [values]
    return [float(number) for value in values for number in value.split(",") if number.strip()]


def model(path):
    """(area, {pin: (direction, {figure: value}, {arc: {table: (indices, values)}})}) of the library's one cell."""
    library = read_liberty(path)
    templates = {template.name(): template for template in library.all("lu_table_template")}
    cells = library.all("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells")

    def table(group):
        template = templates.get(group.name())
        indices = []
        for index in ("index_1", "index_2", "index_3"):
            source = group if index in group.attributes else template
            if source is not None and index in source.attributes:
                indices.append(tuple(numbers(source.attributes[index])))
        return tuple(indices), numbers(group.attributes.get("values", []))

    pins = {}

    def add(group, bus_direction=None):
        direction = group.attributes.get("direction", bus_direction)
        figures = {figure: float(group.attributes[figure]) for figure in PIN_FIGURES if figure in group.attributes}
        arcs = {}
        for timing in group.all("timing"):
            key = " ".join(f"{name}={timing.attributes[name]}" for name in ARC_KEYS if name in timing.attributes)
            while key in arcs:
                key += " (again)"
            arcs[key] = {child.kind: table(child) for child in timing.groups}
        if group.name() in pins:
            raise Unreadable(f"{path}: pin {group.name()} twice")
        pins[group.name()] = (direction, figures, arcs)

    for group in cells[0].groups:
        if group.kind == "pin":
            add(group)
        elif group.kind == "bus":
            for pin in group.all("pin"):
                add(pin, group.attributes.get("direction"))
            if group.all("timing"):
                add(group)
    return float(cells[0].attributes.get("area", "nan")), pins


# LEF
def read_lef(path):
    """(size, {pin: (direction, use, shapes)}, {layer: shapes}) of the file's one macro."""
    macros = []
    pins = {}
    obstructions = defaultdict(Counter)
    size = None
    pin = None
    section = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ;").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macros.append(words[1])
        elif not macros:
            continue
        elif keyword == "SIZE":
            size = f"{words[1]} by {words[3]}"
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": Counter()}
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            section = None
        elif keyword == "END" and len(words) == 1 and section == "obs":
            section = None
        elif keyword == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            shape = f"{keyword.lower()} {' '.join(word for word in words[1:] if word not in (';', 'MASK'))}"
            if section == "pin":
                pins[pin]["shapes"][f"{layer} {shape}"] += 1
            elif section == "obs":
                obstructions[layer][shape] += 1
            else:
                raise Unreadable(f"{path}:{number}: a shape outside a pin or obstruction")
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros")
    return size, pins, obstructions


# COMPARISON
class Differences:
    def __init__(self):
        self.counts = Counter()

    def add(self, kind, text):
        self.counts[kind] += 1
        print(f"{kind:<11} {text}")


def few(items, count=3):
    items = sorted(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def compare_lef(old, new, differences):
    (old_size, old_pins, old_obstructions), (new_size, new_pins, new_obstructions) = read_lef(old), read_lef(new)
    if old_size != new_size:
        differences.add("outline", f"{old_size} in the first set, {new_size} in the second")
    for name in sorted(old_pins.keys() | new_pins.keys()):
        if name not in new_pins or name not in old_pins:
            differences.add("pin", f"LEF {name} only in the {'first' if name in old_pins else 'second'} set")
            continue
        before, after = old_pins[name], new_pins[name]
        for key in ("direction", "use"):
            if before[key] != after[key]:
                differences.add("pin", f"LEF {name} {key} {before[key]}, now {after[key]}")
        if before["shapes"] != after["shapes"]:
            gone, added = before["shapes"] - after["shapes"], after["shapes"] - before["shapes"]
            differences.add("pin", f"LEF {name} shapes differ: {len(gone)} gone ({few(gone, 2)}), {len(added)} new ({few(added, 2)})")
    for layer in sorted(old_obstructions.keys() | new_obstructions.keys()):
        before, after = old_obstructions.get(layer, Counter()), new_obstructions.get(layer, Counter())
        if before != after:
            differences.add("obstruction", f"LEF {layer}: {sum((before - after).values())} shapes gone, {sum((after - before).values())} new")
    return len(old_pins), len(old_obstructions)


def compare_model(corner, old, new, tolerance, differences):
    (old_area, before), (new_area, after) = model(old), model(new)
    if not abs(old_area - new_area) <= tolerance:
        differences.add("value", f"{corner} area {old_area:g}, now {new_area:g}")
    arcs = tables = 0
    for name in sorted(before.keys() | after.keys()):
        if name not in after or name not in before:
            differences.add("pin", f"{corner} {name} only in the {'first' if name in before else 'second'} set")
            continue
        (old_direction, old_figures, old_arcs), (new_direction, new_figures, new_arcs) = before[name], after[name]
        if old_direction != new_direction:
            differences.add("pin", f"{corner} {name} direction {old_direction}, now {new_direction}")
        for figure in sorted(old_figures.keys() | new_figures.keys()):
            was, now = old_figures.get(figure), new_figures.get(figure)
            if was is None or now is None or abs(was - now) > tolerance:
                differences.add("value", f"{corner} {name} {figure} {was}, now {now}")
        for arc in sorted(old_arcs.keys() | new_arcs.keys()):
            if arc not in new_arcs or arc not in old_arcs:
                differences.add("arc", f"{corner} {name} {arc} only in the {'first' if arc in old_arcs else 'second'} set")
                continue
            arcs += 1
            for kind in sorted(old_arcs[arc].keys() | new_arcs[arc].keys()):
                tables += 1
                was, now = old_arcs[arc].get(kind), new_arcs[arc].get(kind)
                if was is None or now is None:
                    differences.add("arc", f"{corner} {name} {arc} {kind} only in the {'first' if now is None else 'second'} set")
                elif was[0] != now[0] or len(was[1]) != len(now[1]):
                    differences.add("value", f"{corner} {name} {arc} {kind}: the indices differ")
                else:
                    apart = [abs(a - b) for a, b in zip(was[1], now[1])]
                    changed = [gap for gap in apart if gap > tolerance]
                    if changed:
                        differences.add("value", f"{corner} {name} {arc} {kind}: {len(changed)} of {len(apart)} values differ, "
                                                 f"by at most {max(changed):.4g}")
    return len(before), arcs, tables


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("first", type=Path, help="folder of the first view set")
    parser.add_argument("second", type=Path, help="folder of the second view set")
    parser.add_argument("--design", default="ocm_bank", help="file name stem of the views (default ocm_bank)")
    parser.add_argument("--tolerance", type=float, default=0.0,
                        help="largest difference of a table value or pin figure that is not printed, in the library's units")
    args = parser.parse_args()

    differences = Differences()
    try:
        old_lef, new_lef = (folder / f"{args.design}.lef" for folder in (args.first, args.second))
        for path in (old_lef, new_lef):
            if not path.is_file():
                raise Unreadable(f"{path} is missing")
        pins, layers = compare_lef(old_lef, new_lef, differences)
        print(f"compare_views: LEF, {pins} pins and {layers} obstruction layers")
        corners = {folder: {path.name[len(args.design) + 1:-4] for path in folder.glob(f"{args.design}_*.lib")}
                   for folder in (args.first, args.second)}
        if not corners[args.first] | corners[args.second]:
            raise Unreadable(f"no {args.design}_CORNER.lib in either folder")
        for corner in sorted(corners[args.first] ^ corners[args.second]):
            differences.add("pin", f"{corner}: a Liberty model only in the {'first' if corner in corners[args.first] else 'second'} set")
        for corner in sorted(corners[args.first] & corners[args.second]):
            old, new = (folder / f"{args.design}_{corner}.lib" for folder in (args.first, args.second))
            pins, arcs, tables = compare_model(corner, old, new, args.tolerance, differences)
            print(f"compare_views: {corner}, {pins} pins, {arcs} arcs and {tables} tables")
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"compare_views: cannot compare: {error}")
        return 2

    counts = differences.counts
    print(f"compare_views: {counts['pin']} pin, {counts['outline']} outline, {counts['arc']} arc, "
          f"{counts['obstruction']} obstruction and {counts['value']} value differences")
    failed = counts["pin"] + counts["outline"] + counts["arc"]
    print(f"compare_views: {'FAIL' if failed else 'same pins and arcs'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
