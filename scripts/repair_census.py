#!/usr/bin/env python3
"""Sorts the repair cells of a routed top DEF by net group and position, with their layers and spacing."""

import argparse
import collections
import math
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_classes import classify  # noqa: E402

REPEATER_CLASSES = ("spine repeater", "setup repair buffer", "slew and wire repair buffer")
GROUPS = ("far-pair requests", "far-pair responses", "near pair", "south band", "band logic above the band",
          "control")
POSITIONS = ("spine", "south band", "channel", "over a partition", "beside a partition")
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB\d|CKINV|CKBUF)")
VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
ORIENTATIONS = {"N", "S", "FN", "FS"}


class CensusError(Exception):
    pass


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL", "rect": None}
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "RECT" and pin is not None and masters[name]["pins"][pin]["rect"] is None:
                    masters[name]["pins"][pin]["rect"] = tuple(float(value) for value in words[1:5])
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    for name, master in masters.items():
        if master["size"] is None:
            raise CensusError(f"LEF macro {name} has no SIZE")
    return masters


# DEF
def def_statements(handle, section):
    """Yields the token lists of the statements of one DEF section, each from '-' to ';'."""
    tokens = []
    for line in handle:
        text = line.strip()
        if text.startswith("END " + section):
            if tokens:
                raise CensusError(f"DEF {section}: statement not closed at its end: {' '.join(tokens[:4])}")
            return
        words = text.split()
        for word in words:
            if word == ";":
                if not tokens or tokens[0] != "-":
                    raise CensusError(f"DEF {section}: cannot read statement: {' '.join(tokens[:6])}")
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise CensusError(f"DEF: no END {section}")


def parse_component(tokens):
    name, master = tokens[1], tokens[2]
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise CensusError(f"component {name}: cannot read placement")
            orientation = tokens[index + 5]
            return name, master, (int(tokens[index + 2]), int(tokens[index + 3])), orientation
    raise CensusError(f"component {name} is not placed")


def parse_pin(tokens):
    name = tokens[1]
    net = direction = None
    place = None
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "NET":
            net = tokens[index + 1]
        elif word == "DIRECTION":
            direction = tokens[index + 1]
        elif word in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
            place = (int(tokens[index + 2]), int(tokens[index + 3]))
        index += 1
    if net is None or direction is None or place is None:
        raise CensusError(f"pin {name}: no net, direction or placement")
    return name, net, direction, place


