#!/usr/bin/env python3
"""Writes the cells that the top's ECO removed into the except list of a [frozen] section.

The ECO's report (eco.rpt of the flow variant) names every cell that the sweep of
the old cones removed. The sign-off's frozen check counts a removed cell as a
change of the placement, so each one is listed, between the BEGIN and END lines
of the configuration, which this script rewrites. With --check it only compares
and exits 1 when the list differs from the report.

    frozen_except.py REPORT CONFIG [--check]
"""
import argparse
import re
import sys
from pathlib import Path

BEGIN = "  # BEGIN cells removed by the ECO, written by scripts/frozen_except.py"
END = "  # END cells removed by the ECO"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    removed = None
    for line in Path(args.report).read_text().splitlines():
        match = re.match(r"removed (\d+):(.*)$", line)
        if match:
            removed = match.group(2).split()
            if len(removed) != int(match.group(1)):
                sys.exit(f"{args.report}: {match.group(1)} removed cells announced, {len(removed)} named")
    if removed is None:
        sys.exit(f"{args.report}: no line of removed cells")
    names = sorted({name.replace("\\", "") for name in removed})

    text = Path(args.config).read_text()
    if BEGIN not in text or END not in text:
        sys.exit(f"{args.config}: no BEGIN and END lines of the removed cells")
    head, rest = text.split(BEGIN, 1)
    body, tail = rest.split(END, 1)
    lines = [f'  "{name}",' for name in names]
    block = BEGIN + "\n" + "\n".join(lines) + "\n" + END
    if args.check:
        listed = re.findall(r'"([^"]+)"', body)
        if listed != names:
            print(f"frozen_except: {args.config} lists {len(listed)} removed cells, the report {len(names)}")
            sys.exit(1)
        print(f"frozen_except: {len(names)} removed cells listed as the report names them")
        return
    Path(args.config).write_text(head + block + tail)
    print(f"frozen_except: {len(names)} removed cells written into {args.config}")


if __name__ == "__main__":
    main()
