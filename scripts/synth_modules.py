#!/usr/bin/env python3
"""Counts a synthesized netlist's cells by RTL module, and the inverters behind each register group.

Each netlist is given as NAME=FILE. A netlist that keeps its modules (tools/flow.mk synth-modules) gives the cells of
each module, summed over its instances; cells that synthesis put between modules count to the module that holds them,
the top for most. For every netlist the inverters whose input is a register's output are counted by register group
(the register's name without its indices), which shows where a build inverted a register's value for its loads.
Give the flat netlist of the flow for that count: in a netlist that keeps its modules, an inverter in another module
than its register meets a module port, not the register, and is not counted.
"""

import argparse
import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\\?\S+?)\s*\(\s*([^()]*?)\s*\)")


def kind(master):
    if master.startswith(("DFF", "SDF", "ICG")):
        return "flops"
    if master.startswith(("BUF", "HB")):
        return "buffers"
    if master.startswith("INV"):
        return "inverters"
    return "logic"


def parse(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
        name, body = match.group(1), match.group(2)
        cells = []
        for master, instance, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            cells.append((master, instance.strip(), PIN.findall(connections)))
        modules[name] = cells
    if not modules:
        sys.exit(f"synth_modules: no module in {path}")
    return modules


def module_counts(modules, top):
    counts = collections.defaultdict(collections.Counter)

    def walk(name, times):
        base = re.sub(r"(\$.*|__[0-9a-f]+)$", "", name)
        for master, _, _ in modules[name]:
            if master in modules:
                walk(master, times)
            elif "_ASAP7_75t_" in master:
                counts[base][kind(master)] += times
    walk(top, 1)
    return counts


def inverter_groups(modules):
    groups = collections.Counter()
    for cells in modules.values():
        drivers = {}
        for master, instance, pins in cells:
            if master.startswith(("DFF", "SDF")):
                for pin, net in pins:
                    if pin in OUTPUTS:
                        drivers[net] = instance
        for master, instance, pins in cells:
            if not master.startswith("INV"):
                continue
            source = drivers.get(dict(pins).get("A"))
            if source is not None:
                name = re.sub(r"\$_\w+$", "", source.lstrip("\\"))
                groups[re.sub(r"\[\d+\]", "[]", name)] += 1
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="NAME=FILE")
    parser.add_argument("--top", default="ocm")
    parser.add_argument("--groups", type=int, default=12, help="register groups to list")
    arguments = parser.parse_args()
    names, tables, inverters = [], [], []
    for item in arguments.netlists:
        if "=" not in item:
            sys.exit(f"synth_modules: expected NAME=FILE, got {item}")
        name, path = item.split("=", 1)
        modules = parse(path)
        if arguments.top not in modules:
            sys.exit(f"synth_modules: no module {arguments.top} in {path}")
        names.append(name)
        tables.append(module_counts(modules, arguments.top))
        inverters.append(inverter_groups(modules))

    print("CELLS BY MODULE: logic and inverters / flops and clock gates / buffers")
    print(f"{'module':<22}" + "".join(f"{name:>22}" for name in names))
    for module in sorted(set().union(*tables)):
        row = f"{module:<22}"
        for table in tables:
            c = table.get(module, collections.Counter())
            row += f"{c['logic'] + c['inverters']:>10,} {c['flops']:>5,} {c['buffers']:>4,}"
        print(row)
    row = f"{'all':<22}"
    for table in tables:
        row += f"{sum(sum(c.values()) for c in table.values()):>22,}"
    print(row)

    print()
    print("INVERTERS BEHIND REGISTERS, by register group")
    print(f"{'register group':<46}" + "".join(f"{name:>14}" for name in names))
    spread = sorted(set().union(*inverters),
                    key=lambda group: -(max(i[group] for i in inverters) - min(i[group] for i in inverters)))
    for group in spread[:arguments.groups]:
        print(f"{group:<46}" + "".join(f"{i[group]:>14,}" for i in inverters))
    print(f"{'all':<46}" + "".join(f"{sum(i.values()):>14,}" for i in inverters))


if __name__ == "__main__":
    main()