def parse_net(tokens, layers):
    """Returns the net's name, its connections and its routed length per layer in DEF units."""
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise CensusError(f"net {name}: cannot read connection at {' '.join(tokens[index:index + 4])}")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    length = collections.Counter()
    use = "SIGNAL"
    while index < len(tokens):
        if tokens[index] != "+":
            raise CensusError(f"net {name}: expected '+', got {tokens[index]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "USE":
            use = tokens[index]
            index += 1
        elif keyword in ("NONDEFAULTRULE", "SOURCE", "WEIGHT"):
            index += 1
        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = parse_wiring(name, tokens, index, layers, length)
        else:
            raise CensusError(f"net {name}: cannot read '+ {keyword}'")
    return name, connections, use, length


def parse_wiring(name, tokens, index, layers, length):
    layer = None
    last = None
    while index < len(tokens) and tokens[index] != "+":
        word = tokens[index]
        if word == "NEW":
            layer = None
            last = None
            index += 1
        elif layer is None:
            if word not in layers:
                raise CensusError(f"net {name}: unknown layer {word}")
            layer = word
            index += 1
        elif word == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise CensusError(f"net {name}: cannot read point {' '.join(values)}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                length[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = end + 1
        elif word == "RECT":
            index = tokens.index(")", index) + 1
        elif word in ("TAPER", "VIRTUAL"):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif re.match(r"^[A-Za-z_][\w\[\]]*$", word) and last is not None:
            index += 1
        else:
            raise CensusError(f"net {name}: cannot read wiring word {word}")
    return index


def read_def(path, masters):
    design = {"die": None, "units": None, "components": {}, "pins": {}, "nets": {}}
    layers = {f"M{number}" for number in range(1, 10)}
    sections = set()
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                design["die"] = tuple(numbers[:4])
            elif text.startswith("COMPONENTS "):
                sections.add("COMPONENTS")
                expected = int(text.split()[1])
                for tokens in def_statements(handle, "COMPONENTS"):
                    name, master, origin, orientation = parse_component(tokens)
                    if master not in masters:
                        raise CensusError(f"component {name}: master {master} is in no LEF")
                    if orientation not in ORIENTATIONS:
                        raise CensusError(f"component {name}: orientation {orientation} is not handled")
                    design["components"][name] = (master, origin, orientation)
                if len(design["components"]) != expected:
                    raise CensusError(f"COMPONENTS says {expected}, read {len(design['components'])}")
            elif text.startswith("PINS "):
                sections.add("PINS")
                expected = int(text.split()[1])
                for tokens in def_statements(handle, "PINS"):
                    name, net, direction, place = parse_pin(tokens)
                    design["pins"][name] = (net, direction, place)
                if len(design["pins"]) != expected:
                    raise CensusError(f"PINS says {expected}, read {len(design['pins'])}")
            elif text.startswith("NETS "):
                sections.add("NETS")
                expected = int(text.split()[1])
                for tokens in def_statements(handle, "NETS"):
                    name, connections, use, length = parse_net(tokens, layers)
                    design["nets"][name] = (connections, use, length)
                if len(design["nets"]) != expected:
                    raise CensusError(f"NETS says {expected}, read {len(design['nets'])}")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            raise CensusError(f"{path}: no {section} section")
    if design["die"] is None or design["units"] is None:
        raise CensusError(f"{path}: no DIEAREA or UNITS")
    return design


# FLOORPLAN
class Floorplan:
    """Partitions, the spine between the pairs and the band below them, in um."""

    def __init__(self, design, masters):
        units = design["units"]
        self.units = units
        self.die = tuple(value / units for value in design["die"])
        self.partitions = {}
        for name, (master, origin, orientation) in design["components"].items():
            if classify(name, master) != "macro":
                continue
            width, height = masters[master]["size"]
            x, y = origin[0] / units, origin[1] / units
            self.partitions[name] = (x, y, x + width, y + height, master, orientation)
        if len(self.partitions) < 2:
            raise CensusError("fewer than two partitions in the DEF")
        bottoms = sorted({round(box[1], 3) for box in self.partitions.values()})
        if len(bottoms) != 2:
            raise CensusError(f"partitions stand in {len(bottoms)} rows, expected a near and a far pair")
        self.near = {name for name, box in self.partitions.items() if round(box[1], 3) == bottoms[0]}
        self.far = set(self.partitions) - self.near
        self.band_top = bottoms[0]
        centre = (self.die[0] + self.die[2]) / 2
        west = [box[2] for box in self.partitions.values() if box[2] <= centre]
        east = [box[0] for box in self.partitions.values() if box[0] >= centre]
        if not west or not east:
            raise CensusError("no partition on one side of the die's middle")
        self.spine = (max(west), min(east))
        near_top = max(self.partitions[name][3] for name in self.near)
        far_bottom = min(self.partitions[name][1] for name in self.far)
        self.channel = (near_top, far_bottom)

    def position(self, x, y):
        if y < self.band_top:
            return "south band"
        if self.spine[0] <= x <= self.spine[1]:
            return "spine"
        if self.channel[0] <= y <= self.channel[1]:
            return "channel"
        for box in self.partitions.values():
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return "over a partition"
        return "beside a partition"

    def pin_point(self, instance, pin, masters):
        x0, y0, x1, y1, master, orientation = self.partitions[instance]
        rect = masters[master]["pins"][pin]["rect"]
        if rect is None:
            raise CensusError(f"{instance}/{pin} has no shape in the LEF")
        px, py = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
        width, height = x1 - x0, y1 - y0
        if orientation in ("FN", "S"):
            px = width - px
        if orientation in ("FS", "S"):
            py = height - py
        return x0 + px, y0 + py


# NETLIST
class Netlist:
    def __init__(self, design, masters, floorplan):
        self.design = design
        self.masters = masters
        self.floorplan = floorplan
        units = design["units"]
        self.cells = {}
        for name, (master, origin, orientation) in design["components"].items():
            label = classify(name, master)
            width, height = masters[master]["size"]
            centre = (origin[0] / units + width / 2, origin[1] / units + height / 2)
            self.cells[name] = {"master": master, "class": label, "centre": centre}
        self.ports = {}
        for name, (net, direction, place) in design["pins"].items():
            self.ports[name] = {"net": net, "direction": direction, "point": (place[0] / units, place[1] / units)}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.cell_nets = collections.defaultdict(dict)
        for net, (connections, use, _) in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in self.ports:
                        raise CensusError(f"net {net}: no pin {pin}")
                    direction = self.ports[pin]["direction"]
                    if direction == "INPUT":
                        self.set_driver(net, ("port", pin, None))
                    else:
                        self.loads[net].append(("port", pin, None))
                    continue
                if instance not in self.cells:
                    raise CensusError(f"net {net}: no component {instance}")
                master = self.cells[instance]["master"]
                if pin not in masters[master]["pins"]:
                    raise CensusError(f"net {net}: {master} has no pin {pin}")
                self.cell_nets[instance][pin] = net
                direction = masters[master]["pins"][pin]["direction"]
                kind = "partition" if instance in floorplan.partitions else "cell"
                if direction == "OUTPUT":
                    self.set_driver(net, (kind, instance, pin))
                elif direction == "INPUT":
                    self.loads[net].append((kind, instance, pin))
                else:
                    raise CensusError(f"net {net}: {instance}/{pin} is {direction}")

    def set_driver(self, net, end):
        if net in self.driver:
            raise CensusError(f"net {net} has two drivers: {self.driver[net]} and {end}")
        self.driver[net] = end

    def is_repeater(self, instance):
        cell = self.cells.get(instance)
        return (cell is not None and cell["class"] != "clock tree" and instance not in self.floorplan.partitions
                and BUFFER_MASTER.match(cell["master"]) is not None)

    def input_net(self, instance):
        nets = [net for pin, net in self.cell_nets[instance].items()
                if self.masters[self.cells[instance]["master"]]["pins"][pin]["direction"] == "INPUT"]
        if len(nets) != 1:
            raise CensusError(f"buffer {instance} has {len(nets)} connected inputs")
        return nets[0]

    def output_net(self, instance):
        nets = [net for pin, net in self.cell_nets[instance].items()
                if self.masters[self.cells[instance]["master"]]["pins"][pin]["direction"] == "OUTPUT"]
        return nets[0] if nets else None

    def root(self, net):
        """The net at the head of the repeater tree that holds this net."""
        seen = set()
        while True:
            if net in seen:
                raise CensusError(f"net {net} lies on a loop of buffers")
            seen.add(net)
            end = self.driver.get(net)
            if end is None or end[0] != "cell" or not self.is_repeater(end[1]):
                return net
            net = self.input_net(end[1])

    def tree(self, root):
        """The tree's nets, repeaters and leaf loads, from its root net down."""
        nets, repeaters, leaves = [], [], []
        pending = [root]
        while pending:
            net = pending.pop()
            nets.append(net)
            for end in self.loads.get(net, []):
                if end[0] == "cell" and self.is_repeater(end[1]):
                    repeaters.append(end[1])
                    output = self.output_net(end[1])
                    if output is not None:
                        pending.append(output)
                else:
                    leaves.append(end)
        return nets, repeaters, leaves

    def point(self, end):
        kind, name, pin = end
        if kind == "port":
            return self.ports[name]["point"]
        if kind == "partition":
            return self.floorplan.pin_point(name, pin, self.masters)
        return self.cells[name]["centre"]


# GROUPS
CONTROL_MODULES = ("u_engine", "u_sequencer", "u_scrubber", "u_config", "u_regs", "u_error_log",
                   "u_rst_sync", "u_arst_sync", "rst_stretch")
BAND_MODULES = ("g_port", "g_arbiter", "u_response", "u_order")
CONTROL_PORTS = re.compile(r"^(scan_|s_axil_|err_|rst_n|aresetn|aclk|clk)")
DATA_PINS = re.compile(r"^(req_|rsp_)")


def module_of(name):
    return re.split(r"[.\\/]", name, maxsplit=1)[0]


class Grouper:
    """Puts a repeater tree in a net group from its head and its leaves.

    Named ends (ports, registers) decide. Most logic cells carry no hierarchical name, so a tree whose ends are all
    such cells takes the modules of the nearest named registers around them, searched a few cells deep, and counts
    as band logic when both kinds are found, because the crossbar's muxes take the engine's requests too. Band
    logic whose ends leave the band is counted apart from the south band."""

    def __init__(self, netlist, depth=6):
        self.netlist = netlist
        self.depth = depth
        self.memo = {}

    def named_modules(self, instance):
        if instance in self.memo:
            return self.memo[instance]
        netlist = self.netlist
        found = set()
        frontier = {instance}
        seen = {instance}
        for _ in range(self.depth):
            following = set()
            for cell in frontier:
                for pin, net in netlist.cell_nets[cell].items():
                    ends = list(netlist.loads.get(net, []))
                    if net in netlist.driver:
                        ends.append(netlist.driver[net])
                    for kind, name, _ in ends:
                        if kind == "port":
                            found.add("control" if CONTROL_PORTS.match(name) else "band")
                        elif kind == "partition" or name in seen:
                            continue
                        elif netlist.cells[name]["class"] == "flop and clock gate":
                            module = module_of(name)
                            if module in CONTROL_MODULES:
                                found.add("control")
                            elif module in BAND_MODULES:
                                found.add("band")
                        else:
                            seen.add(name)
                            following.add(name)
            if found:
                break
            frontier = following
        self.memo[instance] = found
        return found

    def side(self, end):
        kind, name, _ = end
        if kind == "port":
            return {"control" if CONTROL_PORTS.match(name) else "band"}
        cell = self.netlist.cells[name]
        module = module_of(name)
        if module in CONTROL_MODULES:
            return {"control"}
        if module in BAND_MODULES:
            return {"band"}
        if cell["class"] in ("flop and clock gate", "tie"):
            return {"control"}
        return self.named_modules(name)

    def group(self, root, leaves):
        netlist = self.netlist
        floorplan = netlist.floorplan
        head = netlist.driver.get(root)
        if head is None:
            raise CensusError(f"net {root} has no driver")
        ends = [head] + leaves
        partition_ends = [end for end in ends if end[0] == "partition"]
        if partition_ends:
            if any(not DATA_PINS.match(pin) for _, _, pin in partition_ends):
                return "control"
            if head[0] == "partition":
                return "far-pair responses" if head[1] in floorplan.far else "near pair"
            if any(end[1] in floorplan.far for end in partition_ends):
                return "far-pair requests"
            return "near pair"
        named = set()
        for end in ends:
            if end[0] == "port" or netlist.cells[end[1]]["class"] in ("flop and clock gate", "tie"):
                named |= self.side(end)
        sides = named
        if not sides:
            for end in ends:
                sides |= self.side(end)
            if "band" in sides:
                sides = {"band"}
        if "control" in sides:
            return "control"
        if "band" not in sides:
            raise CensusError(f"tree of {root} reaches no named register, port or partition")
        if all(netlist.point(end)[1] < floorplan.band_top for end in ends):
            return "south band"
        return "band logic above the band"


# CENSUS
def vt_of(master):
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    return VT_SUFFIX.get(match.group(1), match.group(1)) if match else "?"


def size_of(master):
    return master.split("_")[0]


def census(def_path, lef_paths, depth=6):
    masters = read_lef(lef_paths)
    design = read_def(def_path, masters)
    floorplan = Floorplan(design, masters)
    netlist = Netlist(design, masters, floorplan)
    grouper = Grouper(netlist, depth)

    trees = {}
    groups = {}
    for instance, cell in netlist.cells.items():
        if cell["class"] not in REPEATER_CLASSES and cell["class"] != "hold buffer":
            continue
        if not netlist.is_repeater(instance):
            raise CensusError(f"{instance} ({cell['master']}) is a {cell['class']} but no buffer or inverter")
        root = netlist.root(netlist.input_net(instance))
        if root not in trees:
            trees[root] = netlist.tree(root)
            trees[root] = trees[root] + (grouper.group(root, trees[root][2]),)
        groups[instance] = (root, trees[root][3])
    return masters, design, floorplan, netlist, trees, groups


def chains(netlist, trees, group_names):
    """Each path from a tree's head to one of its partition pins or from a partition pin to one leaf."""
    found = []
    for root, (nets, repeaters, leaves, group) in trees.items():
        if group not in group_names:
            continue
        head = netlist.driver[root]
        parent = {}
        for net in nets:
            end = netlist.driver.get(net)
            if end is not None and end[0] == "cell" and netlist.is_repeater(end[1]):
                parent[net] = end[1]
        leaf_net = {}
        for net in nets:
            for end in netlist.loads.get(net, []):
                if not (end[0] == "cell" and netlist.is_repeater(end[1])):
                    leaf_net[end] = net
        for leaf in leaves:
            if head[0] != "partition" and leaf[0] != "partition":
                continue
            path = []
            net = leaf_net[leaf]
            while net in parent:
                path.append(parent[net])
                net = netlist.input_net(parent[net])
            path.reverse()
            points = [netlist.point(head)] + [netlist.cells[name]["centre"] for name in path] + [netlist.point(leaf)]
            hops = [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])]
            found.append({"group": group, "head": head, "leaf": leaf, "repeaters": path, "hops": hops})
    return found


