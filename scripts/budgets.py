#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
import textwrap
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_list import Failure, TOP_INTERFACES, interface_of, netlist_ports

ROOT = Path(__file__).resolve().parent.parent
SPEC = ROOT / "doc/specification.rst"
SPEC_TITLE = "Platinum-OCM specification"
LEVELS = {
    "ocm_bank": {"sdc": "constraints/ocm_bank_func.sdc", "config": "signoff/ocm_bank.toml",
                 "limits": "signoff/ocm_bank.limits.toml", "def": "build/ocm_bank/eco/ocm_bank.def",
                 "netlist": "build/ocm_bank/synth/ocm_bank.v", "report": "build/signoff/ocm_bank/report.json",
                 "flow_log": "build/ocm_bank/pnr/logs/asap7/ocm_bank/spares/6_report.log"},
    "ocm": {"sdc": "constraints/ocm_func.sdc", "config": "signoff/ocm.toml", "limits": "signoff/ocm.limits.toml",
            "def": "build/ocm/eco/ocm.def", "netlist": "build/ocm/synth/ocm.v",
            "report": "build/signoff/ocm/report.json",
            "flow_log": "build/ocm/pnr/logs/asap7/ocm/spares/6_report.log"},
}
IGNORED_COMMANDS = {"set_timing_derate", "set_driving_cell", "set_load", "set_propagated_clock", "if",
                    "set_case_analysis"}


def read(path):
    path = ROOT / path
    if not path.is_file():
        raise Failure(f"{path.relative_to(ROOT)} is missing")
    return path.read_text()


def number(text):
    value = float(text)
    return int(value) if value == int(value) else value


def ps(value):
    if value is None:
        return "none"
    return f"{value:.1f}".rstrip("0").rstrip(".") if isinstance(value, float) else str(value)


# TCL WORDS
def split_words(text, where):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        if text.startswith("{*}", index):
            index += 3
        depth = 0
        while index < len(text):
            char = text[index]
            if char in "{[":
                depth += 1
            elif char in "}]":
                depth -= 1
                if depth < 0:
                    raise Failure(f"{where}: unbalanced '{char}'")
            elif char.isspace() and depth == 0:
                break
            index += 1
        words.append(text[start:index])
    return words


def tcl_commands(path):
    commands = []
    pending = ""
    start = 0
    for line_number, line in enumerate(read(path).splitlines(), 1):
        if not pending and (not line.strip() or line.strip().startswith("#")):
            continue
        if not pending:
            start = line_number
        pending += line + "\n"
        opened = sum(pending.count(char) for char in "{[") - sum(pending.count(char) for char in "}]")
        if opened == 0:
            commands.append((f"{path}:{start}", split_words(pending.strip(), f"{path}:{start}")))
            pending = ""
    if pending:
        raise Failure(f"{path}:{start}: command is not closed")
    return commands


def glob_regex(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))


def match_ports(patterns, ports):
    chosen = []
    for pattern in patterns:
        regex = glob_regex(pattern)
        hits = [name for name in ports if regex.fullmatch(name) or regex.fullmatch(name.split("[")[0])]
        if not hits:
            raise Failure(f"get_ports {pattern} matches no port")
        chosen.extend(hit for hit in hits if hit not in chosen)
    return chosen


