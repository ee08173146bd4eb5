#!/usr/bin/env python3
import argparse
import csv
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")

# Direction that each own-frame edge faces after a DEF orientation.
FACING = {
    "N": {"north": "north", "east": "east", "south": "south", "west": "west"},
    "S": {"north": "south", "east": "west", "south": "north", "west": "east"},
    "W": {"north": "west", "east": "north", "south": "east", "west": "south"},
    "E": {"north": "east", "east": "south", "south": "west", "west": "north"},
    "FN": {"north": "north", "east": "west", "south": "south", "west": "east"},
    "FS": {"north": "south", "east": "east", "south": "north", "west": "west"},
    "FW": {"north": "east", "east": "north", "south": "west", "west": "south"},
    "FE": {"north": "west", "east": "south", "south": "east", "west": "north"},
}

TOP_INTERFACES = (
    (r"c([0-3])_req_", "client {} request"),
    (r"c([0-3])_rsp_", "client {} response"),
    (r"s_axil_", "control port"),
    (r"err_", "error outputs"),
    (r"scan_(en|in|out)\b", "scan"),
    (r"(clk|aclk)$", "clock"),
    (r"(rst_n|aresetn)$", "reset"),
)
BANK_INTERFACES = (
    (r"req_", "request"),
    (r"rsp_", "response"),
    (r"scan_(en|in|out)\b", "scan"),
    (r"clk$", "clock"),
    (r"rst_n$", "reset"),
)


class Failure(Exception):
    pass


def interface_of(name, table):
    for pattern, label in table:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    raise Failure(f"pin {name} belongs to no known interface")


# NETLIST PORTS
# The synthesized netlist declares the ports with plain numeric ranges, and sign-off proves its port bits
# equal to the RTL's, so no package parameter has to be resolved here.
def netlist_ports(path, module):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    ports = {}
    inside = False
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            line = line.split("//")[0].strip()
            if not inside:
                if re.match(rf"module\s+{re.escape(module)}\s*\(", line):
                    inside = True
                    statement = line
                continue
            if line.startswith("endmodule"):
                break
            statement += " " + line
            if ";" not in line:
                continue
            for part in statement.split(";")[:-1]:
                match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$",
                                 part)
                if not match:
                    continue
                direction = match.group(1).upper()
                for base in match.group(5).split(","):
                    base = base.strip()
                    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", base):
                        raise Failure(f"{path}: cannot read port declaration '{part.strip()}'")
                    if match.group(2):
                        left, right = int(match.group(3)), int(match.group(4))
                        for bit in range(min(left, right), max(left, right) + 1):
                            ports[f"{base}[{bit}]"] = direction
                    else:
                        ports[base] = direction
            statement = statement.split(";")[-1]
    if not inside:
        raise Failure(f"{path} holds no module {module}")
    if not ports:
        raise Failure(f"{path}: module {module} declares no ports")
    return ports


# DEF READER
def tokens_of(text):
    return re.findall(r'"[^"]*"|\(|\)|[^\s()]+', text)


def point(tokens, index, where):
    try:
        if tokens[index] != "(" or tokens[index + 3] != ")":
            raise ValueError
        return int(tokens[index + 1]), int(tokens[index + 2])
    except (IndexError, ValueError):
        raise Failure(f"{where}: expected a point '( x y )'") from None


def statements(lines, path, first_number, end):
    pending = []
    start = None
    for number, line in lines:
        text = line.split("#")[0]
        words = tokens_of(text)
        if not words:
            continue
        if not pending and words[:2] == ["END", end]:
            return
        if start is None:
            start = number
        pending.extend(words)
        if pending[-1] == ";":
            yield start, pending[:-1]
            pending = []
            start = None
        elif ";" in pending:
            raise Failure(f"{path}:{number}: text after ';'")
    raise Failure(f"{path}: END {end} is missing (section from line {first_number})")


def parse_component(tokens, where):
    if len(tokens) < 3 or tokens[0] != "-":
        raise Failure(f"{where}: cannot parse component")
    name, cell = tokens[1], tokens[2]
    placement = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Failure(f"{where}: cannot parse component {name} at '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            x, y = point(tokens, index, where)
            orient = tokens[index + 4] if index + 4 < len(tokens) else ""
            if orient not in FACING:
                raise Failure(f"{where}: component {name} has orientation '{orient}'")
            placement = (keyword, x, y, orient)
            index += 5
        elif keyword == "UNPLACED":
            placement = ("UNPLACED", 0, 0, "N")
        elif keyword in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION", "MASKSHIFT", "GENERATE", "PROPERTY",
                         "HALO", "ROUTEHALO"):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise Failure(f"{where}: unknown keyword '{keyword}' in component {name}")
    return name, cell, placement


