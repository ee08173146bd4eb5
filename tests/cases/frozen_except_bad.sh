#!/bin/sh
# The list of cells that the top's ECO removed, in the sign-off configuration, must equal the ECO's report:
# scripts/frozen_except.py --check passes on the report and fails on a copy that names one more cell.
set -eu
cd "$(dirname "$0")/../.."

report=${1:-build/ocm/pnr/reports/asap7/ocm/eco/eco.rpt}
[ -s "$report" ] || { echo "frozen_except_bad: $report is missing"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 scripts/frozen_except.py --check "$report" signoff/ocm.toml || {
  echo "frozen_except_bad: the configuration does not list the report's removed cells"; exit 1; }

# BAD COPY
awk '/^removed [0-9]+:/ { $2 = ($2 + 1) ":"; $0 = $0 " _no_such_cell_" } { print }' "$report" > "$work/eco.rpt"
if python3 scripts/frozen_except.py --check "$work/eco.rpt" signoff/ocm.toml > "$work/bad.txt" 2>&1; then
  cat "$work/bad.txt"
  echo "frozen_except_bad: a report with one more removed cell passed"
  exit 1
fi
echo "frozen_except_bad: passed"