# SDC
class Constraints:
    def __init__(self, ports):
        self.ports = ports
        self.variables = {}
        self.periods = {}
        self.uncertainty = {}
        self.delays = {}
        self.max_delay = {}
        self.hold_cut = set()
        self.sources = []

    def value(self, word, where):
        if word.startswith("{*}"):
            return self.value(word[3:], where)
        if word.startswith("$"):
            if word[1:] not in self.variables:
                raise Failure(f"{where}: variable {word} is not set")
            return self.variables[word[1:]]
        if word.startswith("[") and word.endswith("]"):
            inner = split_words(word[1:-1], where)
            items = split_words(" ".join(inner[1:]).strip("{}"), where) if len(inner) > 1 else []
            if inner[0] == "get_ports":
                return ("ports", match_ports([item.strip("{}") for item in items], self.ports))
            if inner[0] == "get_clocks":
                return ("clocks", [item.strip("{}") for item in items])
            if inner[0] == "at_mean_arrival":
                return ("clock", inner[1])
            return ("other", word)
        if word.startswith("{") and word.endswith("}"):
            return word[1:-1]
        return word

    def read(self, path):
        self.sources.append(path)
        for where, words in tcl_commands(path):
            command = words[0]
            if command == "set":
                self.variables[words[1]] = self.value(words[2], where)
            elif command == "source":
                if not words[1].startswith("/"):
                    self.read(words[1])
            elif command == "create_clock":
                options = dict(zip(words[1:-1:2], words[2:-1:2]))
                self.periods[options["-name"]] = number(options["-period"])
            elif command == "set_clock_uncertainty":
                kind, amount, clocks = words[1], number(words[2]), self.value(words[3], where)
                for clock in clocks[1]:
                    self.uncertainty[(clock, kind)] = amount
            elif command in ("set_input_delay", "set_output_delay"):
                self.delay(command, words[1:], where)
            elif command == "set_max_delay":
                amount = number([word for word in words[1:] if re.fullmatch(r"[\d.]+", word)][0])
                target = self.value(words[words.index("-from") + 1], where)
                for port in target[1]:
                    self.max_delay[port] = amount
            elif command == "set_false_path":
                if "-hold" not in words:
                    raise Failure(f"{where}: only hold false paths are read")
                for port in self.value(words[words.index("-from") + 1], where)[1]:
                    self.hold_cut.add(port)
            elif command not in IGNORED_COMMANDS:
                raise Failure(f"{where}: cannot read command {command}")

    def delay(self, command, words, where):
        arguments = []
        for word in words:
            resolved = self.value(word, where)
            if word.startswith("{*}") and isinstance(resolved, tuple) and resolved[0] == "clock":
                arguments += ["-clock", resolved[1]]
            elif word.startswith("{*}"):
                raise Failure(f"{where}: cannot expand {word}")
            else:
                arguments.append(resolved)
        clock, bound, amount, target = None, None, None, None
        index = 0
        while index < len(arguments):
            argument = arguments[index]
            if argument == "-clock":
                clock = arguments[index + 1]
                index += 2
            elif argument in ("-max", "-min"):
                bound, amount = argument[1:], number(arguments[index + 1])
                index += 2
            elif isinstance(argument, tuple) and argument[0] == "ports":
                target = argument[1]
                index += 1
            else:
                raise Failure(f"{where}: cannot read {command} argument {argument}")
        if clock is None or bound is None or target is None:
            raise Failure(f"{where}: {command} needs a clock, -max or -min and ports")
        kind = "input" if command == "set_input_delay" else "output"
        for port in target:
            self.delays.setdefault(port, {})[(kind, bound)] = (clock, amount)


# SPECIFICATION
def spec_section(lines, title, underline):
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and set(lines[index + 1].strip()) == {underline}:
            body = []
            for line_index in range(index + 2, len(lines) - 1):
                following = lines[line_index + 1].strip()
                if lines[line_index].strip() and following and set(following) <= set("=-~^") \
                        and len(following) >= len(lines[line_index].strip()) \
                        and "=-~^".index(following[0]) <= "=-~^".index(underline):
                    break
                body.append(lines[line_index])
            return body
    raise Failure(f'the document "{SPEC_TITLE}" has no section "{title}"')


def spec_table(body, title):
    borders = [index for index, line in enumerate(body) if line.strip() and set(line.strip()) <= {"=", " "}]
    if len(borders) < 3:
        raise Failure(f'the section "{title}" of "{SPEC_TITLE}" holds no table')
    starts = [match.start() for match in re.finditer(r"=+", body[borders[0]])]
    rows = []
    for line in body[borders[1] + 1:borders[2]]:
        cells = [line[start:next_start].strip() for start, next_start in zip(starts, starts[1:] + [None])]
        if cells[0] or not rows:
            rows.append(cells)
        else:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
    return rows


