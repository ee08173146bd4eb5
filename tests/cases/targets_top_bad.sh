#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

report=build/signoff/ocm/report.json
[ -f $report ] || { echo "targets_top_bad: $report is missing"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# BAD COPIES
# Copies of the top's sign-off report with figures that the target check must refuse: release 1.3's recorded figures
# (runs/signoff.csv of commit ff0efa4), each figure alone just past its limit, and a report without a figure.
python3 - "$report" "$work" <<'EOF'
import json
import sys

source, work = sys.argv[1], sys.argv[2]


def copy(name, changes, drop=()):
    report = json.load(open(source))
    seen = set()
    for check in report["checks"].values():
        figures = check.get("figures", {})
        for key in list(figures):
            if key in drop:
                del figures[key]
                seen.add(key)
            elif key in changes:
                if isinstance(figures[key], dict):
                    figures[key]["value"] = changes[key]
                else:
                    figures[key] = changes[key]
                seen.add(key)
    missing = (set(changes) | set(drop)) - seen
    if missing:
        sys.exit(f"targets_top_bad: no figure {', '.join(sorted(missing))} in {source}")
    json.dump(report, open(f"{work}/{name}.json", "w"))


report = json.load(open(source))
macro = [check["figures"]["macro_power_mw"] for check in report["checks"].values()
         if "macro_power_mw" in check.get("figures", {})]
if len(macro) != 1:
    sys.exit(f"targets_top_bad: {len(macro)} macro power figures in {source}")
macro = macro[0]["value"] if isinstance(macro[0], dict) else macro[0]
copy("release_13", {"placed_cells": 36205, "cell_area_um2": 5137.28, "power_mw": 386.588,
                    "macro_power_mw": 360.334})
copy("cells", {"placed_cells": 33313})
copy("area", {"cell_area_um2": 4719.04})
copy("power", {"power_mw": macro + 25.241})
copy("no_power", {}, drop=("power_mw",))
EOF

# RUNS
# Each copy must fail the check, on the line of its figure.
expect_failure() {
  case=$1
  line=$2
  if python3 scripts/check_targets.py --top-report "$work/$case.json" > "$work/$case.txt" 2>&1; then
    cat "$work/$case.txt"
    echo "targets_top_bad: $case passed"
    exit 1
  fi
  grep '^FAIL' "$work/$case.txt" || true
  grep -q "^FAIL $line" "$work/$case.txt" || { echo "targets_top_bad: $case failed without 'FAIL $line'"; exit 1; }
}

expect_failure release_13 "ocm placed cells"
expect_failure release_13 "ocm cell area"
expect_failure release_13 "ocm own power"
expect_failure cells "ocm placed cells"
expect_failure area "ocm cell area"
expect_failure power "ocm own power"
expect_failure no_power "ocm size and power: no sign-off figure power_mw"
echo "targets_top_bad: passed"
