#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

sdc=constraints/ocm_bank_ports.sdc
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# BAD COPIES
# The partition's constraints without their SRAM derate, and with a cell pattern that names no SRAM.
grep -v 'sram_cells' $sdc > "$work/missing.sdc"
sed 's/fakeram/no_such_ram/g' $sdc > "$work/unmatched.sdc"
cmp -s $sdc "$work/unmatched.sdc" && { echo "flat_derate_bad: $sdc names no fakeram"; exit 1; }

# RUNS
# Each bad copy must fail the slow session's flat timing with its own message.
expect_failure() {
  case=$1
  message=$2
  if make --no-print-directory -f tools/flow.mk LEVEL=ocm THREADS=4 flat-timing FLAT_CORNERS=slow \
      FLAT_DIR="$work/$case" FLAT_DERATE_SDC="$work/$case.sdc" > "$work/$case.txt" 2>&1; then
    cat "$work/$case.txt"
    echo "flat_derate_bad: $case passed"
    exit 1
  fi
  grep -e '^flat-timing: ' -e '^Error' "$work/$case.txt" || true
  grep -q "$message" "$work/$case.txt" || { echo "flat_derate_bad: $case failed without '$message'"; exit 1; }
}

expect_failure missing "holds 0 lines of the SRAM derate, expected 3"
expect_failure unmatched "matches 0 library cells and 0 instances"
echo "flat_derate_bad: passed"