def first_number(text, where):
    match = re.search(r"-?\d+(\.\d+)?", text)
    if not match:
        raise Failure(f'{where}: no number in "{text}"')
    return abs(number(match.group(0)))


def spec_rows(rows, where):
    result = []
    for row in rows:
        patterns = [re.sub(r"^cN_", "c?_", pattern) for pattern in re.findall(r"``([^`]+)``", row[0])]
        tail = re.sub(r"``[^`]+``", "", row[0])
        direction = "INPUT" if re.search(r"\bin\b|input", tail) else "OUTPUT" if re.search(r"\bout\b|output",
                                                                                         tail) else None
        if not patterns:
            raise Failure(f'{where}: no port in "{row[0]}"')
        result.append({"text": row[0], "patterns": patterns, "direction": direction, "cells": row})
    return result


def read_spec():
    lines = read(SPEC.relative_to(ROOT)).splitlines()
    budgets = spec_section(lines, "Timing budgets", "-")
    stages = spec_table(spec_section(budgets, "Stages", "~"), "Stages")
    figures = {}
    for row in stages:
        if "clock to Q" in row[0]:
            figures["clock_to_q"] = first_number(row[1].split()[-1], "Stages")
        elif row[0] == "setup":
            figures["setup"] = first_number(row[1], "Stages")
        elif row[0] == "uncertainty":
            figures["uncertainty"] = first_number(row[1], "Stages")
    for key in ("clock_to_q", "setup", "uncertainty"):
        if key not in figures:
            raise Failure(f'the table of "Stages" in "{SPEC_TITLE}" gives no {key.replace("_", " ")}')
    figures["top"] = spec_rows(spec_table(spec_section(budgets, "Top ports", "~"), "Top ports"), "Top ports")
    figures["partition"] = spec_rows(spec_table(spec_section(budgets, "Partition ports", "~"), "Partition ports"),
                                     "Partition ports")
    grid = " ".join(spec_section(lines, "Power grid", "~"))
    split = re.search(r"static drop limit of ([\d.]+)% is split as ([\d.]+)% in\s+the partition and ([\d.]+)% "
                      r"at the top", grid)
    volts = re.search(r"typical corner \(([\d.]+) V", grid)
    if not split or not volts:
        raise Failure(f'the section "Power grid" of "{SPEC_TITLE}" gives no split of the static drop')
    figures["drop"] = {"total": number(split.group(1)), "ocm_bank": number(split.group(2)),
                       "ocm": number(split.group(3)), "volts": number(volts.group(1))}
    return figures


def spec_row_for(name, direction, rows):
    best = None
    for row in rows:
        if row["direction"] and row["direction"] != direction:
            continue
        for pattern in row["patterns"]:
            if glob_regex(pattern).fullmatch(name) or glob_regex(pattern).fullmatch(name.split("[")[0]):
                weight = len(pattern.replace("*", "").replace("?", ""))
                if best is None or weight > best[0]:
                    best = (weight, row)
    return best[1] if best else None


# SIGN-OFF CONFIGURATION
def config_ports(level):
    entries = []
    for path in (LEVELS[level]["config"], LEVELS[level]["limits"]):
        data = tomllib.loads(read(path))
        for entry in data.get("timing", {}).get("port", []):
            entries.append(dict(entry, source=path))
    return entries


def config_budget(name, direction, entries):
    field = "input_ns" if direction == "INPUT" else "output_ns"
    best = None
    for entry in entries:
        if field not in entry or ("modes" in entry and "func" not in entry["modes"]):
            continue
        if not glob_regex(entry["name"]).fullmatch(name.split("[")[0]):
            continue
        weight = len(entry["name"].replace("*", "").replace("?", ""))
        if best is None or weight > best[0]:
            best = (weight, entry)
    if best is None:
        return None
    low, high = best[1][field]
    return round(high * 1000), round(low * 1000)


