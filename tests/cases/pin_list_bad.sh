#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

layout=${1:-build/ocm_bank/final/ocm_bank.def}
pin=rsp_entry_error
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

[ -f "$layout" ] || { echo "pin_list_bad: $layout is missing"; exit 1; }

# BAD COPY
# The pin goes, and the PINS count drops with it, so the copy is a well-formed
# DEF that lacks one port of the netlist.
awk -v pin="$pin" '
  /^PINS [0-9]+ ;$/ { print "PINS " $2 - 1 " ;"; counted = 1; next }
  $1 == "-" && $2 == pin { skipping = 1; removed = 1 }
  skipping { if (/;[ \t]*$/) skipping = 0; next }
  { print }
  END { if (!counted || !removed) exit 1 }
' "$layout" > "$work/ocm_bank.def" || { echo "pin_list_bad: $pin not found in $layout"; exit 1; }

# CHECK
# The script must fail, name the pin and leave no pin list behind.
if python3 scripts/pin_list.py "$work/pins" --bank-def "$work/ocm_bank.def" > "$work/run.txt" 2>&1; then
  cat "$work/run.txt"
  echo "pin_list_bad: the script passed a DEF without $pin"
  exit 1
fi
cat "$work/run.txt"
grep -q "port $pin of the netlist has no pin" "$work/run.txt" || { echo "pin_list_bad: $pin not named"; exit 1; }
grep -q "^pin_list: FAIL 1 problems" "$work/run.txt" || { echo "pin_list_bad: other faults reported"; exit 1; }
if ls "$work/pins" 2>/dev/null | grep -q .; then
  echo "pin_list_bad: a pin list was written"
  exit 1
fi
echo "pin_list_bad: passed"