def quantiles(values):
    if not values:
        return None
    ordered = sorted(values)
    pick = lambda fraction: ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]  # noqa: E731
    return ordered[0], pick(0.25), statistics.median(ordered), pick(0.75), ordered[-1], statistics.fmean(ordered)


def read_layer_rc(path):
    layers = {}
    estimate = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            match = re.match(r"\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                estimate = (float(match.group(1)), float(match.group(2)))
    if not layers or estimate is None:
        raise CensusError(f"{path}: no set_layer_rc or no set_wire_rc -signal")
    return layers, estimate


# REPORT
def table(out, title, header, rows):
    out.append("")
    out.append(title)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    line = lambda row: "  ".join(  # noqa: E731
        str(value).ljust(width) if index == 0 else str(value).rjust(width)
        for index, (value, width) in enumerate(zip(row, widths)))
    out.append(line(header))
    for row in rows:
        out.append(line(row))


def report(options):
    masters, design, floorplan, netlist, trees, groups = census(options.def_file, options.lef, options.depth)
    out = []
    units = design["units"]
    out.append(f"def {options.def_file}")
    out.append(f"die {floorplan.die[2]:.3f} x {floorplan.die[3]:.3f} um, band top {floorplan.band_top:.3f} um, "
               f"spine x {floorplan.spine[0]:.3f} to {floorplan.spine[1]:.3f} um, "
               f"channel y {floorplan.channel[0]:.3f} to {floorplan.channel[1]:.3f} um")
    out.append("near pair " + " ".join(sorted(floorplan.near)) + ", far pair " + " ".join(sorted(floorplan.far)))

    # classes
    counts = collections.Counter(cell["class"] for cell in netlist.cells.values())
    rows = [[label, counts[label]] for label in sorted(counts, key=lambda label: -counts[label])]
    placed = sum(count for label, count in counts.items()
                 if label not in ("filler and decap", "tap and endcap", "macro"))
    table(out, "CLASSES", ["class", "cells"], rows + [["placed cells", placed]])

    # registers by position
    grid = collections.Counter()
    for instance, cell in netlist.cells.items():
        if cell["class"] != "flop and clock gate":
            continue
        module = module_of(instance)
        side = "band logic" if module in BAND_MODULES else "control"
        grid[side, floorplan.position(*cell["centre"])] += 1
    rows = [[side] + [grid[side, position] for position in POSITIONS] for side in ("band logic", "control")]
    table(out, "FLOPS AND CLOCK GATES BY POSITION", ["modules"] + list(POSITIONS), rows)
    heights = [cell["centre"][1] for instance, cell in netlist.cells.items()
               if cell["class"] == "flop and clock gate" and module_of(instance) in BAND_MODULES]
    spread = quantiles(heights)
    out.append(f"band-logic registers, y um: min {spread[0]:.1f} q1 {spread[1]:.1f} median {spread[2]:.1f} "
               f"q3 {spread[3]:.1f} max {spread[4]:.1f}")

    # groups by position
    for label in REPEATER_CLASSES + ("hold buffer",):
        grid = collections.Counter()
        for instance, (root, group) in groups.items():
            if netlist.cells[instance]["class"] != label:
                continue
            grid[group, floorplan.position(*netlist.cells[instance]["centre"])] += 1
        rows = []
        for group in GROUPS:
            rows.append([group] + [grid[group, position] for position in POSITIONS]
                        + [sum(grid[group, position] for position in POSITIONS)])
        rows.append(["all"] + [sum(grid[group, position] for group in GROUPS) for position in POSITIONS]
                    + [sum(grid.values())])
        table(out, f"GROUPS AND POSITIONS: {label}", ["group"] + list(POSITIONS) + ["all"], rows)

    # layers
    for title, wanted in (("repeated trees", True), ("unrepeated trees", False)):
        per_group = collections.defaultdict(collections.Counter)
        tree_count = collections.Counter()
        for root, (nets, repeaters, leaves, group) in trees.items():
            kinds = {netlist.cells[name]["class"] for name in repeaters}
            if bool(kinds & set(REPEATER_CLASSES)) != wanted:
                continue
            tree_count[group] += 1
            for net in nets:
                per_group[group].update(design["nets"][net][2])
        layers = sorted({layer for counter in per_group.values() for layer in counter}, key=lambda name: int(name[1:]))
        rows = []
        for group in GROUPS:
            total = sum(per_group[group].values())
            rows.append([group, tree_count[group]] + [f"{per_group[group][layer] / units:.0f}" for layer in layers]
                        + [f"{total / units:.0f}"])
        table(out, f"ROUTED LENGTH PER LAYER, um: {title}", ["group", "trees"] + layers + ["all"], rows)

    # spacing
    found = chains(netlist, trees, ("far-pair requests", "far-pair responses", "near pair"))
    rows = []
    for group in ("far-pair requests", "far-pair responses", "near pair"):
        mine = [chain for chain in found if chain["group"] == group]
        if not mine:
            rows.append([group, 0] + ["n/a"] * 6)
            continue
        counts_per_chain = [sum(1 for name in chain["repeaters"]
                                if netlist.cells[name]["class"] in REPEATER_CLASSES) for chain in mine]
        inner = [hop for chain in mine for hop in chain["hops"][1:-1]]
        lengths = [sum(chain["hops"]) for chain in mine]
        spacing = quantiles(inner)
        rows.append([group, len(mine), f"{statistics.fmean(counts_per_chain):.1f}", max(counts_per_chain),
                     f"{statistics.median(lengths):.0f}", f"{max(lengths):.0f}",
                     "n/a" if spacing is None else f"{spacing[2]:.1f}",
                     "n/a" if spacing is None else f"{spacing[0]:.1f}/{spacing[1]:.1f}/{spacing[3]:.1f}/{spacing[4]:.1f}"])
    table(out, "CHAINS: repeaters per chain, chain length (um, head to pin), spacing between successive repeaters (um)",
          ["group", "chains", "mean", "max", "length median", "length max", "spacing median",
           "min/q1/q3/max"], rows)

    histogram = collections.Counter()
    for chain in found:
        if chain["group"] == "near pair":
            continue
        for hop in chain["hops"][1:-1]:
            histogram[min(int(hop // 10) * 10, 100)] += 1
    rows = [[f"{bin_start}-{bin_start + 10}" if bin_start < 100 else "100 and up", histogram[bin_start]]
            for bin_start in range(0, 110, 10)]
    table(out, "SPACING ON FAR-PAIR CHAINS, um", ["spacing", "hops"], rows)

    kinds = collections.Counter()
    for instance, (root, group) in groups.items():
        if group in ("far-pair requests", "far-pair responses") and netlist.cells[instance]["class"] in REPEATER_CLASSES:
            master = netlist.cells[instance]["master"]
            kinds[size_of(master), vt_of(master)] += 1
    rows = [[size, vt, count] for (size, vt), count in sorted(kinds.items(), key=lambda item: -item[1])]
    table(out, "FAR-PAIR REPEATERS BY CELL AND VT", ["cell", "vt", "repeaters"], rows)

    if options.rc:
        layers, estimate = read_layer_rc(options.rc)
        rows = [[layer, f"{resistance * 1000:.1f}", f"{capacitance:.3f}",
                 f"{resistance * 1000 * capacitance:.2f}"]
                for layer, (resistance, capacitance) in layers.items() if capacitance > 1e-6]
        rows.append(["estimate", f"{estimate[0] * 1000:.1f}", f"{estimate[1]:.3f}",
                     f"{estimate[0] * 1000 * estimate[1]:.2f}"])
        table(out, "WIRE RC: ohm/um, fF/um, rc in fs/um2", ["layer", "r", "c", "rc"], rows)

    # hold buffers
    fed = collections.Counter()
    for instance, (root, group) in groups.items():
        if netlist.cells[instance]["class"] != "hold buffer":
            continue
        _, repeaters, leaves, _ = trees[root]
        downstream = below(netlist, instance)
        feeds = sorted({end_kind(netlist, end) for end in downstream})
        head = netlist.driver[root]
        fed[start_kind(netlist, head, 100), " and ".join(feeds)] += 1
    rows = [[source, feeds, count] for (source, feeds), count in sorted(fed.items(), key=lambda item: -item[1])]
    table(out, "HOLD BUFFERS: from, feeds", ["from", "feeds", "buffers"], rows + [["all", "", sum(fed.values())]])

    if options.arrivals:
        arrival_table(out, options.arrivals, netlist, groups)

    text = "\n".join(out) + "\n"
    if options.output:
        Path(options.output).write_text(text)
    else:
        sys.stdout.write(text)


def arrival_table(out, path, netlist, groups):
    """Clock arrival of the request registers against the mean, from the clock-arrival measurement's table."""
    header = {}
    registers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if line.startswith("#"):
                parts = line[1:].split()
                header[parts[0]] = parts[1:]
            elif words[0] == "port":
                continue
            elif len(words) in (6, 8):
                arrival, minus_mean, distance = (float(value) for value in words[3:6])
                slacks = [float(value) for value in words[6:8]] or [math.inf, math.inf]
                entry = registers.setdefault(words[1], [arrival, minus_mean, distance] + slacks)
                entry[2] = min(entry[2], distance)
                entry[3] = min(entry[3], slacks[0])
                entry[4] = min(entry[4], slacks[1])
            else:
                raise CensusError(f"{path}:{number}: cannot read line")
    if "mean_clock_arrival" not in header or not registers:
        raise CensusError(f"{path}: no mean arrival or no register")
    # The slack columns are worst over each register's pins, setup and hold at the libraries the table names.
    slack_names = []
    if all(value[3] != math.inf for value in registers.values()):
        libraries = " ".join(header.get("libraries", ["?"]))
        slack_names = [f"setup slack ({libraries})", f"hold slack ({libraries})"]
    padded = set()
    for instance, (root, group) in groups.items():
        if netlist.cells[instance]["class"] != "hold buffer":
            continue
        for kind, name, pin in below(netlist, instance):
            if kind == "cell":
                padded.add(re.sub(r"\\(.)", r"\1", name))
    rows = []
    for label, chosen in (("all request registers", registers),
                          ("behind a hold buffer", {name: value for name, value in registers.items() if name in padded}),
                          ("without one", {name: value for name, value in registers.items() if name not in padded})):
        if not chosen:
            rows.append([label, 0] + ["n/a"] * (6 + len(slack_names)))
            continue
        offsets = quantiles([value[1] for value in chosen.values()])
        distances = quantiles([value[2] for value in chosen.values()])
        worst = [f"{min(value[3 + index] for value in chosen.values()):+.1f}" for index in range(len(slack_names))]
        rows.append([label, len(chosen), f"{offsets[0]:+.1f}", f"{offsets[2]:+.1f}", f"{offsets[4]:+.1f}",
                     f"{distances[0]:.0f}", f"{distances[2]:.0f}", f"{distances[4]:.0f}"] + worst)
    out.append("")
    out.append(f"mean clock arrival over the top's registers {float(header['mean_clock_arrival'][0]):.1f} ps, "
               f"reference pin {' '.join(header.get('reference_pin', ['?']))}")
    table(out, "REQUEST REGISTERS: clock arrival less the mean (ps), distance from the port's pin (um)",
          ["registers", "count", "min", "median", "max", "distance min", "median", "max"] + slack_names, rows)


def below(netlist, instance):
    leaves = []
    pending = [netlist.output_net(instance)]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        for end in netlist.loads.get(net, []):
            if end[0] == "cell" and netlist.is_repeater(end[1]):
                pending.append(netlist.output_net(end[1]))
            else:
                leaves.append(end)
    return leaves


def end_kind(netlist, end):
    kind, name, pin = end
    if kind == "port":
        return "port"
    if kind == "partition":
        return "partition input"
    if netlist.cells[name]["class"] == "flop and clock gate":
        if pin in ("SI",):
            return "scan input"
        if pin in ("D",):
            return "flop D"
        return f"flop {pin}"
    return "other logic"


def start_kind(netlist, end, depth):
    """The kinds of timing start behind a tree's head, searched back through logic."""
    found = set()
    frontier = [end]
    seen = set()
    for _ in range(depth + 1):
        following = []
        for item in frontier:
            label = source_kind(netlist, item)
            if label != "logic":
                found.add(label)
                continue
            name = item[1]
            if name in seen:
                continue
            seen.add(name)
            master = netlist.cells[name]["master"]
            for pin, net in netlist.cell_nets[name].items():
                if netlist.masters[master]["pins"][pin]["direction"] == "INPUT" and net in netlist.driver:
                    following.append(netlist.driver[net])
        frontier = following
        if not frontier:
            break
    if frontier:
        found.add("deep logic")
    return " and ".join(sorted(found)) if found else "constant"


def source_kind(netlist, end):
    kind, name, pin = end
    if kind == "port":
        if re.match(r"^c\d+_req_", name):
            return "request input"
        return "other input"
    if kind == "partition":
        return "partition output"
    label = netlist.cells[name]["class"]
    if label == "flop and clock gate":
        return "register"
    if label == "tie":
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="cell or partition LEF (repeat)")
    parser.add_argument("--rc", help="the platform's setRC.tcl")
    parser.add_argument("--arrivals", help="table of the clock-arrival measurement")
    parser.add_argument("--depth", type=int, default=6, help="cells searched around an unnamed logic cell")
    parser.add_argument("--output", help="report file (standard output by default)")
    options = parser.parse_args()
    try:
        report(options)
    except (OSError, ValueError, CensusError) as error:
        print(f"repair_census: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
