#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# TARGETS
# The specification's targets that the sign-off command does not judge.
SLVT_SHARE_MAX = 25.0          # percent of standard cells
IR_TOTAL_MAX = 2.0             # percent of the supply, partition and top added
IR_SHARE = {"ocm_bank": 0.5, "ocm": 1.5}
LATENCY_MAX = 8                # cycles, equal for every bank
START_UTILIZATION = (50.0, 54.0)   # percent, the partition at its floorplan
SKEW_MAX_NS = 0.047            # 5% of the 938 ps period
# The top's placed cells and cell area at most those of release 1.2, and its own power (the sign-off's power less
# the partitions', which the report counts as macro power) below that of release 1.0.1.
TOP_PLACED_CELLS_MAX = 33312
TOP_CELL_AREA_MAX = 4719.03    # um2
TOP_OWN_POWER_BELOW = 25.24    # mW

LEVELS = ["ocm_bank", "ocm"]
results = []


def record(name, ok, text):
    results.append(ok)
    print(f"{'ok  ' if ok else 'FAIL'} {name}: {text}")


def figures(level, path=None):
    path = Path(path or f"build/signoff/{level}/report.json")
    if not path.exists():
        return None
    report = json.loads(path.read_text())
    values = {}
    for check in report["checks"].values():
        for key, value in check.get("figures", {}).items():
            values[key] = value["value"] if isinstance(value, dict) else value
    return values


# TOP'S CELLS, AREA AND OWN POWER
def top_size_and_power(path=None):
    values = figures("ocm", path)
    if values is None:
        record("ocm size and power", False, f"no report {path or 'build/signoff/ocm/report.json'}")
        return
    needed = ["placed_cells", "cell_area_um2", "power_mw", "macro_power_mw"]
    missing = [name for name in needed if not isinstance(values.get(name), (int, float))]
    if missing:
        record("ocm size and power", False, "no sign-off figure " + ", ".join(missing))
        return
    cells = values["placed_cells"]
    record("ocm placed cells", cells <= TOP_PLACED_CELLS_MAX, f"{cells:,} (at most {TOP_PLACED_CELLS_MAX:,})")
    area = values["cell_area_um2"]
    record("ocm cell area", area <= TOP_CELL_AREA_MAX, f"{area:,.2f} um2 (at most {TOP_CELL_AREA_MAX:,.2f} um2)")
    own = values["power_mw"] - values["macro_power_mw"]
    record("ocm own power", own < TOP_OWN_POWER_BELOW,
           f"{own:.3f} mW, the sign-off's {values['power_mw']:.3f} mW less the partitions' "
           f"{values['macro_power_mw']:.3f} mW (below {TOP_OWN_POWER_BELOW} mW)")


parser = argparse.ArgumentParser(description="The specification's targets that the sign-off command does not judge.")
parser.add_argument("--top-report", help="check only the top's cells, area and own power, read from this report")
arguments = parser.parse_args()
if arguments.top_report:
    top_size_and_power(arguments.top_report)
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
top_size_and_power()

# THRESHOLD VOLTAGE SHARE
# Cells of the final netlist by the flavour suffix of their names.
for level in LEVELS:
    netlist = Path(f"build/{level}/eco/{level}.v")
    if not netlist.exists():
        record(f"{level} SLVT share", False, f"{netlist} is missing")
        continue
    counts = {"L": 0, "R": 0, "SL": 0}
    for match in re.finditer(r"^\s*\w+_ASAP7_75t_(L|R|SL)\s", netlist.read_text(), re.MULTILINE):
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        record(f"{level} SLVT share", False, f"no standard cell found in {netlist}")
        continue
    share = 100.0 * counts["SL"] / total
    record(f"{level} SLVT share", share <= SLVT_SHARE_MAX,
           f"{share:.1f}% of {total} cells (at most {SLVT_SHARE_MAX}%)")

# IR DROP BY LEVEL AND IN ALL
drops = {}
for level in LEVELS:
    values = figures(level)
    if values is None or "ir_drop_pct" not in values:
        record(f"{level} IR drop", False, "no sign-off figure ir_drop_pct")
        continue
    drops[level] = values["ir_drop_pct"]
    record(f"{level} IR drop", drops[level] <= IR_SHARE[level],
           f"{drops[level]:.3f}% (its share {IR_SHARE[level]}%)")
if len(drops) == len(LEVELS):
    total = sum(drops.values())
    record("IR drop of both levels", total <= IR_TOTAL_MAX, f"{total:.3f}% (at most {IR_TOTAL_MAX}%)")
else:
    record("IR drop of both levels", False, "a level has no figure")

# CLOCK SKEW AND INSERTION DELAY
for level in LEVELS:
    values = figures(level)
    if values is None or "clock_skew_ns" not in values or "clock_latency_ns" not in values:
        record(f"{level} clock skew", False, "no sign-off figures clock_skew_ns and clock_latency_ns")
        continue
    record(f"{level} clock skew", values["clock_skew_ns"] <= SKEW_MAX_NS,
           f"{1000 * values['clock_skew_ns']:.1f} ps (at most {1000 * SKEW_MAX_NS:.0f} ps), "
           f"insertion delay {1000 * values['clock_latency_ns']:.0f} ps")

# PARTITION UTILIZATION AT THE FLOORPLAN
log = Path("build/ocm_bank/pnr/logs/asap7/ocm_bank/base/2_1_floorplan.log")
found = re.search(r"utilization ([0-9.]+)%", log.read_text()) if log.exists() else None
if found is None:
    record("ocm_bank utilization at the floorplan", False, f"no utilization line in {log}")
else:
    value = float(found.group(1))
    low, high = START_UTILIZATION
    record("ocm_bank utilization at the floorplan", low <= value <= high, f"{value:.1f}% (52% planned)")

# READ LATENCY OF EVERY BANK
log = Path("build/signoff/ocm/bench/run.test=workload.log")
latencies = {}
if log.exists():
    for match in re.finditer(r"^bank (\d) read latency (\d+) cycles", log.read_text(), re.MULTILINE):
        latencies[int(match.group(1))] = int(match.group(2))
if sorted(latencies) != [0, 1, 2, 3]:
    record("read latency by bank", False, f"not every bank's line found in {log}")
else:
    values = set(latencies.values())
    ok = len(values) == 1 and max(values) <= LATENCY_MAX
    record("read latency by bank", ok,
           ", ".join(f"bank {bank} {cycles}" for bank, cycles in sorted(latencies.items()))
           + f" cycles (at most {LATENCY_MAX}, equal)")

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
