#!/usr/bin/env python3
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

LEVELS = ["ocm_bank", "ocm"]
results = []


def record(name, ok, text):
    results.append(ok)
    print(f"{'ok  ' if ok else 'FAIL'} {name}: {text}")


def figures(level):
    path = Path(f"build/signoff/{level}/report.json")
    if not path.exists():
        return None
    report = json.loads(path.read_text())
    values = {}
    for check in report["checks"].values():
        for key, value in check.get("figures", {}).items():
            values[key] = value["value"] if isinstance(value, dict) else value
    return values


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
