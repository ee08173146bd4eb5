#!/usr/bin/env python3
"""Counts the placed cells of a final DEF by class."""

import argparse
import re
import sys

# CLASSES
# The first rule whose instance-name or master pattern matches decides. Buffers
# that the flow inserts keep the prefix of the step that made them.
RULES = [
    ("filler and decap", None, r"^(FILLER|DECAP)"),
    ("tap and endcap", None, r"^TAPCELL"),
    ("macro", None, r"^(fakeram|ocm_bank)"),
    ("spare cell", r"^spare_", None),
    ("ECO patch gate", r"^eco_\d", None),
    ("hold buffer", r"^hold\d", None),
    ("clock tree", r"^(clkbuf|clkload|sram_clkbuf|delaybuf|cts)", None),
    ("port buffer", r"^(input|output)\d", None),
    ("spine repeater", r"^spine\d", None),
    ("setup repair buffer", r"^(rebuffer|split|gain)\d", None),
    ("slew and wire repair buffer", r"^(load_slew|wire|max_length|fanout|max_cap|repair)\d", None),
    ("tie", None, r"^TIE"),
    ("flop and clock gate", None, r"^(DFF|SDF|DHL|DLL|ICG)"),
    ("logic", None, r""),
]

# Cells that the placement count leaves out, as the sign-off's does.
UNCOUNTED = {"filler and decap", "tap and endcap", "macro"}


def classify(name, master):
    leaf = name.split("/")[-1].split(".")[-1]
    for label, name_pattern, master_pattern in RULES:
        if name_pattern is not None and re.match(name_pattern, leaf):
            return label
        if master_pattern is not None and re.match(master_pattern, master):
            return label
    raise ValueError(f"{name} ({master}) matches no class")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name is not None and name not in sizes:
                    sizes[name] = float(words[1]) * float(words[3])
    if not sizes:
        raise ValueError(f"no MACRO with a SIZE in {' '.join(paths)}")
    return sizes


def read_components(path, sizes=None):
    counts = {label: 0 for label, _, _ in RULES}
    areas = {label: 0.0 for label, _, _ in RULES}
    expected = None
    seen = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                expected = int(text.split()[1])
                inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            if inside and text.startswith("- "):
                words = text.split()
                if len(words) < 3:
                    raise ValueError(f"{path}: cannot read component line: {text}")
                label = classify(words[1], words[2])
                counts[label] += 1
                if sizes is not None:
                    if words[2] not in sizes:
                        raise ValueError(f"{path}: no LEF size for {words[2]}")
                    areas[label] += sizes[words[2]]
                seen += 1
    if expected is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if seen != expected:
        raise ValueError(f"{path}: COMPONENTS says {expected}, read {seen}")
    return (counts, areas) if sizes is not None else counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="LEVEL=FINAL.def")
    parser.add_argument("--lef", action="append", help="cell LEF, for the cell area by class in um2 (repeat)")
    options = parser.parse_args()

    try:
        sizes = None
        if options.lef:
            sizes = read_sizes(options.lef)
        levels = []
        for item in options.defs:
            level, _, path = item.partition("=")
            if not path:
                raise ValueError(f"expected LEVEL=FILE, got {item}")
            if sizes is None:
                levels.append((level, path, read_components(path)))
            else:
                counts, areas = read_components(path, sizes)
                levels.append((level, path, {label: round(area, 2) for label, area in areas.items()}))
    except (OSError, ValueError) as error:
        print(f"cell_classes: {error}", file=sys.stderr)
        return 1

    width = max(len(label) for label, _, _ in RULES)
    number = "10d" if sizes is None else "10.2f"
    print(f"{'class':{width}s} " + " ".join(f"{level:>10s}" for level, _, _ in levels))
    for label, _, _ in RULES:
        print(f"{label:{width}s} " + " ".join(f"{counts[label]:{number}}" for _, _, counts in levels))
    placed = [sum(value for label, value in counts.items() if label not in UNCOUNTED) for _, _, counts in levels]
    print(f"{'placed cells':{width}s} " + " ".join(f"{value:{number}}" for value in placed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
