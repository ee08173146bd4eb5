#!/usr/bin/env python3
"""Counts the top's ports by the class of the one cell on each port's net."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_classes import classify  # noqa: E402


def statements(path, section):
    """Yields the statements of one DEF section, each joined onto one line."""
    inside = False
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == section
                continue
            if words[0] == "END" and words[1:2] == [section]:
                return
            text.extend(words)
            if words[-1] == ";":
                yield " ".join(text)
                text = []
    if not inside:
        raise ValueError(f"{path}: no {section} section")
    raise ValueError(f"{path}: {section} section has no end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the top")
    options = parser.parse_args()

    try:
        masters = {}
        for text in statements(options.def_file, "COMPONENTS"):
            words = text.split()
            masters[words[1]] = words[2]
        ports = {}
        for text in statements(options.def_file, "PINS"):
            found = re.match(r"- (\S+) \+ NET (\S+) .*\+ DIRECTION (\w+)", text)
            if not found:
                raise ValueError(f"cannot read pin: {text[:80]}")
            ports[found.group(1)] = (found.group(2), found.group(3))
        loads = {}
        for text in statements(options.def_file, "NETS"):
            found = re.match(r"- (\S+)", text)
            if not found:
                raise ValueError(f"cannot read net: {text[:80]}")
            head = text.split(" + ")[0]
            loads[found.group(1)] = [(instance, pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)
                                     if instance != "PIN"]
    except (OSError, ValueError) as error:
        print(f"port_cells: {error}", file=sys.stderr)
        return 1

    counts = collections.Counter()
    for port, (net, direction) in ports.items():
        cells = loads.get(net, [])
        if not cells:
            kind = "no cell"
        elif len(cells) > 1:
            kind = f"{len(cells)} cells"
        else:
            instance = cells[0][0]
            if instance not in masters:
                print(f"port_cells: {port}: {instance} is not a component", file=sys.stderr)
                return 1
            kind = f"{classify(instance, masters[instance])} ({masters[instance].split('_')[0]})"
        counts[(direction.lower(), kind)] += 1

    print(f"{'direction':10s} {'cell on the net':40s} ports")
    for (direction, kind), count in sorted(counts.items()):
        print(f"{direction:10s} {kind:40s} {count:5d}")
    print(f"{'all':10s} {'':40s} {len(ports):5d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
