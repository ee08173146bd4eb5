#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

placed=${1:-build/ocm_bank}/ocm_bank_placed.def
macro=u_group0.u_ram_lo.u_fakeram
pin=req_valid
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

[ -f $placed ] || { echo "floorplan_bad: $placed is missing"; exit 1; }

# BAD COPY
# One SRAM loses its mirroring (FN to N in DEF) and one pin moves to
# x = 0.15 um, where its 0.3 um box reaches the west edge.
awk -v macro="$macro" -v pin="$pin" '
  $1 == "-" && $2 == macro && / FN ;$/ { sub(/ FN ;$/, " N ;"); turned = 1 }
  $1 == "-" && $2 == pin { in_pin = 1 }
  in_pin && /\+ (FIXED|PLACED) \(/ { sub(/\( [0-9]+ /, "( 150 "); moved = 1; in_pin = 0 }
  { print }
  END { if (!turned || !moved) exit 1 }
' $placed > "$work/ocm_bank_placed.def" || { echo "floorplan_bad: $macro or $pin not found in $placed"; exit 1; }

# CHECK
# The check must fail with exactly these two faults.
if make --no-print-directory -f tools/flow.mk LEVEL=ocm_bank floorplan-check \
    CHECK_DEF="$work/ocm_bank_placed.def" > "$work/check.txt" 2>&1; then
  cat "$work/check.txt"
  echo "floorplan_bad: the check passed a bad floorplan"
  exit 1
fi
grep -E '^FAIL|^     ' "$work/check.txt"

failures=$(grep -c '^FAIL' "$work/check.txt" || true)
grep -q "^FAIL macro $macro is R0, the floorplan has MY" "$work/check.txt" || { echo "floorplan_bad: orientation not reported"; exit 1; }
grep -q "^     pin $pin on M[0-9], west edge" "$work/check.txt" || { echo "floorplan_bad: $pin not reported"; exit 1; }
grep -q '^FAIL 1 pin shapes off the east edge' "$work/check.txt" || { echo "floorplan_bad: pin fault not counted"; exit 1; }
[ "$failures" = 2 ] || { echo "floorplan_bad: $failures faults, expected 2"; exit 1; }
echo "floorplan_bad: passed"