# REPORTS
def sha256(path):
    digest = hashlib.sha256()
    with open(ROOT / path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(level):
    paths = LEVELS[level]
    try:
        report = json.loads(read(paths["report"]))
    except json.JSONDecodeError as error:
        raise Failure(f"{paths['report']} is no JSON: {error}") from None
    for key in ("verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise Failure(f"{paths['report']} has no '{key}'")
    if paths["def"] not in report["inputs"]:
        raise Failure(f"{paths['report']} names no layout {paths['def']}")
    layout = report["inputs"][paths["def"]]
    if not (ROOT / paths["def"]).is_file():
        raise Failure(f"{paths['def']} is missing, so the report cannot be matched to the layout")
    if sha256(paths["def"]) != layout:
        raise Failure(f"{paths['report']} was made on another layout (DEF sha256 {layout[:12]}, now "
                      f"{sha256(paths['def'])[:12]}): run sign-off on this layout first")
    report["run"] = f"{paths['report']}, sign-off of layout {layout[:12]}"
    return report


def check_items(report, check):
    if check not in report["checks"]:
        raise Failure(f"the report has no check '{check}'")
    return report["checks"][check]["status"], {item["name"]: item for item in report["checks"][check]["items"]}


def rail_drops(level, report):
    status, items = check_items(report, "ir")
    drops = {}
    for rail in ("VDD", "VSS"):
        item = items.get(f"drop/{rail}")
        if status not in ("pass", "fail") or item is None:
            raise Failure(f"{LEVELS[level]['report']} gives no drop on {rail} (ir check: {status})")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$", item["text"])
        if not match:
            raise Failure(f"{LEVELS[level]['report']}: cannot read '{item['text']}'")
        log_path = Path(LEVELS[level]["report"]).parent / "ir" / f"{rail}.log"
        log = read(log_path)
        worst = re.search(r"Worstcase IR drop\s*:\s*([\d.eE+-]+) V", log)
        if not worst:
            raise Failure(f"{log_path} gives no worst-case drop")
        if abs(float(worst.group(1)) * 1000 - float(match.group(3))) > 0.01:
            raise Failure(f"{log_path} gives {float(worst.group(1)) * 1000:.2f} mV, the report "
                          f"{match.group(3)} mV")
        drops[rail] = {"pct": float(match.group(1)), "limit": number(match.group(2)), "mv": float(match.group(3)),
                       "where": match.group(4), "log": str(log_path)}
    return drops


def clock_figures(level, report):
    status, items = check_items(report, "clocks")
    figures = report["checks"]["clocks"].get("figures", {})
    result = {"status": status}
    for corner in ("SS", "FF"):
        arrival = figures.get(f"clock_arrival_clk_func_{corner}_ns", {}).get("value")
        skew_item = items.get(f"port_skew/func/{corner}/clk")
        skew = None
        if skew_item:
            match = re.match(r"([\d.]+) ns \(at most ([\d.]+)\)", skew_item["text"])
            if not match:
                raise Failure(f"{LEVELS[level]['report']}: cannot read '{skew_item['text']}'")
            skew = (float(match.group(1)) * 1000, float(match.group(2)) * 1000)
        result[corner] = {"arrival": arrival * 1000 if arrival is not None else None, "port_skew": skew}
    skew = figures.get("clock_skew_ns", {}).get("value")
    result["skew"] = skew * 1000 if skew is not None else None
    return result


# TABLES
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(border)
    return lines


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return lines


def bullet(text):
    return textwrap.wrap(f"* {text}", 100, subsequent_indent="  ")


def paragraph(*sentences):
    return textwrap.wrap(" ".join(sentences), 100) + [""]


def bus_names(ports):
    buses = {}
    for name in ports:
        base = name.split("[")[0]
        buses.setdefault(base, []).append(name)
    return buses


def bus_label(base, bits):
    if len(bits) == 1 and bits[0] == base:
        return f"``{base}``"
    indices = sorted(int(bit.split("[")[1].rstrip("]")) for bit in bits)
    return f"``{base}[{indices[-1]}:{indices[0]}]``"


def budget_of(constraints, port, kind):
    delays = constraints.delays.get(port, {})
    maximum, minimum = delays.get((kind, "max")), delays.get((kind, "min"))
    clock = (maximum or minimum or (None,))[0]
    return clock, maximum[1] if maximum else None, minimum[1] if minimum else None


def closure(report):
    broken = [name for name, check in report["checks"].items() if check["status"] in ("fail", "error")]
    verdict = f"verdict {report['verdict']}"
    return verdict + (f", checks not passed: {', '.join(broken)}" if broken else "")


def main():
    parser = argparse.ArgumentParser(description="Write the port, drop and clock budgets of both levels.")
    parser.add_argument("--out", type=Path, default=ROOT / "doc/budgets.rst")
    args = parser.parse_args()

    # INPUTS
    spec = read_spec()
    problems = []
    levels = {}
    for level in LEVELS:
        ports = netlist_ports(ROOT / LEVELS[level]["netlist"], level)
        constraints = Constraints(ports)
        constraints.read(LEVELS[level]["sdc"])
        levels[level] = {"ports": ports, "sdc": constraints, "config": config_ports(level),
                         "report": read_report(level)}
        if constraints.uncertainty.get(("clk", "-setup")) != spec["uncertainty"]:
            problems.append(f"{LEVELS[level]['sdc']}: setup uncertainty differs from the specification's "
                            f"{spec['uncertainty']} ps")
    clock_to_q, setup, uncertainty = spec["clock_to_q"], spec["setup"], spec["uncertainty"]
    bank, top = levels["ocm_bank"], levels["ocm"]
    bank_period = bank["sdc"].periods["clk"]

    sources = [source for level in LEVELS for source in levels[level]["sdc"].sources]
    sources += [LEVELS[level][key] for level in LEVELS for key in ("config", "limits", "netlist")]
    sources += [LEVELS[level]["report"] for level in LEVELS]
    sources += [f"{Path(LEVELS[level]['report']).parent}/ir" for level in LEVELS]
    out = [f".. Generated by scripts/budgets.py from the document \"{SPEC_TITLE}\" and from "
           f"{', '.join(sources)}. Do not edit: change those and run make budgets.", ""]
    out += ["Platinum-OCM budgets", "====================", ""]
    out += paragraph(
        "The partition ``ocm_bank`` is hardened once and closed on its own, so the top's spine is represented",
        "inside it by port budgets, and the top is then closed on the partition's timing models. This note",
        "gives those budgets, the share of the static drop that each level takes, and the clock figures that",
        "each level was closed with.")
    out += paragraph(
        f"Timing is in ps, in mode ``func`` at SS with 5% derate. Every port delay counts from the mean clock",
        f"arrival at the level's own registers, so the clock insertion delay is not part of any budget. The",
        f"figures of the stage budget in \"{SPEC_TITLE}\" (section \"Timing budgets\") are used throughout:",
        f"{clock_to_q} ps of clock to Q, {setup} ps of setup and {uncertainty} ps of setup uncertainty. The time",
        f"left inside a level is the period less the uncertainty, the external delay, and the setup of the",
        f"capturing register (inputs) or the clock to Q of the launching register (outputs).")

    # PARTITION PORTS
    out += ["Partition ports", "---------------", ""]
    out += paragraph(
        "The top launches every partition input from a register in its south band (the X register, or the",
        "synchronizer for ``rst_n``) and captures every output in the O register. The external delay",
        "therefore holds that register's clock to Q or setup, and the spine's share is the rest of it.",
        "The scan ports use the same spine wires, and the constraints give them the request and response",
        "budgets in both modes.")
    rows = []
    derivations = {}
    for base, bits in bus_names(bank["ports"]).items():
        direction = bank["ports"][bits[0]]
        kind = "input" if direction == "INPUT" else "output"
        budgets = {budget_of(bank["sdc"], bit, kind) for bit in bits}
        if len(budgets) != 1:
            problems.append(f"partition port {base}: its bits have different budgets")
            continue
        clock, maximum, minimum = budgets.pop()
        if base in bank["sdc"].periods:
            rows.append([bus_label(base, bits), kind, "clock", "", "", "", "", ""])
            continue
        if maximum is None or minimum is None:
            problems.append(f"partition port {base} has no {kind} delay in {LEVELS['ocm_bank']['sdc']}")
            continue
        row = spec_row_for(bits[0], direction, spec["partition"])
        own = setup if kind == "input" else clock_to_q
        spine = maximum - (clock_to_q if kind == "input" else setup)
        inside = bank_period - uncertainty - maximum - own
        derivations[kind] = (maximum, spine, inside, own)
        status = "constraints only"
        stated = "not listed"
        if row:
            spec_max = first_number(row["cells"][1], "Partition ports")
            spec_min = first_number(row["cells"][2], "Partition ports")
            spec_inside = first_number(row["cells"][3], "Partition ports")
            stated = f"{spec_max} / {spec_min}"
            status = "as specified"
            if (spec_max, spec_min, spec_inside) != (maximum, minimum, inside):
                status = "differs"
                problems.append(f"partition port {base}: {maximum} / {minimum} ps leaving {inside} ps, the "
                                f"specification has {spec_max} / {spec_min} ps leaving {spec_inside} ps")
        config = config_budget(bits[0], direction, bank["config"])
        if config and config != (maximum, minimum):
            status = "differs"
            problems.append(f"partition port {base}: {maximum} / {minimum} ps, the sign-off configuration has "
                            f"{config[0]} / {config[1]} ps")
        rows.append([bus_label(base, bits), kind, f"{maximum} / {minimum}", stated, spine, inside,
                     f"{config[0]} / {config[1]}" if config else "none", status])
    out += table(["port", "dir", "max / min", "specification", "spine", "partition", "sign-off", "status"], rows)
    out += [""]
    out += paragraph(
        "Delays are given as maximum over minimum. The spine column is the spine's share of the maximum, the",
        "partition column the time left between pin and register inside the partition, and the sign-off",
        f"column the budget that {LEVELS['ocm_bank']['config']} applies to the port.")
    if set(derivations) != {"input", "output"}:
        raise Failure("the partition has no budgeted input or no budgeted output")
    maximum, spine, inside, own = derivations["input"]
    out += bullet(f"Inputs: the spine takes {maximum} - {clock_to_q} = {spine} ps of repeated wire after the X "
                  f"register's clock to Q, and the partition keeps {bank_period} - {uncertainty} - {maximum} - "
                  f"{own} = {inside} ps from pin to B register.")
    maximum, spine, inside, own = derivations["output"]
    out += bullet(f"Outputs: the top keeps {maximum} - {setup} = {spine} ps from the partition pin to the O "
                  f"register, the 4:1 client return mux included, and the partition keeps {bank_period} - "
                  f"{uncertainty} - {maximum} - {own} = {inside} ps from D register to pin.")
    out += bullet("The minimum delays are the specification's as they stand. Hold is checked at FF with "
                  f"{bank['sdc'].uncertainty.get(('clk', '-hold'))} ps of uncertainty.")
    out += [""]

    # TOP PORTS
    out += ["Top ports", "---------", ""]
    out += paragraph(
        "The top's port registers sit in the south band next to their pins. The targets are the specification's maximum external delays. ``cN`` stands for the four client",
        "ports ``c0`` to ``c3``, which share every budget.")
    groups = {}
    for base, bits in bus_names(top["ports"]).items():
        direction = top["ports"][bits[0]]
        kind = "input" if direction == "INPUT" else "output"
        budgets = {budget_of(top["sdc"], bit, kind) for bit in bits}
        if len(budgets) != 1:
            problems.append(f"top port {base}: its bits have different budgets")
            continue
        clock, maximum, minimum = budgets.pop()
        interface = re.sub(r"client \d", "client N", interface_of(bits[0], TOP_INTERFACES))
        note = None
        if base in top["sdc"].periods:
            note = "clock"
        elif bits[0] in top["sdc"].max_delay:
            cut = ", no hold check" if bits[0] in top["sdc"].hold_cut else ""
            note = f"asynchronous, at most {top['sdc'].max_delay[bits[0]]} ps to the synchronizer{cut}"
        elif maximum is None:
            note = "no delay, constant by case analysis"
        row = spec_row_for(bits[0], direction, spec["top"]) if note is None else None
        config = config_budget(bits[0], direction, top["config"]) if note is None else None
        key = (interface, kind, clock, maximum, minimum, note, row["text"] if row else None, config)
        entry = groups.setdefault(key, {"labels": [], "row": row})
        label = bus_label(re.sub(r"^c\d_", "cN_", base), [re.sub(r"^c\d_", "cN_", bit) for bit in bits])
        if label not in entry["labels"]:
            entry["labels"].append(label)
    rows = []
    for (interface, kind, clock, maximum, minimum, note, _, config), entry in groups.items():
        ports = ", ".join(entry["labels"])
        if note:
            rows.append([interface, ports, kind, clock or "", "none", "none", "", "", note])
            continue
        period = top["sdc"].periods[clock]
        inside = period - top["sdc"].uncertainty[(clock, "-setup")] - maximum - (setup if kind == "input"
                                                                                  else clock_to_q)
        row = entry["row"]
        status = "constraints only"
        target = "none"
        if row:
            target = first_number(row["cells"][2], "Top ports")
            spec_inside = first_number(row["cells"][3], "Top ports")
            status = "as specified"
            if (target, spec_inside) != (maximum, inside):
                status = "differs"
                problems.append(f"top ports {ports}: {maximum} ps leaving {inside} ps, the specification "
                                f"has {target} ps leaving {spec_inside} ps")
        if config and config != (maximum, minimum):
            status = "differs"
            problems.append(f"top ports {ports}: {maximum} / {minimum} ps, the sign-off configuration has "
                            f"{config[0]} / {config[1]} ps")
        rows.append([interface, ports, kind, clock, f"{maximum} / {minimum}", target, inside,
                     f"{config[0]} / {config[1]}" if config else "none", status])
    out += list_table(["interface", "ports", "dir", "clock", "max / min", "target", "inside", "sign-off",
                       "status"], rows, [12, 34, 6, 6, 8, 6, 6, 8, 14])
    out += [""]
    out += paragraph(
        "The inside column is the time left between pin and register, and the sign-off column the budget of",
        f"{LEVELS['ocm']['config']} with {LEVELS['ocm']['limits']} in mode ``func``. Hold is checked at FF with",
        f"{top['sdc'].uncertainty.get(('clk', '-hold'))} ps of uncertainty against the minimum delays.")

    # STATIC DROP
    drop = spec["drop"]
    out += ["Static drop", "-----------", ""]
    out += paragraph(
        f"The specification limits the static drop to {drop['total']}% of {drop['volts']} V on each rail at the",
        "typical corner. The drops of the two levels add, so the limit is shared out between them. Each",
        "level's limit is read from its sign-off limits, and the measured worst drop per rail from its",
        "sign-off report (see Reports below), checked against the solver's log.")
    rows = []
    worst = {}
    for level in ("ocm_bank", "ocm"):
        limits = tomllib.loads(read(LEVELS[level]["limits"])).get("limits", {})
        if "ir_drop_pct" not in limits:
            raise Failure(f"{LEVELS[level]['limits']} gives no ir_drop_pct")
        limit = number(limits["ir_drop_pct"])
        if limit != drop[level]:
            problems.append(f"{LEVELS[level]['limits']}: drop limit {limit}%, the specification's share is "
                            f"{drop[level]}%")
        for rail, measured in rail_drops(level, levels[level]["report"]).items():
            if measured["limit"] != limit:
                problems.append(f"{LEVELS[level]['report']}: {rail} checked against {measured['limit']}%, the "
                                f"limits give {limit}%")
            worst[level] = max(worst.get(level, 0), measured["pct"])
            rows.append([f"``{level}``", rail, f"{drop[level]}% ({drop[level] * drop['volts'] * 10:.1f} mV)",
                         f"{limit}%", f"{measured['pct']:.3f}% ({measured['mv']:.2f} mV)", measured["log"]])
    out += table(["level", "rail", "share", "limit", "measured", "solver log"], rows)
    out += [""]
    out += paragraph(
        f"Taken at their worst rail, the two levels add to {worst['ocm_bank'] + worst['ocm']:.3f}% against the",
        f"{drop['total']}% of the specification. The partition's drop is taken with ideal supplies at its",
        "pins, and the top's from the bumps to the partition pins and the top's own cells.")

    # CLOCKS AND SLACK
    out += ["Clock trees and closure", "-----------------------", ""]
    out += paragraph(
        "The insertion delay is the mean arrival of ``clk`` at the level's registers, to which its port",
        "budgets count. The port-register skew is the largest distance from that mean of a register on a",
        "port path, against the limit that the sign-off applies. The reports give the clock skew as one",
        "figure without a corner. All figures come from the sign-off reports listed under Reports below.")
    rows = []
    missing = []
    for level in ("ocm_bank", "ocm"):
        clocks = clock_figures(level, levels[level]["report"])
        for corner in ("SS", "FF"):
            figures = clocks[corner]
            arrival = ps(round(figures["arrival"], 1)) if figures["arrival"] is not None else "not reported"
            port_skew = (f"{figures['port_skew'][0]:.1f} (at most {figures['port_skew'][1]:.1f})"
                         if figures["port_skew"] else "not reported")
            skew = ps(round(clocks["skew"], 1)) if clocks["skew"] is not None else "not reported"
            if "not reported" in (arrival, port_skew, skew):
                missing.append((level, corner, clocks["status"]))
            rows.append([f"``{level}``", corner, arrival, port_skew, skew])
    out += table(["level", "corner", "insertion delay", "port-register skew", "clock skew"], rows)
    out += [""]
    for level in sorted({level for level, _, _ in missing}):
        status = next(status for name, _, status in missing if name == level)
        out += paragraph(
            f"The report of ``{level}`` gives no clock figure at some corner, because its clocks check ended",
            f"with status {status}. The flow's own clock latency and skew of the same layout, by the flow's",
            f"timer, are in {LEVELS[level]['flow_log']}.")
    rows = []
    for level in ("ocm_bank", "ocm"):
        figures = levels[level]["report"]["figures"]
        for corner in ("SS", "TT", "FF"):
            setup_slack = figures.get(f"setup_slack_func_{corner}_ns")
            hold_slack = figures.get(f"hold_slack_func_{corner}_ns")
            rows.append([f"``{level}``", corner,
                         f"{setup_slack * 1000:+.1f}" if setup_slack is not None else "not reported",
                         f"{hold_slack * 1000:+.1f}" if hold_slack is not None else "not reported"])
    out += ["The levels were closed with this worst slack:", ""]
    out += table(["level", "corner", "setup", "hold"], rows)
    out += [""]

    # SOURCES
    out += ["Reports", "-------", ""]
    out += paragraph("The measured figures above come from these sign-off runs, each named by its report and",
                     "by the checksum of the layout it checked, which is the current final DEF of the level:")
    for level in ("ocm_bank", "ocm"):
        report = levels[level]["report"]
        out += bullet(f"``{level}``: {report['run']}, {closure(report)}.")
    out.append("")

    if problems:
        for problem in problems:
            print(f"budgets: {problem}", file=sys.stderr)
        raise Failure(f"{len(problems)} budgets disagree with their sources, {args.out} not written")
    args.out.write_text("\n".join(out))
    print(f"budgets: wrote {args.out}")
    for level, corner, status in missing:
        print(f"budgets: not reported: clock figures of {level} at {corner} (clocks check: {status})")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"budgets: FAIL {error}", file=sys.stderr)
        sys.exit(1)
