#!/usr/bin/env python3
"""Splits the sign-off's power per instance by cell class."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_classes import classify, read_components  # noqa: E402

ROWS = [
    ("clock tree", ("clock tree",)),
    ("repeaters", ("spine repeater", "setup repair buffer", "slew and wire repair buffer")),
    ("hold buffers", ("hold buffer",)),
    ("port buffers", ("port buffer",)),
    ("logic", ("logic",)),
    ("flops and clock gates", ("flop and clock gate",)),
    ("ties", ("tie",)),
    ("fillers, decaps and taps", ("filler and decap", "tap and endcap")),
]
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE = 0.001


def read_masters(def_path):
    masters = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                inside = True
            elif text.startswith("END COMPONENTS"):
                break
            elif inside and text.startswith("- "):
                words = text.split()
                # The DEF escapes bus brackets in names, the sign-off's table does not.
                masters[re.sub(r"\\(.)", r"\1", words[1])] = words[2]
    if not masters:
        raise ValueError(f"{def_path}: no components")
    read_components(def_path)
    return masters


def read_power(tsv_path, masters):
    sums = {}
    seen = set()
    with open(tsv_path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = {"instance", "cell", *COLUMNS} - set(reader.fieldnames or ())
        if missing:
            raise ValueError(f"{tsv_path}: no column {', '.join(sorted(missing))}")
        for number, row in enumerate(reader, 2):
            name = row["instance"]
            if name not in masters:
                raise ValueError(f"{tsv_path}:{number}: {name} is not in the DEF")
            if row["cell"] != masters[name]:
                raise ValueError(f"{tsv_path}:{number}: {name} is {row['cell']} here, {masters[name]} in the DEF")
            try:
                values = [float(row[column]) for column in COLUMNS]
            except (TypeError, ValueError):
                raise ValueError(f"{tsv_path}:{number}: cannot read the power of {name}")
            label = classify(name, masters[name])
            totals = sums.setdefault(label, [0.0] * len(COLUMNS) + [0])
            for index, value in enumerate(values):
                totals[index] += value
            totals[-1] += 1
            seen.add(name)
    unread = set(masters) - seen
    if unread:
        raise ValueError(f"{tsv_path}: {len(unread)} instances of the DEF have no row, such as {min(unread)}")
    return sums


def read_figures(json_path):
    with open(json_path) as handle:
        figures = json.load(handle).get("figures", {})
    try:
        return float(figures["power_mw"]), float(figures["macro_power_mw"])
    except (KeyError, TypeError, ValueError):
        raise ValueError(f"{json_path}: no figures power_mw and macro_power_mw")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="the sign-off's power/instances.tsv")
    parser.add_argument("def_file", help="final DEF of the same layout")
    parser.add_argument("report", help="the sign-off's report.json")
    options = parser.parse_args()

    try:
        masters = read_masters(options.def_file)
        sums = read_power(options.instances, masters)
        total_mw, macro_mw = read_figures(options.report)
    except (OSError, ValueError) as error:
        print(f"power_classes: {error}", file=sys.stderr)
        return 1

    # The sign-off's table carries the partitions as zero, so their power is its macro figure.
    own_mw = sum(totals[3] for totals in sums.values()) * 1e3
    macro_rows_mw = sums.get("macro", [0.0] * 4)[3] * 1e3
    expected_mw = total_mw - macro_mw
    if macro_rows_mw > TOLERANCE * macro_mw:
        print(f"power_classes: the partitions' rows hold {macro_rows_mw:.3f} mW, expected none", file=sys.stderr)
        return 1
    if abs(own_mw - expected_mw) > TOLERANCE * expected_mw:
        print(f"power_classes: the instances sum to {own_mw:.4f} mW, the report's power less partitions is "
              f"{expected_mw:.4f} mW", file=sys.stderr)
        return 1

    print(f"{'class':26s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s} "
          f"{'top %':>6s}")
    counted = set()
    for label, classes in ROWS:
        cells = sum(sums.get(name, [0] * 5)[4] for name in classes)
        values = [sum(sums.get(name, [0.0] * 4)[index] for name in classes) * 1e3 for index in range(4)]
        counted.update(classes)
        print(f"{label:26s} {cells:7d} {values[0]:9.3f} {values[1]:9.3f} {values[2]:9.4f} {values[3]:9.3f} "
              f"{100 * values[3] / own_mw:6.1f}")
    left = set(sums) - counted - {"macro"}
    if left:
        print(f"power_classes: classes without a row: {', '.join(sorted(left))}", file=sys.stderr)
        return 1
    print(f"{'top own':26s} {sum(sums[name][4] for name in counted if name in sums):7d} {'':29s} "
          f"{own_mw:9.3f} {100.0:6.1f}")
    print(f"{'partitions':26s} {sums.get('macro', [0] * 5)[4]:7d} {'':29s} {macro_mw:9.3f}")
    print(f"{'design':26s} {'':7s} {'':29s} {total_mw:9.3f}")
    print(f"check: top own {own_mw:.4f} mW against report {total_mw:.4f} - {macro_mw:.4f} = {expected_mw:.4f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
