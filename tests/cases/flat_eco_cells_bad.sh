#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# BAD INPUT
# The flat timing reports the worst path through the ECO's cells apart. A name pattern that matches no cell of the
# top must fail the session, instead of leaving the report without that line.
if make --no-print-directory -f tools/flow.mk LEVEL=ocm THREADS=4 flat-timing FLAT_CORNERS=slow \
    FLAT_DIR="$work/unmatched" FLAT_ECO_CELLS='eco_* no_such_cell_*' > "$work/unmatched.txt" 2>&1; then
  cat "$work/unmatched.txt"
  echo "flat_eco_cells_bad: unmatched passed"
  exit 1
fi
grep -e '^flat-timing: ' -e '^Error' "$work/unmatched.txt" || true
message="FLAT_ECO_CELLS: 'no_such_cell_\*' matches no cell of ocm"
grep -q "$message" "$work/unmatched.txt" || { echo "flat_eco_cells_bad: failed without '$message'"; exit 1; }
echo "flat_eco_cells_bad: passed"