def parse_pin(tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Failure(f"{where}: cannot parse pin")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Failure(f"{where}: cannot parse pin {pin['name']} at '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            if pin["direction"] not in ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU"):
                raise Failure(f"{where}: pin {pin['name']} has direction '{pin['direction']}'")
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA", "FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            if keyword == "LAYER":
                layer = tokens[index]
                index += 1
                while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                x1, y1 = point(tokens, index, where)
                x2, y2 = point(tokens, index + 4, where)
                port["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 8
            elif keyword in ("POLYGON", "VIA"):
                port["shapes"].append((keyword, None, None, None, None))
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                x, y = point(tokens, index, where)
                orient = tokens[index + 4] if index + 4 < len(tokens) else ""
                if orient not in FACING:
                    raise Failure(f"{where}: pin {pin['name']} has orientation '{orient}'")
                port["placement"] = (x, y, orient)
                index += 5
        elif keyword in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") or keyword.startswith("ANTENNA"):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise Failure(f"{where}: unknown keyword '{keyword}' in pin {pin['name']}")
    return pin


def read_def(path, design, need_components):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    result = {"units": None, "die": None, "components": {}, "pins": None}
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = tokens_of(line.split("#")[0])
            if not words:
                continue
            where = f"{path}:{number}"
            head = words[0]
            if head == "DESIGN":
                if words != ["DESIGN", design, ";"]:
                    raise Failure(f"{where}: expected 'DESIGN {design} ;'")
            elif head == "BUSBITCHARS":
                if words != ["BUSBITCHARS", '"[]"', ";"]:
                    raise Failure(f"{where}: bus bits must be written with []")
            elif head == "UNITS":
                if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                    raise Failure(f"{where}: cannot parse UNITS")
                result["units"] = int(words[3])
            elif head == "DIEAREA":
                if len(words) != 10 or words[-1] != ";":
                    raise Failure(f"{where}: the die area must be a rectangle of two points")
                x1, y1 = point(words, 1, where)
                x2, y2 = point(words, 5, where)
                result["die"] = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            elif head == "COMPONENTS" and need_components:
                declared = int(words[1])
                for start, tokens in statements(lines, path, number, "COMPONENTS"):
                    name, cell, placement = parse_component(tokens, f"{path}:{start}")
                    result["components"][name] = (cell, placement)
                if len(result["components"]) != declared:
                    raise Failure(f"{path}: COMPONENTS declares {declared}, the section holds "
                                  f"{len(result['components'])}")
            elif head == "PINS":
                declared = int(words[1])
                result["pins"] = []
                for start, tokens in statements(lines, path, number, "PINS"):
                    pin = parse_pin(tokens, f"{path}:{start}")
                    pin["line"] = start
                    result["pins"].append(pin)
                if len(result["pins"]) != declared:
                    raise Failure(f"{path}: PINS declares {declared}, the section holds {len(result['pins'])}")
            if result["pins"] is not None and (result["components"] or not need_components):
                break
    for key, label in (("units", "UNITS"), ("die", "DIEAREA"), ("pins", "PINS")):
        if result[key] is None:
            raise Failure(f"{path} has no {label}")
    if need_components and not result["components"]:
        raise Failure(f"{path} has no COMPONENTS")
    return result


# GEOMETRY
def orient_offset(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def pin_box(pin, path):
    where = f"{path}:{pin['line']}"
    shapes = [shape for port in pin["ports"] for shape in port["shapes"]]
    if len(pin["ports"]) != 1 or len(shapes) != 1:
        raise Failure(f"{where}: pin {pin['name']} has {len(pin['ports'])} ports and {len(shapes)} shapes, "
                      f"one of each is expected")
    layer, x1, y1, x2, y2 = shapes[0]
    if x1 is None:
        raise Failure(f"{where}: pin {pin['name']} is a {layer}, a LAYER rectangle is expected")
    placement = pin["ports"][0]["placement"]
    if placement is None:
        raise Failure(f"{where}: pin {pin['name']} is not placed")
    x, y, orient = placement
    ax, ay = orient_offset(orient, x1, y1)
    bx, by = orient_offset(orient, x2, y2)
    return layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def edge_of(box, die):
    touched = [edge for edge, hit in (("north", box[3] == die[3]), ("east", box[2] == die[2]),
                                       ("south", box[1] == die[1]), ("west", box[0] == die[0])) if hit]
    inside = die[0] <= box[0] and box[2] <= die[2] and die[1] <= box[1] and box[3] <= die[3]
    return touched[0] if inside and len(touched) == 1 else None


def place_point(doubled, die, placement):
    _, origin_x, origin_y, orient = placement
    width, height = 2 * (die[2] - die[0]), 2 * (die[3] - die[1])
    x, y = doubled[0] - 2 * die[0], doubled[1] - 2 * die[1]
    mapped = {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]
    return 2 * origin_x + mapped[0], 2 * origin_y + mapped[1]


# Positions are kept in half database units, so that every pin centre stays a whole number.
def microns(doubled, units):
    return f"{doubled / (2 * units):.4f}"


# PIN TABLES
def signal_pins(layout, ports, path, problems):
    found = {}
    supplies = []
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin["name"])
            continue
        if pin["name"] in found:
            problems.append(f"{path}: pin {pin['name']} is written twice")
        found[pin["name"]] = pin
    for name, direction in ports.items():
        if name not in found:
            problems.append(f"{path}: port {name} of the netlist has no pin")
        elif found[name]["direction"] != direction:
            problems.append(f"{path}: pin {name} is {found[name]['direction']}, the netlist has {direction}")
    for name in found:
        if name not in ports:
            problems.append(f"{path}: pin {name} is no port of the netlist")
    return found, supplies


def describe(pin, layout, path, problems, interfaces):
    try:
        layer, box = pin_box(pin, path)
        interface = interface_of(pin["name"], interfaces)
    except Failure as error:
        problems.append(str(error))
        return None
    die = layout["die"]
    edge = edge_of(box, die)
    if edge is None:
        problems.append(f"{path}:{pin['line']}: pin {pin['name']} on {layer} is off every edge of the die")
        return None
    along = (box[2] - box[0]) if edge in ("north", "south") else (box[3] - box[1])
    across = (box[3] - box[1]) if edge in ("north", "south") else (box[2] - box[0])
    return {
        "name": pin["name"], "interface": interface, "direction": pin["direction"].lower(), "edge": edge,
        "layer": layer, "centre": (box[0] + box[2], box[1] + box[3]), "width": 2 * along, "depth": 2 * across,
    }


def shown(path):
    path = Path(path).absolute()
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Pin lists of the top and the partition from the release DEFs (after the ECO).")
    parser.add_argument("out", type=Path, help="folder for the CSV files and the summary")
    parser.add_argument("--top-def", type=Path, default=ROOT / "build/ocm/eco/ocm.def")
    parser.add_argument("--bank-def", type=Path, default=ROOT / "build/ocm_bank/eco/ocm_bank.def")
    parser.add_argument("--top-netlist", type=Path, default=ROOT / "build/ocm/synth/ocm.v")
    parser.add_argument("--bank-netlist", type=Path, default=ROOT / "build/ocm_bank/synth/ocm_bank.v")
    args = parser.parse_args()

    outputs = [args.out / name for name in ("ocm_pins.csv", "ocm_bank_pins.csv", "summary.txt")]
    for output in outputs:
        output.unlink(missing_ok=True)

    # READ
    top_ports = netlist_ports(args.top_netlist, "ocm")
    bank_ports = netlist_ports(args.bank_netlist, "ocm_bank")
    top = read_def(args.top_def, "ocm", True)
    bank = read_def(args.bank_def, "ocm_bank", False)
    if top["units"] != bank["units"]:
        raise Failure(f"the DEFs use {top['units']} and {bank['units']} units per micron")
    units = top["units"]

    problems = []
    top_found, top_supplies = signal_pins(top, top_ports, args.top_def, problems)
    bank_found, bank_supplies = signal_pins(bank, bank_ports, args.bank_def, problems)

    placements = {}
    for name in BANKS:
        if name not in top["components"]:
            problems.append(f"{shown(args.top_def)}: component {name} is missing")
            continue
        cell, placement = top["components"][name]
        if cell != "ocm_bank":
            problems.append(f"{shown(args.top_def)}: component {name} is a {cell}, not an ocm_bank")
        elif placement is None or placement[0] == "UNPLACED":
            problems.append(f"{shown(args.top_def)}: component {name} is not placed")
        else:
            placements[name] = placement

    # TOP PINS
    top_rows = []
    for name in top_ports:
        if name in top_found:
            row = describe(top_found[name], top, args.top_def, problems, TOP_INTERFACES)
            if row:
                top_rows.append(row)

    # PARTITION PINS
    bank_rows = []
    for name in bank_ports:
        if name in bank_found:
            row = describe(bank_found[name], bank, args.bank_def, problems, BANK_INTERFACES)
            if row:
                bank_rows.append(row)

    if problems:
        for problem in problems:
            print(f"pin_list: {problem}", file=sys.stderr)
        raise Failure(f"{len(problems)} problems, no pin list written")

    # WRITE
    args.out.mkdir(parents=True, exist_ok=True)
    with open(outputs[0], "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "interface", "direction", "edge", "layer", "x_um", "y_um", "width_um", "depth_um"])
        for row in top_rows:
            writer.writerow([row["name"], row["interface"], row["direction"], row["edge"], row["layer"],
                             microns(row["centre"][0], units), microns(row["centre"][1], units),
                             microns(row["width"], units), microns(row["depth"], units)])

    with open(outputs[1], "w", newline="") as handle:
        writer = csv.writer(handle)
        header = ["name", "interface", "direction", "edge", "layer", "x_um", "y_um", "width_um", "depth_um"]
        for instance in BANKS:
            header += [f"{instance}_x_um", f"{instance}_y_um", f"{instance}_edge"]
        writer.writerow(header)
        for row in bank_rows:
            line = [row["name"], row["interface"], row["direction"], row["edge"], row["layer"],
                    microns(row["centre"][0], units), microns(row["centre"][1], units),
                    microns(row["width"], units), microns(row["depth"], units)]
            for instance in BANKS:
                x, y = place_point(row["centre"], bank["die"], placements[instance])
                line += [microns(x, units), microns(y, units), FACING[placements[instance][3]][row["edge"]]]
            writer.writerow(line)

    # SUMMARY
    def counts(rows, key):
        return ", ".join(f"{value} {count}" for value, count in sorted(Counter(row[key] for row in rows).items()))

    die = top["die"]
    summary = [
        f"top ocm: {shown(args.top_def)} (sha256 {sha256(args.top_def)[:12]})",
        f"  die {microns(2 * (die[2] - die[0]), units)} x {microns(2 * (die[3] - die[1]), units)} um, "
        f"{len(top_rows)} signal pins, ports from {shown(args.top_netlist)}",
        f"  supply pins, not listed: {', '.join(top_supplies) or 'none'}",
        f"  per edge: {counts(top_rows, 'edge')}",
        f"  per layer: {counts(top_rows, 'layer')}",
        f"  per interface: {counts(top_rows, 'interface')}",
        f"partition ocm_bank: {shown(args.bank_def)} (sha256 {sha256(args.bank_def)[:12]})",
        f"  die {microns(2 * (bank['die'][2] - bank['die'][0]), units)} x "
        f"{microns(2 * (bank['die'][3] - bank['die'][1]), units)} um, "
        f"{len(bank_rows)} signal pins, ports from {shown(args.bank_netlist)}",
        f"  supply pins, not listed: {', '.join(bank_supplies) or 'none'}",
        f"  per edge: {counts(bank_rows, 'edge')}",
        f"  per layer: {counts(bank_rows, 'layer')}",
        f"  per interface: {counts(bank_rows, 'interface')}",
    ]
    for instance in BANKS:
        status, x, y, orient = placements[instance]
        facing = Counter(FACING[orient][row["edge"]] for row in bank_rows)
        summary.append(f"  {instance}: {status} at ({microns(2 * x, units)}, {microns(2 * y, units)}) um, {orient}, "
                       f"pins face {', '.join(f'{edge} {count}' for edge, count in sorted(facing.items()))}")
    outputs[2].write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"pin_list: FAIL {error}", file=sys.stderr)
        sys.exit(1)
