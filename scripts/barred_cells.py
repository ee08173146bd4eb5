#!/usr/bin/env python3
"""Fails on a DEF that places a cell which the level's list of barred cells names.

The list is the flow's DONT_USE_CELLS, glob patterns on the master's name. The
fill and decap cells that the flow places by name (FILL_CELLS) are physical
cells with no logic and are not subject to the list, although *xp* matches
FILLERxp5; they are counted apart. Every component line of the DEF must be
read: an unparsed line, an empty list or a DEF without components fails.
"""

import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_components(path):
    """Returns {master: [instance, ...]} from the COMPONENTS section."""
    masters = {}
    declared = None
    seen = 0
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not inside:
                match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if re.match(r"^\s*END\s+COMPONENTS", line):
                inside = False
                break
            if line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    raise ValueError(f"{path}:{number}: unparsed component line: {line.strip()}")
                masters.setdefault(match.group(2), []).append(match.group(1))
                seen += 1
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if inside:
        raise ValueError(f"{path}: COMPONENTS section has no end")
    if seen != declared:
        raise ValueError(f"{path}: COMPONENTS declares {declared} and lists {seen}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--barred", required=True, help="the level's barred cells, glob patterns")
    parser.add_argument("--physical", default="", help="fill and decap cells placed by name")
    args = parser.parse_args()

    barred = args.barred.split()
    physical = set(args.physical.split())
    if not barred:
        print("barred cells: the list of barred cells is empty")
        return 1
    try:
        masters = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"barred cells: {error}")
        return 1

    found = {}
    physical_count = 0
    for master, instances in sorted(masters.items()):
        if not any(fnmatch.fnmatchcase(master, pattern) for pattern in barred):
            continue
        if master in physical:
            physical_count += len(instances)
            continue
        found[master] = instances

    total = sum(len(instances) for instances in masters.values())
    print(f"barred cells in {args.def_file}: {total} components read, "
          f"{physical_count} fill cells whose names the list matches left out")
    if not found:
        print("barred cells: none placed")
        return 0
    for master, instances in found.items():
        print(f"barred cells: {len(instances):6d} {master}, e.g. {', '.join(instances[:3])}")
    print(f"barred cells: {sum(len(i) for i in found.values())} placed cells are barred")
    return 1


if __name__ == "__main__":
    sys.exit(main())
